# ==============================================================================
# views_slow.tcl
# 150 MHz partition views at the slow corner
# ==============================================================================

set view_corner slow
source flow/szd_band/views.tcl
