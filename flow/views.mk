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
