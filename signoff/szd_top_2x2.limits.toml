# ------------------------------------------------------------------------------
# szd_top_2x2.limits.toml
# Detector 2x2 derivative top-level sign-off limits
# ------------------------------------------------------------------------------

# The derivative keeps every limit of the row top: clock, port budgets,
# layers, IR drop, detection latency and the 7 mm2 outline.
include = "signoff/szd_top.limits.toml"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# outline within 1.4:1, either way
[[goal]]
figure = "aspect_height_width"
value  = "die_height_um / die_width_um"
max    = 1.4

[[goal]]
figure = "aspect_width_height"
value  = "die_width_um / die_height_um"
max    = 1.4
