# ------------------------------------------------------------------------------
# szd_band.limits.toml
# Band partition sign-off limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# outline at 62% utilization and a 1.6 aspect, about 917 x 1,459 um
[[goal]]
figure = "die_area_um2"
max    = 1340000
