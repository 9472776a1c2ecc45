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
# Combiner
# ----------------------------------------------------------------------------

# The combiner takes u_band3's east pins and drives the detection pins, so
# it is kept to the east strip, level with both.
set east_x0 [expr {[lindex $band_x end] + $band_width}]
set combiner_box [list $east_x0 [expr {$band_y0 + [lindex $combiner_span 0]}] \
                       [microns [$core xMax]] [expr {$band_y0 + [lindex $combiner_span 1]}]]
guide_region combiner [list $combiner_box] [insts_named {^u_combiner\.}]

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density
source flow/szd_top/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $place_density

save_stage global
