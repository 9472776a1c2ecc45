# ==============================================================================
# views_fast.tcl
# Partition views at the fast corner
# ==============================================================================

set view_corner fast
source flow/szd_band/views.tcl
