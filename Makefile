# Mahimahi-LSU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := final

include tools/tools.mk
include tools/eco.mk
-include protocol/model.mk
-include tb/bench.mk
-include tools/sim.mk
-include scripts/gatesim.mk
-include tools/gatesim.mk
-include flow/views.mk

RESULTS_DIR ?= build/lsu
SYNTH_NETLIST := build/lsu/1_synth.v
NETLIST ?= $(SYNTH_NETLIST)
SDC_FILE ?= constraints/func.sdc
LOG_DIR := $(RESULTS_DIR)/logs
export FLOW_HOME RESULTS_DIR NETLIST SDC_FILE

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/report.tcl $(SDC_FILES) tools/tools.mk \
  $(wildcard tools/hooks/*.tcl)
HASH := scripts/stage_hash.sh
PYTHON ?= $(or $(PYTHON_EXE),python3)

# Run one flow stage with its log
define run_stage
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(1).log
endef

.PHONY: FORCE synth floorplan place cts route final picture check-floorplan \
  check-floorplan-bad check-floorplan-m7-bad route-check route-check-bad early signoff signoff-run clock-report port-skew port-skew-bad clock-slew clock-slew-bad bench clean

# Testbench in the simulator where its make include is present
bench: $(if $(wildcard tools/sim.mk),bench-sim-run,bench-verilator-run)

# Testbench at 8 data banks, the smallest accepted size, on the runs whose
# timing or bank paths change with the bank count
BENCH_BANKS8_RUNS := "+test=latency" "+test=workload" "+test=hazards" "+test=protocol" \
  "+test=corners" "+test=reset_mid" "+test=random +seed=1"
.PHONY: bench-banks8
bench-banks8:
	DATA_BANKS=8 BENCH_BUILD=build/tb_banks8 BENCH_THREADS=$(BENCH_THREADS) \
	  scripts/run_bench.sh $(if $(wildcard tools/sim.mk),simulator,verilator) $(BENCH_BANKS8_RUNS)

# The bench's case_tag_bits on a copy whose miss unit drops address bit 47
# from its victim compare must fail on the write-back of the line with that
# bit set. The copy builds in a folder of its own.
BENCH_BAD_DIR := build/bench_tag_bits_bad
BENCH_BAD_LINE := expected write line 10000000022
.PHONY: bench-tag-bits-bad
bench-tag-bits-bad:
	@rm -rf $(BENCH_BAD_DIR)
	@mkdir -p $(BENCH_BAD_DIR)
	@cp -r rtl tb models design.json $(BENCH_BAD_DIR)/
	@patch -s -p1 --no-backup-if-mismatch -d $(BENCH_BAD_DIR) -i $(CURDIR)/tests/cases/miss_unit_tag_bit47.patch
	@$(MAKE) --no-print-directory -C $(BENCH_BAD_DIR) -I $(CURDIR) -f $(CURDIR)/tb/bench.mk \
	  $(if $(wildcard tools/sim.mk),-f $(CURDIR)/tools/sim.mk bench-sim-run,bench-verilator-run) \
	  RUN="+test=case_tag_bits" BENCH_BUILD=build/tb > $(BENCH_BAD_DIR)/bench.log 2>&1 || true
	@grep -m 4 "^ERROR\|^BENCH" $(BENCH_BAD_DIR)/bench.log || true
	@if grep -q "^BENCH FAIL" $(BENCH_BAD_DIR)/bench.log && grep -q "$(BENCH_BAD_LINE)" $(BENCH_BAD_DIR)/bench.log; then \
	  echo "bench-tag-bits-bad: the dropped tag bit failed case_tag_bits as it should"; \
	else \
	  echo "bench-tag-bits-bad: no failure with \"$(BENCH_BAD_LINE)\""; exit 1; \
	fi

# Synthesis
$(RESULTS_DIR)/synth.hash: FORCE
	@$(HASH) $@ "DATA_BANKS=$(DATA_BANKS) $(RTL_TOP) $(RTL_FILES)" $(RTL_FILES) tools/synth.tcl $(SDC_FILES) tools/tools.mk

$(SYNTH_NETLIST): $(RESULTS_DIR)/synth.hash
	@mkdir -p $(LOG_DIR)
	$(RUN_SYNTH) 2>&1 | tee $(LOG_DIR)/1_synth.log

synth: $(NETLIST)

# Floorplan, power grid, pins and scan flops
$(RESULTS_DIR)/floorplan.hash: FORCE $(NETLIST)
	@$(HASH) $@ "" $(NETLIST) flow/2_floorplan.tcl flow/m7_reserve.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl $(FLOW_COMMON)

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/floorplan.hash
	$(call run_stage,2_floorplan)

floorplan: $(RESULTS_DIR)/2_floorplan.odb

# Placement, scan chains, spares and repair
$(RESULTS_DIR)/place.hash: FORCE $(RESULTS_DIR)/2_floorplan.odb
	@$(HASH) $@ "$$(cat $(RESULTS_DIR)/floorplan.hash)" flow/3_place.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/spares.tcl $(FLOW_COMMON)

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/place.hash
	$(call run_stage,3_place)

place: $(RESULTS_DIR)/3_place.odb

# Clock tree
$(RESULTS_DIR)/cts.hash: FORCE $(RESULTS_DIR)/3_place.odb
	@$(HASH) $@ "$$(cat $(RESULTS_DIR)/place.hash)" flow/4_cts.tcl flow/clock_gates.tcl flow/scan_reorder.tcl flow/scan_chains.tcl $(FLOW_COMMON)

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/cts.hash
	$(call run_stage,4_cts)

cts: $(RESULTS_DIR)/4_cts.odb

# Global and detailed routing
$(RESULTS_DIR)/route.hash: FORCE $(RESULTS_DIR)/4_cts.odb
	@$(HASH) $@ "$$(cat $(RESULTS_DIR)/cts.hash)" flow/5_route.tcl flow/port_clocks.tcl $(FLOW_COMMON)

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/route.hash
	$(call run_stage,5_route)

route: $(RESULTS_DIR)/5_route.odb

# Fill, DEF and GDS
$(RESULTS_DIR)/final.hash: FORCE $(RESULTS_DIR)/5_route.odb
	@$(HASH) $@ "$$(cat $(RESULTS_DIR)/route.hash)" flow/6_final.tcl scripts/merge_gds.py $(FLOW_COMMON)

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/final.hash
	$(call run_stage,6_final)
	$(PYTHON) scripts/merge_gds.py $(RESULTS_DIR)/6_final.def $@ 2>&1 | tee -a $(LOG_DIR)/6_final.log

final: $(RESULTS_DIR)/6_final.gds

# Second revision: system-scope loads miss on lines without the system-coherent
# flag. Its RTL, bench and interface change by a patch on a copy, and its layout
# by a script on the first revision's final database, which stays as it is.
ECO_PATCH := eco/system_miss.patch
ECO_SOURCE := build/eco
ECO_RESULTS := build/lsu_eco

# The checks of the second revision run in a make of their own with
# RESULTS_DIR set to its folder, where these rules must not apply
ifneq ($(RESULTS_DIR),$(ECO_RESULTS))

$(ECO_RESULTS)/source.hash: FORCE
	@$(HASH) $@ "" $(ECO_PATCH) scripts/eco_source.py design.json $(RTL_FILES) \
	  $(wildcard tb/*.sv tb/*.f models/*.sv) doc/interface.rst

$(ECO_SOURCE)/design.json: $(ECO_RESULTS)/source.hash
	$(PYTHON) scripts/eco_source.py $(ECO_PATCH) $(ECO_SOURCE)

$(ECO_RESULTS)/synth.hash: FORCE $(ECO_SOURCE)/design.json
	@$(HASH) $@ "DATA_BANKS=$(DATA_BANKS) $$(cat $(ECO_RESULTS)/source.hash)" tools/synth.tcl $(SDC_FILES) \
	  tools/tools.mk tools/eco.mk

$(ECO_RESULTS)/1_synth.v: $(ECO_RESULTS)/synth.hash
	@mkdir -p $(ECO_RESULTS)/logs
	$(RUN_SYNTH_ECO) 2>&1 | tee $(ECO_RESULTS)/logs/1_synth.log

$(ECO_RESULTS)/eco.hash: FORCE $(RESULTS_DIR)/6_final.gds
	@$(HASH) $@ "$$(cat $(RESULTS_DIR)/final.hash)" flow/eco.tcl flow/scan_chains.tcl scripts/merge_gds.py $(FLOW_COMMON)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/eco.hash
	@mkdir -p $(ECO_RESULTS)/logs
	RESULTS_DIR=$(ECO_RESULTS) ECO_BASE_DIR=$(RESULTS_DIR) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(ECO_RESULTS)/logs/eco.log
	$(PYTHON) scripts/merge_gds.py $(ECO_RESULTS)/6_final.def $@ 2>&1 | tee -a $(ECO_RESULTS)/logs/eco.log

.PHONY: eco eco-signoff-run eco-views
eco: $(ECO_RESULTS)/1_synth.v $(ECO_RESULTS)/6_final.gds

# Hand-off views of the second revision, from its final stage as it stands
eco-views: eco
	$(MAKE) --no-print-directory views RESULTS_DIR=$(ECO_RESULTS) -o $(ECO_RESULTS)/6_final.gds

eco-signoff-run: eco
	signoff run signoff/lsu_eco.toml -j $(ECO_SIGNOFF_JOBS) --record
endif

# Layout picture of the newest stage; PICTURE=doc/layout.png writes the one in the documents
PICTURE ?= $(RESULTS_DIR)/layout.png
PICTURE_WIDTH ?= 800
PICTURE_DEF ?= $(lastword $(wildcard $(addprefix $(RESULTS_DIR)/,2_floorplan.def 3_place.def 4_cts.def 5_route.def 6_final.def)))
picture:
	@test -n "$(PICTURE_DEF)" || { echo "picture: no DEF in $(RESULTS_DIR)"; exit 1; }
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_splash scripts/layout_picture.tcl
	convert $(PICTURE) -colors 16 PNG8:$(PICTURE)

# Floorplan and scan targets on the placed design
CHECK_STAGE ?= 3_place
check-floorplan: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) scripts/check_floorplan.tcl

# The same check on a deliberately broken copy must fail
check-floorplan-bad: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	@if CHECK_STAGE=$(CHECK_STAGE) CHECK_EDIT=tests/cases/floorplan_bad.tcl $(PNR_RUN) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-bad: the broken floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan-bad: the broken floorplan failed as it should"; \
	fi

# With the M7 openings of the bands alone, the M7 reserve must fail
check-floorplan-m7-bad: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	@CHECK_STAGE=$(CHECK_STAGE) CHECK_EDIT=tests/cases/m7_reserve_bad.tcl $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(RESULTS_DIR)/check_m7_bad.log 2>&1 || true
	@grep "M7 reserve" $(RESULTS_DIR)/check_m7_bad.log
	@if grep -q "^FAIL M7 reserve" $(RESULTS_DIR)/check_m7_bad.log; then \
	  echo "check-floorplan-m7-bad: the bands alone failed the M7 reserve as they should"; \
	else \
	  echo "check-floorplan-m7-bad: the bands alone passed the M7 reserve"; exit 1; \
	fi

# Routed layout: wires, supplies, the router's rules and slack at each corner
ROUTE_CHECK_STAGE ?= 5_route
route-check: $(RESULTS_DIR)/$(ROUTE_CHECK_STAGE).odb
	CHECK_STAGE=$(ROUTE_CHECK_STAGE) $(PNR_RUN) scripts/route_check.tcl

# The same check on a layout with one wire taken away must fail
route-check-bad: $(RESULTS_DIR)/$(ROUTE_CHECK_STAGE).odb
	@if CHECK_STAGE=$(ROUTE_CHECK_STAGE) CHECK_EDIT=tests/cases/route_check_bad.tcl $(PNR_RUN) scripts/route_check.tcl; then \
	  echo "route-check-bad: the broken layout passed"; exit 1; \
	else \
	  echo "route-check-bad: the broken layout failed as it should"; \
	fi

# Sign-off
early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/lsu.toml --early $(RESULTS_DIR)/3_place.def

# Clock arrival at every register and macro pin, one corner a session
clock-report: $(RESULTS_DIR)/6_final.odb
	for corner in slow fast; do \
	  CLOCK_STAGE=6_final CLOCK_CORNER=$$corner $(PNR_RUN) scripts/clock_report.tcl; \
	done

# Port register distance from the mean clock arrival, one corner a session
port-skew: $(RESULTS_DIR)/6_final.odb
	for corner in slow fast; do \
	  CLOCK_STAGE=6_final CLOCK_CORNER=$$corner $(PNR_RUN) scripts/port_skew.tcl || exit 1; \
	done

# The same measure with one port register clocked late must fail
port-skew-bad: $(RESULTS_DIR)/6_final.odb
	@if CLOCK_STAGE=6_final CLOCK_CORNER=slow CHECK_EDIT=tests/cases/port_skew_bad.tcl $(PNR_RUN) scripts/port_skew.tcl; then \
	  echo "port-skew-bad: the late port register passed"; exit 1; \
	else \
	  echo "port-skew-bad: the late port register failed as it should"; \
	fi

# One hold path at the fast corner, on the flow's parasitics or on those
# that PATH_SPEF names, to compare the two extractions
PATH_ENDPOINT ?= u_data_banks.g_bank[14].u_bank.store_data[12]$$_DFF_P_/D
PATH_SPEF ?= $(RESULTS_DIR)/6_final.spef
hold-path: PNR_THREADS = 1
hold-path: $(RESULTS_DIR)/6_final.odb
	CLOCK_STAGE=6_final CLOCK_CORNER=fast PATH_SPEF=$(PATH_SPEF) PATH_ENDPOINT='$(PATH_ENDPOINT)' \
	  $(PNR_RUN) scripts/hold_path.tcl

# Clock slew at every register clock pin at the typical corner, where sign-off
# allows 60 ps on ASAP7
clock-slew: $(RESULTS_DIR)/6_final.odb
	CLOCK_STAGE=6_final CLOCK_CORNER=typical $(PNR_RUN) scripts/clock_slew.tcl

# The same measure with a clock leaf driven by the weakest buffer must fail
clock-slew-bad: $(RESULTS_DIR)/6_final.odb
	@if CLOCK_STAGE=6_final CLOCK_CORNER=typical CHECK_EDIT=tests/cases/clock_slew_bad.tcl $(PNR_RUN) scripts/clock_slew.tcl; then \
	  echo "clock-slew-bad: the weak clock leaf passed"; exit 1; \
	else \
	  echo "clock-slew-bad: the weak clock leaf failed as it should"; \
	fi

# The whole sign-off of both revisions, side by side, and the project's own
# scripts on both final layouts beside them. Each step runs whatever the one
# before gave, and a failure fails the target at the end.
SIGNOFF_STEPS := check-floorplan check-floorplan-bad check-floorplan-m7-bad route-check route-check-bad \
  clock-report port-skew port-skew-bad clock-slew clock-slew-bad \
  scan-sim scan-sim-bad four-state four-state-bad equiv views views-readback views-readback-bad
ECO_SIGNOFF_STEPS := check-floorplan route-check port-skew clock-slew scan-sim four-state views-readback

# Each timing audit traces its 5,925 ports twice a mode, one thread a mode:
# 3 h 30 min to 3 h 55 min (whole runs at 076f177 and a481885) and up to
# about 5 h 15 min beside other runs,
# while the other checks end within about 95 minutes at 7 jobs. Both runs at
# once do not fit in 47 GB: the first run's processes alone held up to
# 31.5 GB in that part (routing tiles at 4 threads 55 minutes in), the
# second run's up to 24.8 GB, and the second was killed twice for lack of
# memory. The second run therefore starts once the first has judged its
# heavy checks, when its processes hold about 17 GB, and takes 5 jobs.
SIGNOFF_JOBS ?= 7
ECO_SIGNOFF_JOBS ?= 5
SIGNOFF_HEAVY := routing drc ir power mutants gatesim
SIGNOFF_LOGS := build/signoff_logs
signoff-run: $(RESULTS_DIR)/6_final.gds
	signoff run signoff/lsu.toml -j $(SIGNOFF_JOBS) --record

signoff: $(RESULTS_DIR)/6_final.gds eco
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.status $(SIGNOFF_LOGS)/*.log
	@echo "signoff: whole runs of both revisions, logs in $(SIGNOFF_LOGS)"
	@( $(MAKE) --no-print-directory signoff-run > $(SIGNOFF_LOGS)/signoff-run.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/signoff-run.status ) & \
	( for check in $(SIGNOFF_HEAVY); do \
	    until grep -Eq "^(PASS|FAIL|N/A) +$$check " $(SIGNOFF_LOGS)/signoff-run.log || \
	        [ -f $(SIGNOFF_LOGS)/signoff-run.status ]; do sleep 60; done; \
	  done; \
	  echo "signoff: second revision's whole run started at $$(date)"; \
	  $(MAKE) --no-print-directory eco-signoff-run > $(SIGNOFF_LOGS)/eco-signoff-run.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/eco-signoff-run.status ) & \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step CHECK_STAGE=6_final ROUTE_CHECK_STAGE=6_final GATESIM_STAGE=6_final || failed="$$failed $$step"; \
	done; \
	for step in eco-equiv eco-views; do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "signoff: $$step, second revision"; \
	  $(MAKE) --no-print-directory $$step RESULTS_DIR=$(ECO_RESULTS) CHECK_STAGE=6_final ROUTE_CHECK_STAGE=6_final \
	    GATESIM_STAGE=6_final || failed="$$failed $$step-eco"; \
	done; \
	echo "signoff: waiting for the whole runs"; \
	wait; \
	for run in signoff-run eco-signoff-run; do \
	  tail -n 1 $(SIGNOFF_LOGS)/$$run.log; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$run.status 2>/dev/null)" = 0 ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Layout products; synthesis stays
clean:
	rm -rf $(ECO_SOURCE) $(ECO_RESULTS)
	rm -rf $(LOG_DIR) $(RESULTS_DIR)/reports $(RESULTS_DIR)/*.hash \
	  $(addprefix $(RESULTS_DIR)/,2_floorplan.* 3_place.* 4_cts.* 5_route.* 5_1_global_route.* 6_final.* scan_chains.txt layout.png views)
