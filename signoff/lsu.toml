include = ["signoff/lsu.limits.toml", "signoff/lsu_common.toml"]
design = "design.json"

# The timing audit traces each of the 5,925 ports twice a mode, which took
# about 5 h 15 min on the routed layout. Patience 8 gives it 8 hours, since
# the 6 hours of patience 6 left less than an hour to spare
patience = 8

[files]
synth = "build/lsu/1_synth.v"
def = "build/lsu/6_final.def"
gds = "build/lsu/6_final.gds"
