# ==============================================================================
# path_classes.tcl
# Worst slack of each path class on a final database
# ==============================================================================

source flow/$::env(FLOW_LEVEL)/setup.tcl

set mode $::env(PATHS_MODE)
set spef $::env(PATHS_SPEF)
set out  $::env(PATHS_OUT)

# Both modes are timed as sign-off times them, with scan_en held.
load_clocked_stage final held
foreach {corner file} $spef {
  read_spef -corner $corner $file
}

# ------------------------------------------------------------------------------
# Pins of each class
# ------------------------------------------------------------------------------

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

set macros     [get_cells -quiet -filter "ref_name =~ RM_*" *]
set partitions [get_cells -quiet -filter "ref_name == szd_band" *]
set hop_ports  [get_ports -quiet {chain_in_* score_in* chain_out_* score_out*}]
set hop_names  [names $hop_ports]

set partition_names [names $partitions]
proc partition_pins {patterns} {
  set found {}
  foreach partition $::partition_names {
    foreach pattern $patterns {
      lappend found {*}[get_pins -quiet $partition/$pattern]
    }
  }
  return $found
}

proc other_ports {ports} {
  return [lmap port $ports {
    if {[get_full_name $port] in $::hop_names} continue
    set port
  }]
}
set io_inputs  [other_ports [all_inputs -no_clocks]]
set io_outputs [other_ports [all_outputs]]

set classes {}
if {$mode eq "func"} {
  if {[llength $macros] > 0} {
    lappend classes "SRAM read"  [list -through [get_pins -quiet */A_DOUT*]]
    lappend classes "SRAM write" [list -to [get_pins -quiet -of_objects $macros \
                                              -filter "direction == input"]]
  }
  set crossbar [get_pins -quiet -filter "direction == output" u_crossbar.*/*]
  if {[llength $crossbar] > 0} {
    lappend classes "crossbar" [list -through $crossbar]
  }
  for {set lane 0} {[llength [get_pins -quiet "g_lane\[$lane\].u_lane.accumulator_*/D"]] > 0} {incr lane} {
    lappend classes "lane accumulator g_lane\[$lane\].u_lane" \
      [list -to [get_pins "g_lane\[$lane\].u_lane.accumulator_*/D g_lane\[$lane\].u_lane.result_*/D"]]
  }
  if {[llength $hop_ports] > 0} {
    lappend classes "hop, west inputs"  [list -from [get_ports {chain_in_* score_in*}]]
    lappend classes "hop, east outputs" [list -to [get_ports {chain_out_* score_out*}]]
  }
  if {[llength $partitions] > 0} {
    lappend classes "hop, into partitions"   [list -through [partition_pins {chain_in_* score_in*}]]
    lappend classes "hop, out of partitions" [list -through [partition_pins {chain_out_* score_out*}]]
  }
  lappend classes "I/O, inputs"  [list -from $io_inputs]
  lappend classes "I/O, outputs" [list -to $io_outputs]
} else {
  lappend classes "scan data pins" [list -to [get_pins -quiet */SCD]]
  if {[llength $partitions] > 0} {
    lappend classes "scan, partition pins" [list -through [partition_pins {scan_in* scan_out*}]]
  }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

proc worst {delay scene options} {
  set ends {}
  if {[llength $options] == 0 || [llength [lindex $options 1]] > 0} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene {*}$options]
  }
  if {[llength $ends] == 0} {
    return [list - - -]
  }
  set end [lindex $ends 0]
  return [list [format %.3f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
}

set lines {}
foreach {class options} [list "all paths" {} {*}$classes] {
  foreach {check delay scene} {setup max slow hold min fast} {
    lappend lines [join [list $mode $class $check {*}[worst $delay $scene $options]] \t]
  }
}
lappend lines "PATH CLASSES $mode DONE"

file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
