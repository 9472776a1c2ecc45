# ==============================================================================
# views_fast.tcl
# 150 MHz partition views at the fast corner
# ==============================================================================

set view_corner fast
source flow/szd_band/views.tcl
