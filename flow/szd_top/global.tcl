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

# Each read register is fixed in the first free site in front of the A_DOUT
# pin that it takes, beyond the keep-out. Left free, the placer drew them
# towards their readers, and the 0.6 ns that a 512x64 read leaves for the
# wire was lost.
proc row_at {x y} {
  set reach [database_units 2.0]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] - $reach && $x < [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

proc free_site {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (max($x - [$box xMin], 0) / $site) * $site}]
  while {1} {
    set clear 1
    for {set step 0} {$step < $width} {incr step $site} {
      if {[info exists ::taken([$row getName],[expr {$x + $step}])]} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
    incr x $site
  }
  for {set step 0} {$step < $width} {incr step $site} {
    set ::taken([$row getName],[expr {$x + $step}]) 1
  }
  return $x
}

set row_y0 [[[block] getCoreArea] yMin]
set row_step [database_units $row_height]
set read_registers 0
foreach sram [concat [insts_of_master $state_sram] [insts_of_master $weight_sram]] {
  set sram_box [$sram getBBox]
  set gap [database_units $keepout]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register "NULL"
    foreach sink [[$iterm getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$sink getInst] getMaster] getName]]} {
        set register [$sink getInst]
      }
    }
    if {$register eq "NULL"} {
      error "global: [$sram getName]/[[$iterm getMTerm] getName] drives no register"
    }
    set pin [$iterm getBBox]
    set width [[$register getMaster] getWidth]
    switch [$sram getOrient] {
      R90  { set x [expr {[$sram_box xMax] + $gap}]; set y [expr {([$pin yMin] + [$pin yMax]) / 2}] }
      R270 { set x [expr {[$sram_box xMin] - $gap - $width}]; set y [expr {([$pin yMin] + [$pin yMax]) / 2}] }
      MX   {
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        set y [expr {$row_y0 + int(ceil(double([$sram_box yMax] + $gap - $row_y0) / $row_step)) * $row_step}]
      }
    }
    set row [row_at $x $y]
    if {$row eq "NULL"} {
      error "global: no row in front of [$sram getName]/[[$iterm getMTerm] getName]"
    }
    $register setOrient [$row getOrient]
    $register setLocation [free_site $row $x $width] [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    incr read_registers
  }
}
puts "global: $read_registers SRAM read registers fixed at their pins"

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
