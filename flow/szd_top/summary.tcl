# ============================================================================
# summary.tcl
# Top stage reports of timing, clock tree and area
# ============================================================================

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The partition's view gives the delay of its own tree, from its clk pin to
# its registers, as the shortest and longest clock tree path of that pin, in
# tables over the pin's slew.
proc view_tree_delay {corner slew} {
  set file [open [dict get $::band_lib $corner]]
  set text [read $file]
  close $file
  set found [dict create min 0.0 max 0.0]
  set pin [string first {pin("clk")} $text]
  if {$pin < 0} {
    return $found
  }
  foreach side {min max} {
    set pattern [string cat "timing_type : ${side}_clock_tree_path;" {\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp -start $pin $pattern $text -> template values]} continue
    set values [split $values ,]
    set value [lindex $values 0]
    set index {}
    regexp [string cat {lu_table_template\(} $template {\) \{[^\}]*index_1\("([^"]+)"\)}] $text -> index
    set index [split $index ,]
    for {set step 1} {$step < [llength $index]} {incr step} {
      set x0 [lindex $index [expr {$step - 1}]]
      set x1 [lindex $index $step]
      set value [lindex $values $step]
      if {$slew <= $x1} {
        set y0 [lindex $values [expr {$step - 1}]]
        set value [expr {$y0 + ($value - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    dict set found $side $value
  }
  return $found
}

# Each clock pin's arrival is taken midway between its early and late
# arrival, as the port budgets take it. The tree's own delay is that arrival
# less the arrival at the clk port.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc spread_row {out corner kind values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $out [format "%-8s %-18s %6d %10.3f %10.3f %10.3f" $corner $kind [llength $values] \
    $low $high [expr {$high - $low}]]
}

# Partition registers are counted from the partition pin's arrival and the
# view's tree delays, so the rows of all registers hold the full insertion
# delay from the clk port and the skew across both levels.
proc report_clock_summary {stage} {
  set file $::reports/${stage}_clock.txt
  set out [open $file w]
  puts $out [format "%-8s %-18s %6s %10s %10s %10s" corner sinks count min max spread]
  foreach corner {slow fast} {
    set root [clock_arrival [get_ports clk] $corner]
    set band_clk [lindex [get_pins -of_objects [get_cells -filter "ref_name == $::band_master"] -filter "name == clk"] 0]
    set tree [view_tree_delay $corner [get_property $band_clk slew_max_rise]]
    set delays [dict create flops {} srams {} partition_pins {} partition_flops {}]
    foreach pin [all_registers -clock_pins] {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} continue
      set master [get_property [$pin instance] ref_name]
      set delay [expr {$arrival - $root}]
      if {$master eq $::band_master} {
        dict lappend delays partition_pins $delay
        dict lappend delays partition_flops \
          [expr {$delay + [dict get $tree min]}] [expr {$delay + [dict get $tree max]}]
      } elseif {[string match RM_* $master]} {
        dict lappend delays srams $delay
      } else {
        dict lappend delays flops $delay
      }
    }
    dict for {kind values} $delays {
      if {[llength $values]} {
        spread_row $out $corner $kind $values
      }
    }
    spread_row $out $corner "all flops" [concat [dict get $delays flops] [dict get $delays partition_flops]]
    puts $out [format "%-8s %-18s %6s %10.3f %10.3f" $corner "view tree delay" "" \
      [dict get $tree min] [dict get $tree max]]
  }
  close $out
  report_clock_latency -clock clk -digits 3 >> $file
  puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

proc report_area_summary {stage} {
  set cell_area 0.0
  set cell_count 0
  set counts [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
    set kind other
    foreach {prefix name} {clkbuf_ clock clkload clock hold hold rebuffer repair split repair \
                           ANTENNA antenna input port output port} {
      if {[string match ${prefix}* [$inst getName]]} {
        set kind $name
        break
      }
    }
    dict incr counts $kind
  }
  set rows 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  set die [[block] getDieArea]
  set summary $::reports/${stage}_area.txt
  set out [open $summary w]
  puts $out [format "%-24s %12.4f mm2" "die area" [expr {[microns [$die getDX]] * [microns [$die getDY]] / 1e6}]]
  puts $out [format "%-24s %12d" "top cells" $cell_count]
  puts $out [format "%-24s %12.4f mm2" "top cell area" [expr {$cell_area / 1e6}]]
  puts $out [format "%-24s %12.1f %%" "utilization of rows" [expr {100.0 * $cell_area / $rows}]]
  dict for {kind count} $counts {
    puts $out [format "%-24s %12d" "cells: $kind" $count]
  }
  close $out
  puts [exec cat $summary]
}

# ----------------------------------------------------------------------------
# All of a stage
# ----------------------------------------------------------------------------

proc report_stage {stage} {
  report_timing_summary $stage
  report_clock_summary $stage
  report_area_summary $stage
}
