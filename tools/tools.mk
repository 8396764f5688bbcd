# Tool commands, options and versions for the Makefile

PNR ?= laypnr
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -no_splash -no_init -exit -threads $(PNR_THREADS)

SYNTH ?= gatesyn
SIM ?= poppy
EQUIV ?= eqcheck

# Synthesis writes build/lsu/1_synth.v and its reports under build/lsu/synth
DATA_BANKS ?= 16
SYNTH_THREADS ?= 8
RUN_SYNTH = $(SYNTH) tools/synth.tcl build/lsu $(DATA_BANKS) $(SYNTH_THREADS)

# Equivalence for the target equiv: the RTL against the synthesized netlist, and
# that against the newest layout database or EQUIV_NETLIST if it is given
EQUIV_NETLIST ?=
EQUIV_THREADS ?= 8
RUN_EQUIV = SYNTH=$(SYNTH) EQUIV=$(EQUIV) PNR=$(PNR) DATA_BANKS=$(DATA_BANKS) EQUIV_THREADS=$(EQUIV_THREADS) \
  bash tools/equiv.sh $(EQUIV_NETLIST)

# This file is included more than once, so the target is defined only at the first
ifndef equiv_target_defined
equiv_target_defined := 1
.PHONY: equiv
equiv:
	$(RUN_EQUIV)
endif
