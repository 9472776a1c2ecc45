# ------------------------------------------------------------------------------
# szd_top_150.toml
# Detector top-level sign-off configuration, 150 MHz grade
# ------------------------------------------------------------------------------

include  = "signoff/szd_top_150.limits.toml"
design   = "designs/szd_top_150.json"

# The assembled GDS holds the four partitions, and the decks' time follows
# the die's area.
patience = 3

[files]
synth = "build/szd_top_150/synth.v"
def   = "build/szd_top_150/final.def"
gds   = "build/szd_top_150/final.gds"

# The flat layout holds far over 10,000 cells, for which a release leaves
# the kit's extra rules out too.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/szd_top_150_func.sdc"]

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
lef  = "build/szd_band_150/views/szd_band.lef"
gds  = "build/szd_band_150/final.gds"
lib  = { slow = "build/szd_band_150/views/szd_band_slow.lib", typical = "build/szd_band_150/views/szd_band_typ.lib", fast = "build/szd_band_150/views/szd_band_fast.lib" }

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "setup_slack_ns"
min    = 0.1

[[goal]]
figure = "hold_slack_ns"
min    = 0.1

# 1.15 times release 1.2's 1,751,943 nJ on the same sign-off workload
[[goal]]
figure = "workload_energy_nj"
max    = 2014734

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow"
