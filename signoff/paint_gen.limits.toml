# ----------------------------------------------------------------------
# paint_gen.limits.toml
# Paint generator top level, specification limits
# ----------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# twice the planned 13,000 cells of the top's own logic
cells = 26000

# 3% static drop per rail, shared with the slice
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# clocks, functional mode: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name           = "paint_clk"
modes          = ["func"]
period_ns      = 7.407
uncertainty_ns = [0.05, 0.223]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# span input from the adjacent rasterizer
[[timing.port]]
name      = "span_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# color output to the compositor across the GPU
[[timing.port]]
name      = "color_*"
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver    = "sg13g2_buf_4"
load_ff   = 20

# AHB-Lite
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# clocks, resets and test ports in functional mode
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# sustained mixed-gradient workload, pixels per cycle (8 ramp banks)
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 3.2

# span accepted to its first color beat, within the compositor's coverage FIFO
[[goal]]
figure = "bench_max_span_latency_cycles"
max    = 56

# outline at RTL freeze, 3453.60 x 2619.54 um
[[goal]]
figure = "die_area_um2"
max    = 9047000
