# ==============================================================================
# views_typ.tcl
# Partition views at the typical corner
# ==============================================================================

set view_corner typ
source flow/szd_band/views.tcl
