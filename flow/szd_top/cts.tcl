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
# Partition clock entry
# ----------------------------------------------------------------------------

# The tree clocked the partitions' port registers about 0.25 ns before the
# top's, which took the skew of the hop into u_band0 past 0.3 ns. A buffer
# in front of each clk pin delays the four partitions alike, so the hops
# between them keep their skew.
set entry_master [[ord::get_db] findMaster $partition_clock_buffer]
foreach inst [insts_of_master $band_master] {
  set name [plain_name $inst]
  set pin [$inst findITerm clk]
  set tree_net [$pin getNet]
  set box [$pin getBBox]
  set buffer [odb::dbInst_create [block] $entry_master ${name}_clk_buffer]
  # The buffer stands outside the edge that carries the pin: west in R0,
  # east in R180.
  if {[$inst getOrient] eq "R180"} {
    set x [expr {[$box xMax] + [database_units 2.0]}]
  } else {
    set x [expr {[$box xMin] - [$entry_master getWidth] - [database_units 2.0]}]
  }
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  set entry_net [odb::dbNet_create [block] ${name}_clk_entry]
  $entry_net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm X] connect $entry_net
  $pin connect $entry_net
}
# A derivative top can change the built tree before its budgets are read.
foreach script $cts_tree_scripts {
  source $script
}

global_connect
detailed_placement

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
