include = "signoff/lsu.limits.toml"
design = "design.json"

[files]
synth = "build/lsu/1_synth.v"
def = "build/lsu/6_final.def"
gds = "build/lsu/6_final.gds"

# The kit's LEF and Liberty serve, with own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, so the functional comparison holds scan off"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
stages = 3
modes = ["func"]
reason = "asynchronous reset pin, sampled by the three-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n inactive while it shifts, and the synchronizer stages shift as scan cells"

[power]
workload = "test=workload"
