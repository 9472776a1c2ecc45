# ============================================================================
# cts.tcl
# 2x2 derivative: the row top's cts stage with the derivative's settings
# ============================================================================

source flow/szd_top/cts.tcl
