# Tool commands of the second revision

include tools/tools.mk

# Synthesis of the patched copy writes build/lsu_eco/1_synth.v
RUN_SYNTH_ECO = DESIGN_JSON=build/eco/design.json $(SYNTH) tools/synth.tcl build/lsu_eco $(DATA_BANKS) $(SYNTH_THREADS)

# Equivalence of the patched RTL, its synthesis and the revision's layout.
# Against the second synthesis, the layout's clock gate copies found no
# partner (1,191 registers unpaired, 224 of them gates, no verdict), so the
# gates are compared as the enables of their flops.
RUN_EQUIV_ECO = EQUIV_RESULTS=build/lsu_eco DESIGN_JSON=build/eco/design.json EQUIV_WORK=build/equiv_eco \
  EQUIV_CLOCK_GATES=as_enables $(RUN_EQUIV)

.PHONY: eco-equiv
eco-equiv:
	$(RUN_EQUIV_ECO)
