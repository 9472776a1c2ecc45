# ==============================================================================
# flat_timing.tcl
# Timing of the top with its partitions flat
# ==============================================================================

source flow/common/kit.tcl

set mode       $::env(FLAT_MODE)
set out        $::env(FLAT_OUT)
set top        $::env(FLAT_TOP)
set partition  $::env(FLAT_PARTITION)
set clocks     $::env(FLAT_CLOCKS)
set parasitics $::env(FLAT_PARASITICS)
set corners    {slow fast}
file mkdir $out
file delete $out/hops.txt

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "flat_timing: FAIL $text"
}

proc format_ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# ------------------------------------------------------------------------------
# Netlists and views
# ------------------------------------------------------------------------------

foreach lef [lef_files] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}

# The hierarchy is kept so that each partition's parasitics can be read at
# its instance.
link_design -hier $top

# Linking gives every instance but the first a copy of the module, named
# after the instance (szd_band_u_band1).
set instances {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set module [get_property $cell ref_name]
  if {$module eq $partition || $module eq "${partition}_[get_full_name $cell]"} {
    lappend instances [get_full_name $cell]
  }
}
set instances [lsort $instances]
if {[llength $instances] == 0} {
  fail "no instance of $partition in $top"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

foreach corner $corners {
  read_spef -corner $corner [dict get $::env(FLAT_TOP_SPEF) $corner]
  foreach instance $instances {
    read_spef -corner $corner -path $instance [dict get $::env(FLAT_PARTITION_SPEF) $corner]
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The top's SDC constrains its own ports only. Inside the partitions every
# path is timed from the top's clock, and their port budgets do not apply.
# With the trees built, the port budgets count from the mean arrival at the
# registers of both levels, which the parasitics read above decide.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# A driver without parasitics is a fault only where it is timed. Nets that
# tie cells or case analysis hold constant have no arrival.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set untimed 0
set unconnected 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "annotation report line not read: $name"
    continue
  }

  # Spare flops leave their inverted output on no net, and a pin without a
  # net has no wire to annotate.
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    incr unconnected
    continue
  }
  set arrival [get_property $pin arrival_max]
  if {$arrival ne "" && $arrival > -1e9 && $arrival < 1e9} {
    lappend missing $name
  } else {
    incr untimed
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] timed drivers have no parasitics, such as [lindex $missing 0]"
}

# ------------------------------------------------------------------------------
# Worst slack and total negative slack
# ------------------------------------------------------------------------------

proc worst_slack {delay corner args} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc total_negative_slack {delay corner} {
  set total 0.0
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $end slack]}]
  }
  return $total
}

set summary {}
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set worst [worst_slack $delay $corner]
    set total [total_negative_slack $delay $corner]
    dict set summary $corner $check [list $worst $total]
    if {$worst eq ""} {
      fail "$corner $check: no constrained path"
    } elseif {$worst < 0} {
      fail "$corner $check: worst slack [format_ns $worst] ns"
    }
  }
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 3 \
    -fields {slew capacitance} > $out/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 \
    -fields {slew capacitance} > $out/hold_$corner.txt
}

# ------------------------------------------------------------------------------
# Partition hops
# ------------------------------------------------------------------------------

# A hop is every path through the east pins of one side, which reach only the
# west pins of the next, or through the west pins of the first partition.
# The hops include the top's chain transmitter and combiner. Both pins of a
# hop often lie on one net, where a second -through would find nothing.
set east_pins {chain_out_* score_out*}
set west_pins {chain_in_* score_in*}
if {$mode eq "shift"} {
  lappend east_pins scan_out*
  lappend west_pins scan_in*
}

proc pins_of {instance patterns} {
  return [get_pins [lmap pattern $patterns {string cat $instance / $pattern}]]
}

set hops {}
if {[llength $instances] > 0} {
  lappend hops [list $top [lindex $instances 0] [list -through [pins_of [lindex $instances 0] $west_pins]]]
  for {set index 0} {$index < [llength $instances] - 1} {incr index} {
    set from [lindex $instances $index]
    set to   [lindex $instances $index+1]
    lappend hops [list $from $to [list -through [pins_of $from $east_pins]]]
  }
  lappend hops [list [lindex $instances end] $top [list -through [pins_of [lindex $instances end] $east_pins]]]
}

source scripts/hop_timing.tcl

