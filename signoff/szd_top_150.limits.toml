# ------------------------------------------------------------------------------
# szd_top_150.limits.toml
# Detector top-level sign-off limits, 150 MHz grade
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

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
# Ports
# ------------------------------------------------------------------------------

# acquisition, abutting front end
[[timing.port]]
name      = "acq_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

# detection, controller across the die
[[timing.port]]
name      = "det_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

# reset and scan, half the period
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# detection record within 95,000 cycles of a frame's last sample
[[goal]]
figure = "bench_max_detect_latency"
max    = 95000

# top outline under 7 mm2
[[goal]]
figure = "die_area_um2"
max    = 7000000
