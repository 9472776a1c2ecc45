# ==============================================================================
# reports.tcl
# Band partition timing, area and density after placement
# ==============================================================================

source flow/szd_band/setup.tcl
load_stage placed held
estimate_parasitics -placement

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Setup is worst at the slow corner and hold at the fast one, so the slacks
# over both corners are those of the two corners.
set timing $reports/place_timing.txt
report_worst_slack -max -digits 3  > $timing
report_tns         -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing

# The 512x64 read path is the tightest by construction, so it is reported
# by name whatever the worst path is.
set weights [lindex [insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist] 0]
report_checks -path_delay max -corner slow -through [get_pins "[$weights getName]/A_DOUT*"] \
  -group_path_count 5 -digits 3 > $reports/place_pairw.txt

# ------------------------------------------------------------------------------
# Area and density
# ------------------------------------------------------------------------------

set core [[block] getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set sram_area 0.0
foreach inst [insts_of_master RM_*] {
  set box [$inst getBBox]
  set sram_area [expr {$sram_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}

set areas [list band $band_area column_a $column_a_area column_b $column_b_area]
set cell_area 0.0
set cell_count 0
set flop_area 0.0
set area_in [dict create band 0.0 column_a 0.0 column_b 0.0]
set area_of [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match sg13g2_sdfrbp* [$master getName]]} {
    set flop_area [expr {$flop_area + $area}]
  }
  set unit "repair and ties"
  regexp {^(g_lane|u_[a-z_]+)[^.]*\.} [plain_name $inst] -> unit
  dict set area_of $unit [expr {([dict exists $area_of $unit] ? [dict get $area_of $unit] : 0.0) + $area}]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach {name box} $areas {
    if {[inside $box $x $y]} {
      dict set area_in $name [expr {[dict get $area_in $name] + $area}]
    }
  }
}

set free_area [expr {[box_area $core_box] - $sram_area}]
set summary $reports/place_area.txt
set out [open $summary w]
puts $out [format "%-24s %12d" "placed cells" $cell_count]
puts $out [format "%-24s %12.4f mm2" "cell area" [expr {$cell_area / 1e6}]]
puts $out [format "%-24s %12.4f mm2" "cell area limit" 0.50]
puts $out [format "%-24s %12.4f mm2" "scan flop area" [expr {$flop_area / 1e6}]]
puts $out [format "%-24s %12.4f mm2" "core less SRAMs" [expr {$free_area / 1e6}]]
puts $out [format "%-24s %12.1f %%" "utilization" [expr {100.0 * $cell_area / $free_area}]]
foreach {name box} $areas {
  puts $out [format "%-24s %12.1f %%" "density $name" \
    [expr {100.0 * [dict get $area_in $name] / [box_area $box]}]]
}
puts $out ""
foreach {unit area} [lsort -stride 2 -index 1 -real -decreasing $area_of] {
  puts $out [format "%-24s %12.4f mm2" $unit [expr {$area / 1e6}]]
}
close $out
puts [read [open $summary]]
