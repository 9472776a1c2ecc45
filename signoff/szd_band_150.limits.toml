# ------------------------------------------------------------------------------
# szd_band_150.limits.toml
# Band partition sign-off limits, 150 MHz grade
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
period_ns      = 6.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# release 1.2's outline, about 917 x 1,459 um, kept by the grade
[[goal]]
figure = "die_area_um2"
max    = 1340000
