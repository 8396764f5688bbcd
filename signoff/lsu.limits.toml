# Mahimahi-LSU sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 85,000 cells; this is a ceiling at twice that
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro powers for static IR analysis
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_64x256 = 3.0
fakeregfile_64x64 = 0.8

# core clock, 1.11 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

# scan shift clock, 100 MHz on its own pin
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# shader issue port, west edge
[[timing.port]]
name = "sh_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# L2 link, east edge
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# fully coalesced accesses move one line a cycle
[[goal]]
figure = "bench_line_rate"
min = 1.0

# load hit latency from acceptance, without contention
[[goal]]
figure = "bench_load_hit_latency"
max = 8

# outline fixed at RTL freeze: die 203.472 x 259.470 um, 57% starting utilization
[[goal]]
figure = "die_area_um2"
min = 52790
max = 52800
