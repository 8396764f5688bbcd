# Settings that both revisions share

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

# Ports that the specification gives no budget. They take the drivers and loads
# of the specified ports, and scan data gets a third of the period at each end.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_clk"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.3]
load_ff = 5

# In shift the functional ports keep their budgets against scan_clk
[[timing.port]]
name = "sh_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, so the functional comparison holds scan off"

# The first two stages of lsu_reset_sync are the synchronizer. The third
# delays the core reset one edge behind the port flops, which the second
# stage resets, so it is an ordinary register of clk.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
stages = 2
modes = ["func"]
reason = "asynchronous reset pin, sampled by the two synchronizer stages of lsu_reset_sync"

[power]
workload = "test=workload"

# Outline frozen at RTL freeze (plan, "Frozen outline")
[[goal]]
figure = "die_width_um"
min = 203.47
max = 203.48

[[goal]]
figure = "die_height_um"
min = 259.46
max = 259.48

[[goal]]
figure = "die_area_um2"
max = 52795
