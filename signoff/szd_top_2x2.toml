# ------------------------------------------------------------------------------
# szd_top_2x2.toml
# 2x2 derivative top sign-off configuration
# ------------------------------------------------------------------------------

include  = "signoff/szd_top_2x2.limits.toml"
name     = "szd_top_2x2"
design   = "designs/szd_top_onset.json"
patience = 3

# The derivative's function is the onset ECO's, so the patched top's
# synthesis is its reference and the patched bench its bench.
[files]
synth = "build/szd_top_2x2/synth.v"
def   = "build/szd_top_2x2/final.def"
gds   = "build/szd_top_2x2/final.gds"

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
