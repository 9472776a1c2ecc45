# ==============================================================================
# global.tcl
# Band partition guides, global placement and scan stitching
# ==============================================================================

source flow/szd_band/setup.tcl
load_stage grid
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Lane and row register guides
# ------------------------------------------------------------------------------

set lanes [lsort -integer -unique [lmap inst [insts_named {^g_lane\[\d+\]\.}] {
  regexp -inline {\d+} [plain_name $inst]
}]]
set west_lane_limit [expr {[llength $lanes] / 2}]

set west_members {}
set east_members {}
foreach inst [insts_named {^g_lane\[\d+\]\.}] {
  regexp {^g_lane\[(\d+)\]} [plain_name $inst] -> lane
  if {$lane < $west_lane_limit} {
    lappend west_members $inst
  } else {
    lappend east_members $inst
  }
}
foreach inst [insts_named {^u_row_register\.stored\[\d+\]}] {
  regexp {stored\[(\d+)\]} [plain_name $inst] -> slot
  if {$slot < 16} {
    lappend west_members $inst
  } else {
    lappend east_members $inst
  }
}

guide_region column_a [list $column_a_guide] $west_members
guide_region column_b [list $column_b_guide] $east_members

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

global_placement -skip_io -density $place_density
source flow/common/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# The legalizer treats every region as a fence and would push the history
# port registers and all repair buffers out of the columns, so the guides
# end with global placement.
foreach region [[block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

save_stage global
