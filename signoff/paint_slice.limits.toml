# ----------------------------------------------------------------------
# paint_slice.limits.toml
# Paint generator slice, specification limits
# ----------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# twice the planned 17,000 cells
cells = 34000

# 3% static drop per rail, shared with the top
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal4"
top_supply_layer = "Metal5"

# functional mode: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name           = "paint_clk"
modes          = ["func"]
period_ns      = 7.407
uncertainty_ns = [0.05, 0.223]

# scan shift at 25 MHz
[[timing.clock]]
name           = "paint_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at 58% starting utilization, 914.40 x 1273.86 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 1165000
