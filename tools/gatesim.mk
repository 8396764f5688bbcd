# Gate-level runs in the simulator, beside scripts/gatesim.mk

include tools/tools.mk

GATESIM_THREADS ?= 4
GATESIM_DIR ?= build/scan_sim
GATESIM_CACHE ?=
GATESIM_LIBRARY ?=
GATESIM_INCLUDE ?=
GATESIM_FILES ?=
GATESIM_TOP ?=

.PHONY: gatesim-run

# Run from X with the kit's cell models as libraries and their specify blocks off
# The build cache is off by default, because it saved no time on the scan run and
# took 1.2 GB a netlist.
gatesim-run:
	mkdir -p $(GATESIM_DIR)
	$(SIM) sim --timescale 1ns/1ps $(if $(GATESIM_CACHE),--cache $(GATESIM_CACHE)) \
	  --build-threads $(GATESIM_THREADS) --threads $(GATESIM_THREADS) -nospecify \
	  $(addprefix -v ,$(GATESIM_LIBRARY)) $(addprefix +incdir+,$(GATESIM_INCLUDE)) \
	  $(GATESIM_FILES) --top $(GATESIM_TOP)
