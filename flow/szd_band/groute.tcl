# ==============================================================================
# groute.tcl
# Band partition global route, repair and antennas
# ==============================================================================

source flow/szd_band/setup.tcl
source flow/szd_band/summary.tcl
load_clocked_stage cts
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/groute_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_timing_summary groute_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/groute_antennas.txt

save_stage groute

estimate_parasitics -global_routing
report_stage groute
