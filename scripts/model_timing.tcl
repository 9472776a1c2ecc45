# ==============================================================================
# model_timing.tcl
# Partition hops timed through the partition's Liberty
# ==============================================================================

source flow/common/kit.tcl

set mode      $::env(MODEL_MODE)
set out       $::env(MODEL_OUT)
set top       $::env(MODEL_TOP)
set partition $::env(MODEL_PARTITION)
set corners   {slow fast}
file mkdir $out
file delete $out/hops.txt

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "model_timing: FAIL $text"
}

proc format_ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# ------------------------------------------------------------------------------
# Netlist and views
# ------------------------------------------------------------------------------

foreach lef [lef_files] {
  read_lef $lef
}
read_lef $::env(MODEL_LEF)
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner [dict get $::env(MODEL_LIBERTY) $corner]
}
read_verilog $::env(MODEL_NETLIST)
link_design $top

set instances [lsort [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] ne $partition} continue
  get_full_name $cell
}]]
if {[llength $instances] == 0} {
  fail "no instance of $partition in $top"
}

# Top parasitics by corner
foreach corner $corners {
  if {![dict exists $::env(MODEL_SPEF) $corner]} {
    fail "no parasitics of the top at $corner"
    continue
  }
  read_spef -corner $corner [dict get $::env(MODEL_SPEF) $corner]
}

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Hops
# ------------------------------------------------------------------------------

# The hops are those of flat timing, through the same partition pins, which
# are the model's pins here.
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
  lappend hops [list $top [lindex $instances 0] [list -to [pins_of [lindex $instances 0] $west_pins]]]
  for {set index 0} {$index < [llength $instances] - 1} {incr index} {
    set from [lindex $instances $index]
    set to   [lindex $instances $index+1]
    lappend hops [list $from $to [list -through [pins_of $from $east_pins]]]
  }
  lappend hops [list [lindex $instances end] $top [list -through [pins_of [lindex $instances end] $east_pins]]]
}

source scripts/hop_timing.tcl

set lines {}
foreach hop $hops {
  lassign $hop from to through
  foreach corner $corners {
    foreach check {setup hold} {
      set line [hop_path_line $from $to $corner $check $through $top]
      if {$line eq ""} {
        fail "hop $from to $to: no $check path at $corner"
        continue
      }
      if {[lindex $line 5] < 0} {
        fail "hop $from to $to: $corner $check slack [lindex $line 5] ns"
      }
      lappend lines $line
    }
  }
  report_checks -path_delay min_max -group_path_count 1 -digits 3 -fields {slew capacitance} \
    {*}$through >> $out/hops.txt
}

# ------------------------------------------------------------------------------
# Partition pin arrivals
# ------------------------------------------------------------------------------

# The same lines as flat timing writes, at the model's own pins.
set ports {}
foreach instance $instances {
  foreach {side patterns} [list west $west_pins east $east_pins side rst_n] {
    foreach pin [pins_of $instance $patterns] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      lappend ports "port $instance $side $port [format_ns [data_arrival $pin arrival_max]] [format_ns [data_arrival $pin arrival_min]]"
    }
  }
}
set file [open $out/ports.txt w]
puts $file [join $ports \n]
close $file

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set file [open $out/hop_paths.txt w]
puts $file [join $lines \n]
foreach failure $failures {
  puts $file "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "MODEL TIMING FAIL" : "MODEL TIMING PASS"}]
puts $file $verdict
close $file
puts [join $lines \n]
puts $verdict
exit [expr {[llength $failures] > 0}]
