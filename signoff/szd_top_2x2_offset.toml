# ------------------------------------------------------------------------------
# szd_top_2x2_offset.toml
# Offset ECO on the 2x2 derivative, sign-off configuration
# ------------------------------------------------------------------------------

include  = "signoff/szd_top_2x2.limits.toml"
name     = "szd_top_2x2_offset"
design   = "designs/szd_top_offset.json"
patience = 3

# The offset design's synthesis is the reference of the functional change,
# and the layout is the metal-only ECO on the derivative's routed top.
[files]
synth = "build/szd_top_2x2_offset/synth.v"
def   = "build/szd_top_2x2_offset/final.def"
gds   = "build/szd_top_2x2_offset/final.gds"

[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/szd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/szd_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros and the released partition
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "szd_band"
lef  = "build/szd_band/views/szd_band.lef"
gds  = "build/szd_band/final.gds"
lib  = { slow = "build/szd_band/views/szd_band_slow.lib", typical = "build/szd_band/views/szd_band_typ.lib", fast = "build/szd_band/views/szd_band_fast.lib" }

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and spare cells are added by the layout flow"

# ------------------------------------------------------------------------------
# Frozen release layout
# ------------------------------------------------------------------------------

# The start is the derivative's routed top as make rebuilds it, whose GDS
# the ECO stage compares with release 1.4's. Metal5 is not held, because the
# net to u_band3's chain address bit 5 must reach its pin there.
[frozen]
start  = "build/szd_top_2x2/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a metal-only change on the derivative's spare cells"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 221.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.3

[[goal]]
figure = "hold_slack_ns"
min    = 0.1

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
