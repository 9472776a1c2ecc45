# ============================================================================
# route.tcl
# Top fill and detailed route
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top/summary.tcl
load_clocked_stage groute
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Entry check
# ----------------------------------------------------------------------------

# Detailed routing takes most of the run, so it starts only from a global
# route whose setup slack is within reach of an ECO.
estimate_parasitics -global_routing
set entry_slack [worst_slack -max]
if {$entry_slack < -$route_entry_miss} {
  error "route: setup misses by [format %.3f [expr {-$entry_slack}]] ns on global routes"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# The database is saved before extraction, which drops the router's patches.
save_stage routed

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/routed.spef
read_corner_parasitics $results/routed.spef
report_stage route
check_antennas -report_file $reports/route_antennas.txt
