# ============================================================================
# final.tcl
# 2x2 derivative: the row top's final stage with the derivative's settings
# ============================================================================

source flow/szd_top/final.tcl
