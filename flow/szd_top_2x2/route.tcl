# ============================================================================
# route.tcl
# 2x2 derivative: the row top's route stage with the derivative's settings
# ============================================================================

source flow/szd_top/route.tcl
