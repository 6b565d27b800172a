# Mindelo-ROIA sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned 35,000 cells at synthesis (LANE_CHANNELS 4), with room for synthesis settings
cells = 70000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# all targets at SS, 0.63 V, 100 C
[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeram_256x64 = 1.6

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# feature stream, west
[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# descriptor stream, west
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# crop stream, east
[[timing.port]]
name = "crop_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB, south
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput: cycles per crop of one channel group, conflict-free steady state
[[goal]]
figure = "bench_crop_cycles"
max = 98

# outline fixed at RTL freeze at this area: die 167.508 x 104.610 um (1.6:1) since release 1.4, 53% utilization at first synthesis
[[goal]]
figure = "die_area_um2"
min = 17523.0
max = 17523.3
