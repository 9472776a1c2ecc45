# ==============================================================================
# scan_enable_arrival.tcl
# Latest scan_en arrival against the scan protocol
# ==============================================================================

source flow/$::env(FLOW_LEVEL)/setup.tcl

set cycles $::env(SCAN_ENABLE_CYCLES)
set spef   $::env(SCAN_ENABLE_SPEF)
set out    $::env(SCAN_ENABLE_REPORT)

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "scan_enable_arrival: FAIL $text"
}

# ------------------------------------------------------------------------------
# Final database and constraints
# ------------------------------------------------------------------------------

# Sign-off holds scan_en by case analysis, so its paths are freed here and
# given the cycles that the scan protocol leaves between a scan_en change
# and the next clk edge. Hold is checked at the launching edge.
load_clocked_stage final held
if {![file exists $spef]} {
  fail "no parasitics at $spef"
} else {
  read_spef $spef
}
set port [get_ports scan_en]
unset_case_analysis $port
set_multicycle_path -setup $cycles -from $port
set_multicycle_path -hold [expr {$cycles - 1}] -from $port
set period [get_property [get_clocks clk] period]

# ------------------------------------------------------------------------------
# Load pins
# ------------------------------------------------------------------------------

# Repair buffers the tree with buffers, hold delay cells and inverter
# pairs. A scan head select passes scan_en on to the partition input that it
# drives. Every other input on the tree is a load, except antenna diodes.
set repeater {^sg13g2_(buf|dlygate|inv)}
set select   {^sg13g2_mux2_}
set diode    {^sg13g2_antenna}
set loads {}
set pending [list [[[block] findBTerm scan_en] getNet]]
set visited {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp $diode [$master getName]]} {
      continue
    }
    if {[regexp $repeater [$master getName]]
        || ([regexp $select [$master getName]] && [[$iterm getMTerm] getName] eq "S")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    } else {
      set kind other
      if {[$master isBlock]} {
        set kind partition
      } elseif {[string match sg13g2_slgcp* [$master getName]]} {
        set kind gate
      } elseif {[string match sg13g2_sdf* [$master getName]]} {
        set kind flop
      }
      dict set loads "[plain_name $inst]/[[$iterm getMTerm] getName]" $kind
    }
  }
}
if {[dict size $loads] == 0} {
  fail "scan_en reaches no load"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set ends {}
foreach end [find_timing_paths -from $port -path_delay max -scenes slow \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set ends [get_full_name [get_property $end endpoint]] \
    [list [get_property $end arrival] [get_property $end required] [get_property $end slack]]
}

set port_arrival ""
set latest {}
set least {}
set partition_latest {}
set counts {flop 0 gate 0 partition 0 other 0}
dict for {pin kind} $loads {
  dict incr counts $kind
  if {![dict exists $ends $pin]} {
    fail "no timed path from scan_en to $pin"
    continue
  }
  lassign [dict get $ends $pin] arrival required slack
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $pin $arrival $required $slack]
  }
  if {$least eq "" || $slack < [lindex $least 3]} {
    set least [list $pin $arrival $required $slack]
  }
  if {$kind eq "partition" && ($partition_latest eq "" || $arrival > [lindex $partition_latest 1])} {
    set partition_latest [list $pin $arrival $required $slack]
  }
}
set behind_logic 0
foreach pin [dict keys $ends] {
  if {![dict exists $loads $pin]} {
    incr behind_logic
  }
}

if {$least ne "" && [lindex $least 3] < 0} {
  fail "scan_en misses [lindex $least 0] by [format %.3f [expr {-[lindex $least 3]}]] ns"
}

# The port's own arrival is the clock's mean arrival plus the input budget.
set first [lindex [find_timing_paths -from $port -path_delay max -scenes slow] 0]
foreach point [get_property $first points] {
  if {[get_full_name [get_property $point pin]] eq "scan_en"} {
    set port_arrival [get_property $point arrival]
  }
}
if {$port_arrival eq ""} {
  fail "no arrival at the scan_en port"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc row {label values} {
  lassign $values pin arrival required slack
  return [format "%-16s %-56s %8.3f %8.3f %8.3f" $label $pin $arrival $required $slack]
}

set text {}
lappend text "scan_en arrival of $level, final database, slow corner"
lappend text "Protocol: $cycles cycles ([format %.1f [expr {$cycles * $period}]] ns) from a scan_en change to the next clk edge"
lappend text "Parasitics: $spef"
lappend text "Loads: [dict get $counts flop] flop scan enables, [dict get $counts gate] clock gate test enables,\
  [dict get $counts partition] partition pins, [dict get $counts other] other"
lappend text "Timing ends reached through logic: $behind_logic"
lappend text ""
lappend text "Times in ns from the launching clk edge"
lappend text [format "%-16s %-56s %8s %8s %8s" "" Pin Arrival Required Slack]
if {$latest ne ""} {
  lappend text [row "latest arrival" $latest]
  lappend text [row "least slack" $least]
}
if {$partition_latest ne ""} {
  lappend text [row "partition pin" $partition_latest]
}
if {$port_arrival ne ""} {
  lappend text [format "%-16s %-56s %8.3f" "port" scan_en $port_arrival]
}
if {$latest ne "" && $port_arrival ne ""} {
  lappend text [format "%-16s %-56s %8.3f" "tree" "port to latest load" [expr {[lindex $latest 1] - $port_arrival}]]
}
lappend text ""
foreach failure $failures {
  lappend text "FAIL $failure"
}
lappend text "SCAN ENABLE $level [expr {[llength $failures] ? "FAIL" : "PASS"}]"

file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $text \n]
close $file
puts [join $text \n]
