# ============================================================================
# route.tcl
# Offset ECO: routes the touched nets below Metal5
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top_2x2_offset/route_procs.tcl

set upper [read_net_list $results/patch_nets_upper.txt]
set out [open $results/route_nets.txt w]
foreach name [read_net_list $results/patch_nets.txt] {
  if {[lsearch -exact $upper $name] < 0} {
    puts $out $name
  }
}
close $out

route_chosen_nets $results/patched.def $results/route_nets.txt $eco_route_layers \
  $results/routed.def $reports/route_drc.rpt
