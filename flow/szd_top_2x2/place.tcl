# ============================================================================
# place.tcl
# 2x2 derivative: the row top's place stage with the derivative's settings
# ============================================================================

source flow/szd_top/place.tcl
