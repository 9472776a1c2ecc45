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

[[goal]]
figure = "cells_moved"
max    = 0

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
  "u_combiner._3304_",
  "u_combiner._3629_",
  "u_combiner._3852_",
  "u_combiner._4067_",
  "u_combiner._4283_",
  "u_combiner._4495_",
  "u_combiner._4731_",
  "u_combiner._4864_",
  "u_combiner._5040_",
  "hold9135",
  "hold9131",
  "hold9137",
  "hold9129",
  "u_config._0884_",
  "u_config._0907_",
  "u_config._0916_",
  "u_config._0927_",
  "u_config._1141_",
  "u_config.u_addr_gate._04_",
  "u_combiner._3303_",
  "u_combiner._3628_",
  "u_combiner._3851_",
  "u_combiner._3850_",
  "u_combiner._4065_",
  "u_combiner._4066_",
  "u_combiner._4281_",
  "u_combiner._4282_",
  "u_combiner._4493_",
  "u_combiner._4729_",
  "u_combiner._4730_",
  "u_combiner._4863_",
  "u_combiner._3641_",
  "rebuffer1401",
  "u_chain_tx._0514_",
  "u_chain_tx._0517_",
  "u_chain_tx._0520_",
  "u_chain_tx._0523_",
  "u_config._0883_",
  "u_config._0878_",
  "u_config._0890_",
  "u_config._0901_",
  "u_config._0887_",
  "u_config._0906_",
  "u_config._0909_",
  "u_config._0913_",
  "u_config._0908_",
  "u_config._0915_",
  "u_config._0918_",
  "u_config._0924_",
  "u_config._0917_",
  "u_config._0926_",
  "u_config.u_addr_gate._03_",
  "remap8518",
  "u_combiner._3627_",
  "u_combiner._3849_",
  "rebuffer3077",
  "rebuffer6602",
  "u_combiner._4505_",
  "u_combiner._3300_",
  "rebuffer3076",
  "u_chain_tx._0512_",
  "u_chain_tx._0516_",
  "u_chain_tx._0519_",
  "u_chain_tx._0522_",
  "u_config._0877_",
  "u_config._0900_",
  "u_config._0905_",
  "u_config._0912_",
  "u_config._0914_",
  "u_config._0923_",
  "u_config._0925_",
  "u_config._0744_",
  "u_config._0743_",
  "u_config._0758_",
  "rebuffer6603",
  "u_combiner._3299_",
  "u_config._0872_",
  "u_config._0876_",
  "u_config._0899_",
  "u_config._0911_",
  "u_config._0922_",
  "remap8666",
  "u_combiner._3298_",
  "u_config._0869_",
  "u_config._0870_",
  "u_config._0875_",
  "remap8665",
  "rebuffer3715",
  "remap8664",
  "u_combiner._3263_",
  "u_combiner._3295_",
  "u_combiner._3216_",
  "u_combiner._3294_",
  "u_combiner._3262_",
  "u_combiner._2635_",
  "u_combiner._3260_",
  "u_combiner._2728_",
  "u_combiner._3215_",
  "u_combiner._3214_",
  "u_combiner._3293_",
  "u_combiner._3291_",
  "u_combiner._3251_",
  "u_combiner._3259_",
  "u_combiner._3290_",
  "u_combiner._3250_",
  "u_combiner._3258_",
  "u_combiner._3249_",
  "u_combiner._3248_",
  "u_combiner._3246_",
  "u_combiner._3245_",
  "u_combiner._3244_",
  "u_combiner._3243_",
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
