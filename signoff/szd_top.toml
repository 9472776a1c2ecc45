# ------------------------------------------------------------------------------
# szd_top.toml
# Detector top-level sign-off configuration
# ------------------------------------------------------------------------------

include  = "signoff/szd_top.limits.toml"
design   = "designs/szd_top.json"

# The assembled GDS holds the four partitions, and the decks' time follows
# the die's area.
patience = 3

[files]
synth = "build/szd_top/synth.v"
def   = "build/szd_top/final.def"
gds   = "build/szd_top/final.gds"

# The flat layout holds far over 10,000 cells, for which a release leaves
# the kit's extra rules out too.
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
# Macros and the hardened partition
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
# Power
# ------------------------------------------------------------------------------

# 15% below release 1.1's 260.03 mW on the sign-off workload
[[goal]]
figure = "power_mw"
max    = 221.0

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow"
