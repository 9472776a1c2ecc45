# ============================================================================
# global.tcl
# 2x2 derivative guides, spare cells, global placement and scan stitching
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top/floorplan_procs.tcl
load_stage grid

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set band [[ord::get_db] findMaster $band_master]
set band_width  [microns [$band getWidth]]
set band_height [microns [$band getHeight]]
set band_boxes [lmap inst [by_name [insts_of_master $band_master]] {$inst getBBox}]
lassign [lmap box $band_boxes {microns [$box xMin]}] band0_x band1_x band2_x band3_x
lassign [lmap box $band_boxes {microns [$box yMin]}] band0_y band1_y band2_y band3_y

# ----------------------------------------------------------------------------
# SRAM read registers and spare cells
# ----------------------------------------------------------------------------

source flow/szd_top/read_registers.tcl
source flow/szd_top_2x2/spares.tcl

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# The column channel holds only the hops between u_band0 and u_band1 and
# between u_band2 and u_band3, their buffers and diodes, and the clock
# entries of u_band1 and u_band3, all within the span of the side pins.
# That span keeps a partial blockage and the rest of the channel is closed.
# The row channel takes the scan hops and the partitions' band numbers, and
# keeps a partial blockage over its whole length.
set side_pins {}
foreach mterm [$band getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape xMin] == 0 || [$shape xMax] == [$band getWidth]} {
        lappend side_pins [microns [$shape yMin]] [microns [$shape yMax]]
      }
    }
  }
}
set pin_low  [expr {[tcl::mathfunc::min {*}$side_pins] - $channel_pin_reach}]
set pin_high [expr {[tcl::mathfunc::max {*}$side_pins] + $channel_pin_reach}]

set channel_x0 [expr {$band0_x + $band_width}]
set channel_x1 $band1_x
set north_spans [list [expr {$band1_y + $pin_low}] [expr {$band1_y + $pin_high}]]
set south_spans [list [expr {$band2_y + $band_height - $pin_high}] [expr {$band2_y + $band_height - $pin_low}]]
set south_top [expr {$band2_y + $band_height}]
foreach {y0 y1} [list $band2_y [lindex $south_spans 0] [lindex $south_spans 1] $south_top \
                   $band1_y [lindex $north_spans 0] [lindex $north_spans 1] [expr {$band1_y + $band_height}]] {
  create_blockage -region [list $channel_x0 $y0 $channel_x1 $y1]
}
foreach {y0 y1} [concat $south_spans $north_spans] {
  create_blockage -region [list $channel_x0 $y0 $channel_x1 $y1] -max_density $margin_density
}
create_blockage -region [list $band0_x $south_top [expr {$band1_x + $band_width}] $band1_y] \
  -max_density $margin_density

# ----------------------------------------------------------------------------
# West strip units
# ----------------------------------------------------------------------------

# Every top unit lies in the west strip. Left free, the first placement
# would spread cells of loosely joined units over the channels and the east
# strip.
set west_box [list $core_x0 $core_y0 [expr {$band0_x - $channel}] $core_y1]
guide_region west_strip [list $west_box] \
  [insts_named {^u_(receiver|config|spectral|band_power|chain_tx|combiner|reset|clear_pipe|return_pipe)\.}]

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density
source flow/szd_top/scan_stitch.tcl

# Cells that later steps add belong to no guide, and a guide keeps every
# other cell out, so the guide ends with the first placement.
foreach region [[block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# The pass weighs the functional paths alone, as the row top's does.
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -incremental -density $place_density

# The legalizer fills no partial blockage beyond its density, so these end
# with global placement.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

save_stage global
