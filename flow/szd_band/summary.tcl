# ==============================================================================
# summary.tcl
# Stage reports of timing, clock tree and area
# ==============================================================================

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

proc report_timing_summary {stage} {
  set file $::reports/${stage}_timing.txt
  set out [open $file w]
  puts $out [format "%-8s %10s %10s %10s %10s" corner WNS TNS hold "hold TNS"]
  foreach corner {slow fast} {
    puts $out [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $out
  report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $file
  report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $file
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec head -3 $file]
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Each clock pin's arrival is taken midway between its early and late
# arrival, as the port budgets take it. The tree's own delay is that arrival
# less the arrival at the clk port, which holds the source latency.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc report_clock_summary {stage} {
  set file $::reports/${stage}_clock.txt
  set out [open $file w]
  puts $out [format "%-8s %-8s %6s %10s %10s %10s" corner sinks count min max spread]
  foreach corner {slow fast} {
    set root [clock_arrival [get_ports clk] $corner]
    set delays [dict create flops {} macros {}]
    foreach pin [all_registers -clock_pins] {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} continue
      set kind [expr {[string match RM_* [get_property [$pin instance] ref_name]] ? "macros" : "flops"}]
      dict lappend delays $kind [expr {$arrival - $root}]
    }
    set all {}
    foreach kind {flops macros} {
      set values [dict get $delays $kind]
      lappend all {*}$values
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-8s %-8s %6d %10.3f %10.3f %10.3f" $corner $kind [llength $values] \
        $low $high [expr {$high - $low}]]
    }
    set low  [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $out [format "%-8s %-8s %6d %10.3f %10.3f %10.3f" $corner all [llength $all] \
      $low $high [expr {$high - $low}]]
  }
  close $out
  report_clock_latency -clock clk -digits 3 >> $file
  report_clock_skew -clock clk -digits 3 >> $file
  puts [exec cat $file]
}

# ------------------------------------------------------------------------------
# Area and density
# ------------------------------------------------------------------------------

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Utilization is the cell area, clock tree and repair cells included and
# fill left out, over the core less the SRAMs.
proc report_area_summary {stage} {
  set core [[block] getCoreArea]
  set core_box [list [microns [$core xMin]] [microns [$core yMin]] \
    [microns [$core xMax]] [microns [$core yMax]]]
  set sram_area 0.0
  foreach inst [insts_of_master RM_*] {
    set box [$inst getBBox]
    set sram_area [expr {$sram_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }

  set areas [list band $::band_area column_a $::column_a_area column_b $::column_b_area]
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
    if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
      set unit "clock tree"
    }
    if {![dict exists $area_of $unit]} {
      dict set area_of $unit 0.0
    }
    dict set area_of $unit [expr {[dict get $area_of $unit] + $area}]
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
  set summary $::reports/${stage}_area.txt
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
  puts [exec cat $summary]
}

# ------------------------------------------------------------------------------
# All of a stage
# ------------------------------------------------------------------------------

proc report_stage {stage} {
  report_timing_summary $stage
  report_clock_summary $stage
  report_area_summary $stage
}
