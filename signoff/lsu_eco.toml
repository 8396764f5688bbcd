include = ["signoff/lsu.limits.toml", "signoff/lsu_common.toml"]

# The second revision: the patched copy of the sources, its synthesis, and the
# layout that the ECO script makes from the first revision's final database
design = "build/eco/design.json"
patience = 8

[files]
synth = "build/lsu_eco/1_synth.v"
def = "build/lsu_eco/6_final.def"
gds = "build/lsu_eco/6_final.gds"

# Macros, the clock tree and placement stay as the first revision has them. The
# two spare flops take the names of the registers that they now hold.
[frozen]
start = "build/lsu/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_1", "spare_2", "u_issue.cmp_ctrl_miss$_DFF_P_", "u_config.system_miss$_DFFE_PP_"]
reason = "the two spare flops on the tag macro's clock leaf take the names of the registers that they now hold"

# At most 300 cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
