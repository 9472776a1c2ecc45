# ============================================================================
# grid.tcl
# 2x2 derivative: the row top's grid stage with the derivative's settings
# ============================================================================

source flow/szd_top/grid.tcl
