# Care-area rasterizer limits, 1.2 GHz grade

kind = "block"
kit = "asap7"

# Twice the planned 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop adds these macro powers to each macro's own Liberty power
[power]
macro_mw.fakeram7_256x34 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_64x28 = 1.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pass_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Host fabric
[[timing.port]]
name = ["load_*", "cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Comparator
[[timing.port]]
name = ["mask*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Image bus pass-through
[[timing.port]]
name = ["pass_in_*", "pass_out_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Tester in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Fetch loop and tile rate from the sustained workload
[[goal]]
figure = "bench_fetch_loop_cycles"
max = 4

[[goal]]
figure = "bench_tile_interval_cycles"
max = 64

# Outline fixed at RTL freeze: 185.328 x 116.640 um at 53% starting utilization, 1.6:1
[[goal]]
figure = "die_area_um2"
min = 21616.0
max = 21617.5
