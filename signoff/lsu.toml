include = ["signoff/lsu.limits.toml", "signoff/lsu_common.toml"]
design = "design.json"

# The timing audit traces each of the 5,925 ports twice a mode, which took
# about 3 h 40 min on the routed layout, over the 3 hours that patience 3 gave
patience = 6

[files]
synth = "build/lsu/1_synth.v"
def = "build/lsu/6_final.def"
gds = "build/lsu/6_final.gds"
