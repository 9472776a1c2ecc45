# ============================================================================
# cts.tcl
# Top clock tree and timing repair
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top/summary.tcl
load_stage placed
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each partition clk pin is a sink whose own tree delay the view states as
# its clock tree path, so the tree reaches that pin early by that much and
# the partition's registers line up with the top's.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts -out_file $reports/cts_tree.txt

# ----------------------------------------------------------------------------
# Budgets on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_timing_summary cts_before_repair
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

save_stage cts
report_stage cts
