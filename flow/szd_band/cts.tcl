# ==============================================================================
# cts.tcl
# Band partition clock tree and timing repair
# ==============================================================================

source flow/szd_band/setup.tcl
source flow/szd_band/summary.tcl
load_stage placed
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts -out_file $reports/cts_tree.txt

# ------------------------------------------------------------------------------
# Budgets on the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

save_stage cts
report_stage cts
