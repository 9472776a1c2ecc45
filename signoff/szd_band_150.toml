# ------------------------------------------------------------------------------
# szd_band_150.toml
# Band partition sign-off configuration, 150 MHz grade
# ------------------------------------------------------------------------------

include = "signoff/szd_band_150.limits.toml"
design  = "designs/szd_band_150.json"

[files]
synth = "build/szd_band_150/synth.v"
def   = "build/szd_band_150/final.def"
gds   = "build/szd_band_150/final.gds"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules are left out, as at a release, which sign-off
# allows over 10,000 cells and which keeps the deck's run short.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/szd_band_150_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/szd_band_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The grade's budget of the plan, shared by all four instances. The negative
# hold bound on outputs carries 0.3 ns of skew between port registers.
[[timing.port]]
name      = "chain_*"
modes     = ["func"]
input_ns  = [0.0, 3.666]
output_ns = [-0.3, 3.666]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "score_*"
modes     = ["func"]
input_ns  = [0.0, 3.666]
output_ns = [-0.3, 3.666]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [-0.3, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [-0.3, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------------------

# The SRAMs are timed by the kit's own Liberty, as in the flow. The
# platform's copy gives A_DOUT a capacitance limit of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "setup_slack_ns"
min    = 0.1

[[goal]]
figure = "hold_slack_ns"
min    = 0.1

# 1.15 times release 1.2's 388,491 nJ on the same sign-off workload
[[goal]]
figure = "workload_energy_nj"
max    = 446765
