# ============================================================================
# route_upper.tcl
# Offset ECO: routes the nets whose pins lie on Metal5
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top_2x2_offset/route_procs.tcl

route_chosen_nets $results/routed.def $results/patch_nets_upper.txt $eco_upper_layers \
  $results/routed_upper.def $reports/route_upper_drc.rpt
