# Gate-level scan shift and four-state runs

RESULTS_DIR ?= build/lsu

# The clock tree stage reorders the chains and rewrites the chain file, so the
# newest stage database is taken unless a stage is named.
GATESIM_STAGE ?= $(basename $(notdir $(firstword $(shell ls -t $(addprefix $(RESULTS_DIR)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb) 2>/dev/null))))
ifeq ($(GATESIM_STAGE),)
GATESIM_STAGE := 3_place
endif
SCAN_SIM_DIR := build/scan_sim
GATESIM_NETLIST := $(SCAN_SIM_DIR)/$(GATESIM_STAGE).v
GATESIM_CHAINS := $(SCAN_SIM_DIR)/scan_chains.txt

.PHONY: gatesim-netlist scan-sim scan-sim-bad four-state four-state-bad

# Write the stage's netlist and take the chain file of the same run
gatesim-netlist: PNR_THREADS = 4
gatesim-netlist: $(RESULTS_DIR)/$(GATESIM_STAGE).odb
	@mkdir -p $(SCAN_SIM_DIR)
	@test -f $(RESULTS_DIR)/scan_chains.txt || { echo "gatesim-netlist: no $(RESULTS_DIR)/scan_chains.txt"; exit 1; }
	@if [ $(RESULTS_DIR)/scan_chains.txt -nt $(RESULTS_DIR)/$(GATESIM_STAGE).odb ]; then \
	  echo "gatesim-netlist: the chain file is newer than $(RESULTS_DIR)/$(GATESIM_STAGE).odb, so a stage is still running"; \
	  exit 1; \
	fi
	rm -f $(GATESIM_NETLIST)
	cp $(RESULTS_DIR)/scan_chains.txt $(GATESIM_CHAINS)
	RESULTS_DIR=$(RESULTS_DIR) SIM_STAGE=$(GATESIM_STAGE) SIM_NETLIST=$(GATESIM_NETLIST) \
	  $(PNR_RUN) scripts/scan_shift_sim.tcl > $(SCAN_SIM_DIR)/netlist.log 2>&1 || { cat $(SCAN_SIM_DIR)/netlist.log; exit 1; }
	@cat $(SCAN_SIM_DIR)/netlist.log
	@test -s $(GATESIM_NETLIST) || { echo "gatesim-netlist: no netlist written"; exit 1; }

scan-sim: gatesim-netlist
	scripts/scan_shift_sim.sh $(GATESIM_NETLIST) $(GATESIM_CHAINS)

# Each broken chain file must make the testbench fail, not the set-up
SCAN_SIM_CASES := tests/cases/scan_chains_swap.txt tests/cases/scan_chains_move.txt
scan-sim-bad: gatesim-netlist
	@for case in $(SCAN_SIM_CASES); do \
	  status=0; \
	  scripts/scan_shift_sim.sh --case $$case $(GATESIM_NETLIST) $(GATESIM_CHAINS) || status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "scan-sim-bad: $$case failed as it should"; \
	  else \
	    echo "scan-sim-bad: $$case gave exit $$status instead of a testbench failure"; exit 1; \
	  fi; \
	done

four-state: $(RESULTS_DIR)/1_synth.v gatesim-netlist
	scripts/four_state_sim.sh $(RESULTS_DIR)/1_synth.v $(GATESIM_NETLIST)

four-state-bad: $(RESULTS_DIR)/1_synth.v
	@status=0; \
	scripts/four_state_sim.sh --case tests/cases/four_state_no_reset.txt $(RESULTS_DIR)/1_synth.v || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "four-state-bad: the netlist without the reset failed as it should"; \
	else \
	  echo "four-state-bad: exit $$status instead of a testbench failure"; exit 1; \
	fi
