# ============================================================================
# global.tcl
# Top guides, global placement and scan stitching
# ============================================================================

source flow/szd_top/setup.tcl
load_stage grid

set core [[block] getCoreArea]
set core_y0 [microns [$core yMin]]
set band_boxes [lmap inst [insts_of_master $band_master] {$inst getBBox}]
set band_x [lsort -real [lmap box $band_boxes {microns [$box xMin]}]]
set band_width [microns [[lindex $band_boxes 0] getDX]]
set band_y0 [microns [[lindex $band_boxes 0] yMin]]

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------

source flow/szd_top/read_registers.tcl

# ----------------------------------------------------------------------------
# South margin pipelines
# ----------------------------------------------------------------------------

# One stage of each margin pipeline sits in the south margin under every
# partition, which spaces the stages about a partition pitch apart. The
# clearing flag runs east, so its stage k lies under u_band<k>, and the
# returns run west, so their stage k lies under u_band<3-k>. The two guides
# under a partition lie side by side, since the detailed placer refuses
# members of overlapping guides.
foreach {pipe eastward side} {u_clear_pipe 1 -1 u_return_pipe 0 0} {
  set stage_count [llength [lsort -unique [lmap inst [insts_named "^$pipe\\.stage\\\[\\d+\\\]"] {
    regexp -inline {stage\[\d+\]} [plain_name $inst]
  }]]]
  for {set stage 0} {$stage < $stage_count} {incr stage} {
    set index [expr {$eastward ? $stage : [llength $band_x] - 1 - $stage}]
    set middle [expr {[lindex $band_x $index] + $band_width / 2}]
    set x0 [expr {$middle + $side * $margin_guide_width}]
    set box [list $x0 $core_y0 [expr {$x0 + $margin_guide_width}] $band_y0]
    guide_region ${pipe}_$stage [list $box] [insts_named "^$pipe\\.stage\\\[$stage\\\]"]
  }
}

# ----------------------------------------------------------------------------
# South margin blockages
# ----------------------------------------------------------------------------

# The margin under the partitions is the only way from the west strip to the
# channels and the east strip. Left open, the placer drew about 700
# configuration and chain transmitter cells into its west end, and global
# routing overflowed there by up to 17 tracks a gcell. Partial blockages
# between the pipeline guides keep it for wires, pipeline stages and the
# clock and repair buffers.
set margin_edges [list [expr {[lindex $band_x 0] - $channel}]]
foreach x [lsort -real $band_x] {
  set middle [expr {$x + $band_width / 2}]
  lappend margin_edges [expr {$middle - $margin_guide_width}] [expr {$middle + $margin_guide_width}]
}
lappend margin_edges [expr {[lindex $band_x end] + $band_width}]
foreach {x0 x1} $margin_edges {
  create_blockage -region [list $x0 $core_y0 $x1 $band_y0] -max_density $margin_density
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# The channels between partitions hold only the hop wires, their hold
# buffers and diodes, and the clock to each partition's clk pin, all within
# the span of the partition's side pins. Left open, the channels took about
# 2,000 spectral unit and repair cells up to 2 mm from their SRAMs. The span
# of side pins keeps a partial blockage and the rest of each channel is
# closed.
set band [[ord::get_db] findMaster $band_master]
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
set pins_y0 [expr {$band_y0 + [tcl::mathfunc::min {*}$side_pins] - $channel_pin_reach}]
set pins_y1 [expr {$band_y0 + [tcl::mathfunc::max {*}$side_pins] + $channel_pin_reach}]
set band_y1 [expr {$band_y0 + [microns [$band getHeight]]}]
foreach west [lrange $band_x 0 end-1] east [lrange $band_x 1 end] {
  set x0 [expr {$west + $band_width}]
  create_blockage -region [list $x0 $band_y0 $east $pins_y0]
  create_blockage -region [list $x0 $pins_y0 $east $pins_y1] -max_density $margin_density
  create_blockage -region [list $x0 $pins_y1 $east $band_y1]
}

# ----------------------------------------------------------------------------
# North margin
# ----------------------------------------------------------------------------

# The rows above the partition row hold no partition pin and serve no unit,
# but they lie next to the west strip. Left open, the timing-driven pass drew
# about 170 spectral unit and band-power cells up to 400 um over u_band0,
# and their wires back to the strip overflowed the north margin's few
# tracks. The rows from u_band0 to the east strip are closed.
set north_y0 [expr {$band_y0 + [microns [$band getHeight]]}]
set north_y1 [microns [$core yMax]]
if {$north_y1 > $north_y0} {
  create_blockage -region [list [lindex $band_x 0] $north_y0 \
    [expr {[lindex $band_x end] + $band_width}] $north_y1]
}

# ----------------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------------

# The combiner takes u_band3's east pins and drives the detection pins, so
# it is kept to the east strip, level with both.
set east_x0 [expr {[lindex $band_x end] + $band_width}]
set combiner_box [list $east_x0 [expr {$band_y0 + [lindex $combiner_span 0]}] \
                       [microns [$core xMax]] [expr {$band_y0 + [lindex $combiner_span 1]}]]
guide_region combiner [list $combiner_box] [insts_named {^u_combiner\.}]

# ----------------------------------------------------------------------------
# West strip units
# ----------------------------------------------------------------------------

# The spectral unit's phasor stage has few nets to the rest, so the first
# placement spread about 1,700 of its cells into the channels and the east
# strip. Every unit of the west strip is therefore guided into it.
set west_box [list [microns [$core xMin]] $core_y0 [lindex $band_x 0] [microns [$core yMax]]]
guide_region west_strip [list $west_box] \
  [insts_named {^u_(receiver|config|spectral|band_power|chain_tx)\.}]

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density
source flow/szd_top/scan_stitch.tcl

# Cells that later steps add belong to no guide, and a guide keeps every
# other cell out, so the buffers of the west strip would go to the east
# strip. The west strip's guide therefore ends with the first placement.
set west_region [[block] findRegion west_strip]
foreach group [$west_region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $west_region

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# In shift the scan paths have five periods, but with scan_en free they are
# timed at one, and the links from u_band3 back to the west strip drew their
# flops into the south margin. The pass therefore weighs the functional
# paths alone.
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -incremental -density $place_density

# ----------------------------------------------------------------------------
# Guides and partial blockages
# ----------------------------------------------------------------------------

# The legalizer treats every guide as a fence and fills no partial blockage
# beyond its density, so both end with global placement. Clock, repair and
# diode cells then go where their nets need them, the closed parts of the
# channels aside.
foreach region [[block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

save_stage global
