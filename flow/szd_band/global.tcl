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

set band_lanes [list [lindex $lanes 0] [lindex $lanes $west_lane_limit]]
set members [dict create column_a {} column_b {} band_a {} band_b {}]
foreach inst [insts_named {^g_lane\[\d+\]\.}] {
  regexp {^g_lane\[(\d+)\]} [plain_name $inst] -> lane
  set side [expr {$lane < $west_lane_limit ? "a" : "b"}]
  set place [expr {$lane in $band_lanes ? "band" : "column"}]
  dict lappend members ${place}_$side $inst
}
foreach inst [insts_named {^u_row_register\.stored\[\d+\]}] {
  regexp {stored\[(\d+)\]} [plain_name $inst] -> slot
  dict lappend members [expr {$slot < 16 ? "band_a" : "band_b"}] $inst
}

dict for {name cells} $members {
  guide_region $name [list [set ${name}_guide]] $cells
}

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

# Synthesis ties every flop's unused asynchronous reset to one cell, and
# every SRAM's BIST inputs to another. Left whole, the first net becomes a
# buffer tree of some 700 cells over the die, so each load gets a tie of its
# own, which repair merges with its neighbours.
repair_tie_fanout [join $tie_high /]
repair_tie_fanout [join $tie_low /]

global_placement -skip_io -density $place_density
source flow/common/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------

# Timing-driven placement buffers scan_en from the south pins and leaves most
# of its buffers in the band, so that some 300 of its nets cross into the
# register columns. Repair builds its tree from the placed loads instead.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

source flow/szd_band/read_registers.tcl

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
