# ==============================================================================
# route.tcl
# Band partition fill and detailed route
# ==============================================================================

source flow/szd_band/setup.tcl
source flow/szd_band/summary.tcl
load_clocked_stage groute
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
check_placement

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# The database is saved before extraction, which drops the router's patches.
save_stage routed

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/routed.spef
read_corner_parasitics $results/routed.spef
report_stage route
