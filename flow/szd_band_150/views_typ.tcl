# ==============================================================================
# views_typ.tcl
# 150 MHz partition views at the typ corner
# ==============================================================================

set view_corner typ
source flow/szd_band/views.tcl
