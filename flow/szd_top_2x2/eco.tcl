# ============================================================================
# eco.tcl
# 2x2 derivative: the row top's eco stage with the derivative's settings
# ============================================================================

source flow/szd_top/eco.tcl
