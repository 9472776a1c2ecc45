# ------------------------------------------------------------------------------
# szd_top_onset.toml
# Onset ECO top sign-off configuration
# ------------------------------------------------------------------------------

include  = "signoff/szd_top.limits.toml"
name     = "szd_top_onset"
design   = "designs/szd_top_onset.json"
patience = 3

# The patched top's synthesis is the reference of the functional change, and
# the layout is the ECO on release 1.2's routed top. layout_def can name
# another copy of the layout.
[vars]
layout_def = "build/szd_top_onset/final.def"

[files]
synth = "build/szd_top_onset/synth.v"
def   = "$layout_def"
gds   = "build/szd_top_onset/final.gds"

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
reason = "scan flip-flops and chains are added by the layout flow, and by the ECO for its new flops"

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

# The cone step's estimate (runs/eco_01_estimate.rst) gives 103 cells added
# and 1 removed; the ECO may take half as many again.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 154.5

[[goal]]
figure = "cells_removed"
max    = 1.5

# ------------------------------------------------------------------------------
# Frozen release layout
# ------------------------------------------------------------------------------

# The start is release 1.2's routed top as make rebuilds it. The power grid
# on TopMetal2 is untouched. The except list is written by
# scripts/eco_frozen_except.py from the patch stage's change list (make
# szd_top_onset-frozen-list), each cell by its exact name.
[frozen]
start  = "build/szd_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal2"]
reason = "the gates listed first are the dead remains of the changed cones, which the ECO removes; the flops listed last are new clock sinks hung on existing leaves of the tree; fill that the ECO takes out is not a start cell of the check"
except = [
  "u_config._0908_",
  "u_combiner.beat_onset[0]$_DFF_P_",
  "u_combiner.beat_onset[1]$_DFF_P_",
  "u_combiner.beat_onset[2]$_DFF_P_",
  "u_combiner.beat_onset[3]$_DFF_P_",
  "u_combiner.onset[0]$_DFFE_PP_",
  "u_combiner.onset[1]$_DFFE_PP_",
  "u_combiner.onset[2]$_DFFE_PP_",
  "u_combiner.onset[3]$_DFFE_PP_",
  "u_combiner.run[0]$_SDFFE_PP0P_",
  "u_combiner.run[1]$_SDFFE_PP0P_",
  "u_combiner.run[2]$_SDFFE_PP0P_",
  "u_combiner.run[3]$_SDFFE_PP0P_",
  "u_config.onset[0]$_SDFFE_PP1P_",
  "u_config.onset[1]$_SDFFE_PP0P_",
  "u_config.onset[2]$_SDFFE_PP0P_",
  "u_config.onset[3]$_SDFFE_PP0P_",
]