set hop_slack {}
set hop_registers {}
set hop_paths {}
foreach hop $hops {
  lassign $hop from to through
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set worst [worst_slack $delay $corner {*}$through]
      lappend hop_paths [hop_path_line $from $to $corner $check $through $top]
      dict set hop_slack "$from $to" $corner $check $worst
      if {$worst eq ""} {
        fail "hop $from to $to: no $check path at $corner"
      } elseif {$worst < 0} {
        fail "hop $from to $to: $corner $check slack [format_ns $worst] ns"
      }
    }
  }
  report_checks -path_delay min_max -group_path_count 4 -digits 3 {*}$through \
    >> $out/hops.txt

  set launch {}
  set capture {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 4 {*}$through] {
    # Ports at either end, such as scan_out in shift, have no register.
    set start [get_property $end startpoint]
    if {![get_property $start is_port]} {
      foreach pin [get_pins -quiet -of_objects [get_property $start instance] \
                     -filter "is_register_clock == 1"] {
        dict set launch [get_full_name $pin] 1
      }
    }
    set clock_pin [get_property $end endpoint_clock_pin]
    if {$clock_pin ne ""} {
      dict set capture [get_full_name $clock_pin] 1
    }
  }
  dict set hop_registers "$from $to" [list [dict keys $launch] [dict keys $capture]]
}

set file [open $out/hop_paths.txt w]
puts $file [join $hop_paths \n]
close $file

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# One line for each flip-flop's clock pin, each partition's clock entry (the
# leaf pins on its clk net) and each hop's launch and capture registers, with
# the slow corner's late and the fast corner's early arrival in ns. The pin
# properties take the latest and the earliest arrival over both corners,
# which are these two.
proc arrival_line {kind where pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return "$kind $where [get_full_name $pin] [format_ns $late] [format_ns $early]"
}

if {$mode eq "func"} {
  set lines [list "clocks $clocks" "parasitics $parasitics"]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set name [get_full_name $pin]
    set where $top
    foreach instance $instances {
      if {[string match $instance/* $name]} {
        set where $instance
      }
    }
    lappend lines [arrival_line flop $where $pin]
  }
  foreach instance $instances {
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        lappend lines [arrival_line entry $instance $pin]
      }
    }
  }
  dict for {hop registers} $hop_registers {
    lassign $registers launch capture
    foreach name $launch {
      lappend lines [arrival_line launch [join $hop >] [get_pins $name]]
    }
    foreach name $capture {
      lappend lines [arrival_line capture [join $hop >] [get_pins $name]]
    }
  }
  set file [open $out/clock_arrivals.txt w]
  puts $file [join $lines \n]
  close $file
}

# ------------------------------------------------------------------------------
# Partition pin arrivals
# ------------------------------------------------------------------------------

# One line for each partition pin of a hop and each reset pin, with the
# latest and the earliest data arrival in ns. An input is timed at its loads
# inside the partition and an output at its driver there, so that the wire
# between two instances lies outside both. Pins that case analysis or a tie
# holds constant have no arrival.
set lines {}
foreach instance $instances {
  foreach {side direction patterns} [list west input $west_pins east output $east_pins side input rst_n] {
    foreach pin [pins_of $instance $patterns] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects [get_nets $instance/$port]] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction
            && [string match $instance/* [get_full_name $leaf]]} {
          lappend leaves $leaf
        }
      }
      if {[llength $leaves] == 0} {
        fail "$instance/$port: no [expr {$direction eq "input" ? "load" : "driver"}] inside the partition"
        continue
      }
      set late  [data_arrival $leaves arrival_max]
      set early [data_arrival $leaves arrival_min]
      lappend lines "port $instance $side $port [format_ns $late] [format_ns $early]"
    }
  }
}
set file [open $out/ports.txt w]
puts $file [join $lines \n]
close $file

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set text {}
lappend text "Flat timing of $top, $mode mode"
lappend text "Stages: $::env(FLAT_STAGES)"
lappend text "Parasitics: $parasitics"
lappend text "Clocks: $clocks"
lappend text "Partitions: $instances"
lappend text "Drivers without parasitics: [llength $missing] timed, $untimed untimed, $unconnected on no net"
lappend text ""
lappend text [format "%-24s %12s %12s" "Check (ns)" slow fast]
foreach {check label} {setup "setup" hold "hold"} {
  set row_worst [format "%-24s" "$label WNS"]
  set row_total [format "%-24s" "$label TNS"]
  foreach corner $corners {
    lassign [dict get $summary $corner $check] worst total
    append row_worst [format " %12s" [format_ns $worst]]
    append row_total [format " %12s" [format_ns $total]]
  }
  lappend text $row_worst $row_total
}
lappend text ""
lappend text [format "%-24s %12s %12s %12s %12s" "Hop (ns)" "setup slow" "setup fast" "hold slow" "hold fast"]
dict for {hop slacks} $hop_slack {
  set row [format "%-24s" [join $hop " > "]]
  foreach {check corner} {setup slow setup fast hold slow hold fast} {
    append row [format " %12s" [format_ns [dict get $slacks $corner $check]]]
  }
  lappend text $row
}
lappend text ""
foreach failure $failures {
  lappend text "FAIL $failure"
}
lappend text [expr {[llength $failures] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]

set file [open $out/summary.txt w]
puts $file [join $text \n]
close $file
puts [join $text \n]
