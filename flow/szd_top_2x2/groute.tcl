# ============================================================================
# groute.tcl
# 2x2 derivative: the row top's groute stage with the derivative's settings
# ============================================================================

source flow/szd_top/groute.tcl
