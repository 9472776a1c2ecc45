# ============================================================================
# reports.tcl
# Top timing, area and strip density after placement
# ============================================================================

source flow/szd_top/setup.tcl
load_stage placed
estimate_parasitics -placement

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

proc micron_box {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The partitions are timed by their views, so these slacks cover the top's
# own paths and its paths to and from the partition pins.
set timing $reports/place_timing.txt
report_worst_slack -max -digits 3  > $timing
report_tns         -max -digits 3 >> $timing
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing

# The 512x64 reads are the tightest paths by construction, so they are
# reported by name whatever the worst path is.
set sram_paths $reports/place_state_reads.txt
close [open $sram_paths w]
foreach inst [insts_of_master $state_sram] {
  report_checks -path_delay max -corner slow -through [get_pins "[$inst getName]/A_DOUT*"] \
    -group_path_count 3 -digits 3 >> $sram_paths
}

# Every hop of the chain and score buses meets one budget, whether the top
# drives it, a neighbour across a channel or the partition row's end.
set hops $reports/place_hops.txt
close [open $hops w]
set row [lsort [lmap inst [insts_of_master $band_master] {$inst getName}]]
foreach west [concat {{}} $row] east [concat $row {{}}] {
  if {$east ne ""} {
    set ends [get_pins "$east/chain_in_* $east/score_in*"]
    report_checks -path_delay max -corner slow -to $ends -format end -group_path_count 3 -digits 3 >> $hops
  } else {
    set ends [get_pins "$west/chain_out_* $west/score_out*"]
    report_checks -path_delay max -corner slow -through $ends -format end -group_path_count 3 -digits 3 >> $hops
  }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# ----------------------------------------------------------------------------
# Area and density
# ----------------------------------------------------------------------------

set die_box  [micron_box [[block] getDieArea]]
set core_box [micron_box [[block] getCoreArea]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set band_boxes [lmap inst [insts_of_master $band_master] {micron_box [$inst getBBox]}]
set band_x0 [tcl::mathfunc::min {*}[lmap box $band_boxes {lindex $box 0}]]
set band_x1 [tcl::mathfunc::max {*}[lmap box $band_boxes {lindex $box 2}]]
set band_y0 [tcl::mathfunc::min {*}[lmap box $band_boxes {lindex $box 1}]]

set areas [list \
  west_strip   [list $core_x0 $core_y0 $band_x0 $core_y1] \
  east_strip   [list $band_x1 $core_y0 $core_x1 $core_y1] \
  south_margin [list $band_x0 $core_y0 $band_x1 $band_y0]]

# Free area counts the rows only, which leave out SRAMs and partitions.
set row_boxes [lmap row [[block] getRows] {micron_box [$row getBBox]}]
foreach {name box} $areas {
  set free 0.0
  foreach row $row_boxes {
    set free [expr {$free + [overlap $row $box]}]
  }
  dict set free_in $name $free
}

set cell_area 0.0
set cell_count 0
set flop_count 0
set area_in [dict create]
foreach {name box} $areas {
  dict set area_in $name 0.0
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match sg13g2_sdfrbp* [$master getName]]} {
    incr flop_count
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach {name region} $areas {
    if {[inside $region $x $y]} {
      dict set area_in $name [expr {[dict get $area_in $name] + $area}]
    }
  }
}

set free_total 0.0
foreach row $row_boxes {
  set free_total [expr {$free_total + [box_area $row]}]
}

set summary $reports/place_area.txt
set out [open $summary w]
puts $out [format "%-24s %12.4f mm2" "die area" [expr {[box_area $die_box] / 1e6}]]
puts $out [format "%-24s %12.4f mm2" "die area limit" 7.0]
puts $out [format "%-24s %12d" "top cells" $cell_count]
puts $out [format "%-24s %12d" "top scan flops" $flop_count]
puts $out [format "%-24s %12.4f mm2" "top cell area" [expr {$cell_area / 1e6}]]
puts $out [format "%-24s %12.4f mm2" "rows" [expr {$free_total / 1e6}]]
puts $out [format "%-24s %12.1f %%" "utilization" [expr {100.0 * $cell_area / $free_total}]]
foreach {name box} $areas {
  set free [dict get $free_in $name]
  puts $out [format "%-24s %12.1f %%  of %.4f mm2" "density $name" \
    [expr {$free > 0 ? 100.0 * [dict get $area_in $name] / $free : 0.0}] [expr {$free / 1e6}]]
}
puts $out [format "%-24s %12.3f ns" "worst setup slack" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $out [format "%-24s %12.3f ns" "total negative slack" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $out
puts [read [open $summary]]
