# ==============================================================================
# views_slow.tcl
# Partition views at the slow corner
# ==============================================================================

set view_corner slow
source flow/szd_band/views.tcl
