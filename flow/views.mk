# Hand-off views of the routed block

# The Makefile sets this default after it includes this file, too late for the
# target names below
RESULTS_DIR ?= build/lsu

VIEWS_DIR := $(RESULTS_DIR)/views
VIEW_STEM := $(VIEWS_DIR)/mahimahi_lsu
VIEW_FINAL := $(RESULTS_DIR)/6_final.gds
VIEW_INPUTS := $(VIEW_FINAL) flow/settings.tcl flow/common.tcl
# The model constraints sit one folder down, out of the stage hashes, so that
# adding or editing them never sends an existing build back to synthesis
MODEL_SDC := constraints/views/model.sdc
MODE_SDC := $(wildcard constraints/*.sdc)

VIEWS := $(addprefix $(VIEW_STEM),.gds .lef .v _pg.v .spef _SS.lib _FF.lib _func.sdc _shift.sdc)

.PHONY: views
views: $(VIEW_FINAL) $(VIEWS)
	@echo "views: $(words $(VIEWS)) files in $(VIEWS_DIR)"

# Layout and parasitics of the final stage
$(VIEW_STEM).gds: $(VIEW_FINAL)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_STEM).spef: $(VIEW_FINAL)
	@mkdir -p $(VIEWS_DIR)
	cp $(RESULTS_DIR)/6_final.spef $@

# Abstract and netlists
$(VIEW_STEM).lef $(VIEW_STEM).v $(VIEW_STEM)_pg.v &: $(VIEW_INPUTS) flow/views_abstract.tcl
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/views_abstract.tcl 2>&1 | tee $(LOG_DIR)/views_abstract.log

# Timing models, one corner a session
$(VIEW_STEM)_%.lib: $(VIEW_INPUTS) flow/views_model.tcl $(MODEL_SDC) $(MODE_SDC)
	@mkdir -p $(LOG_DIR)
	VIEW_CORNER=$* SDC_FILE=$(MODEL_SDC) $(PNR_RUN) flow/views_model.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log

# Constraints of each mode
$(VIEW_STEM)_%.sdc: $(VIEW_INPUTS) flow/views_sdc.tcl $(MODE_SDC)
	@mkdir -p $(LOG_DIR)
	SDC_FILE=constraints/$*.sdc $(PNR_RUN) flow/views_sdc.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log

# Read-back of the views as the chiplet reads them: each timing model in a
# session of its own against the abstract and a top that instantiates the
# block, then the GDS against the netlist and the abstract. The views are read
# as they stand, so run make views first.
READBACK_CORNERS := SS FF
READBACK_GDS = $(PYTHON) scripts/views_gds_check.py $(VIEW_STEM).gds $(VIEW_STEM).v $(VIEW_STEM).lef mahimahi_lsu

.PHONY: views-readback views-readback-bad clock-report-model
views-readback views-readback-bad clock-report-model: PNR_THREADS = 1
views-readback:
	@mkdir -p $(LOG_DIR) $(RESULTS_DIR)/reports
	for corner in $(READBACK_CORNERS); do \
	  READBACK_CORNER=$$corner $(PNR_RUN) scripts/views_readback.tcl 2>&1 | tee $(LOG_DIR)/views_readback_$$corner.log || exit 1; \
	done
	$(READBACK_GDS) $(RESULTS_DIR)/reports/views_gds.rpt 2>&1 | tee $(LOG_DIR)/views_gds.log

# The same checks on an abstract and a model that each lack a pin, on an
# abstract with M7 closed over the core margins, and on a GDS
# with one cell's layout taken away, must fail, each on the item that its
# case breaks (the line that must appear in its log)
READBACK_BAD_LINE_lef := FAIL abstract lacks 1 pins
READBACK_BAD_LINE_lib := FAIL model lacks 1 pins
READBACK_BAD_LINE_m7 := FAIL M7 reserve:
views-readback-bad:
	@mkdir -p $(LOG_DIR) $(RESULTS_DIR)/reports
	@for view in lef lib m7; do \
	  case $$view in \
	    lef) line="$(READBACK_BAD_LINE_lef)";; \
	    lib) line="$(READBACK_BAD_LINE_lib)";; \
	    m7) line="$(READBACK_BAD_LINE_m7)";; \
	  esac; \
	  if READBACK_CORNER=SS CHECK_EDIT=tests/cases/views_readback_$${view}_bad.tcl $(PNR_RUN) scripts/views_readback.tcl \
	      2>&1 | tee $(LOG_DIR)/views_readback_$${view}_case.log; then \
	    echo "views-readback-bad: the broken $$view view passed"; exit 1; \
	  fi; \
	  if ! grep -q "readback: $$line" $(LOG_DIR)/views_readback_$${view}_case.log; then \
	    echo "views-readback-bad: the broken $$view view failed, but not with '$$line'"; exit 1; \
	  fi; \
	  echo "views-readback-bad: the broken $$view view failed as it should, with '$$line'"; \
	done
	@if $(READBACK_GDS) $(RESULTS_DIR)/reports/views_gds_case.rpt tests/cases/views_gds_bad.py 2>&1 | \
	    tee $(LOG_DIR)/views_gds_case.log; then \
	  echo "views-readback-bad: the broken GDS passed"; exit 1; \
	fi; \
	echo "views-readback-bad: the broken GDS failed as it should"

# Clock arrival under the constraints of the timing models, one corner a session
clock-report-model: $(RESULTS_DIR)/6_final.odb
	for corner in slow fast; do \
	  CLOCK_STAGE=6_final CLOCK_CORNER=$$corner SDC_FILE=$(MODEL_SDC) $(PNR_RUN) scripts/clock_report.tcl || exit 1; \
	done
