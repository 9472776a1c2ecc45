# ============================================================================
# route.tcl
# Incremental route of the nets that the patch touched
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top/summary.tcl
load_clocked_stage patched
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set touched {}
set handle [open $results/patch_changes.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^net (.+)$} $line -> name]} {
    lappend touched $name
  }
}
close $handle

# Only the nets whose pins changed lose their wires. The router keeps every
# other wire, though it may move one to make way.
global_route -start_incremental
set destroyed 0
foreach name $touched {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route: [llength $touched] nets to route, $destroyed of them lost their wires"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set unrouted 0
foreach name $touched {
  set net [[block] findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "route: $name has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  error "route: $unrouted touched nets have no wire"
}
save_stage routed

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/routed.spef
read_corner_parasitics $results/routed.spef
report_stage route
