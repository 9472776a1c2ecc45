# ============================================================================
# groute.tcl
# Top global route, repair and antennas
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top/summary.tcl
source flow/szd_top/partition_diodes.tcl
load_clocked_stage cts
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Partition edge diodes
# ----------------------------------------------------------------------------

place_partition_diodes
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/groute_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_timing_summary groute_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# Repair may have split nets at the partition edges.
place_partition_diodes
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/groute_antennas.txt

save_stage groute

estimate_parasitics -global_routing
report_stage groute
