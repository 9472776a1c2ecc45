# ==============================================================================
# check_flow.tcl
# Landing gate on a level's final database
# ==============================================================================

source flow/$::env(FLOW_LEVEL)/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
load_clocked_stage $stage held

# Parasitics as the final stage extracted them, estimates before it
if {$stage eq "final"} {
  set spef [lindex [glob -nocomplain $results/views/$level.spef $results/final.spef] 0]
  if {$spef eq ""} {
    puts "FLOW CHECK FAIL $level: no extracted parasitics of the final database"
    exit 1
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set failures {}
set pending_rows {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending_rows $key
    }
  }
  close $pending_file
}

# A miss is excused only by a pending row of its own check.
proc pending {check} {
  foreach key $::pending_rows {
    if {[string match $key "$::level:$check"] || [string match "$key:*" "$::level:$check"]} {
      return 1
    }
  }
  return 0
}

proc miss {check text} {
  if {[pending $check]} {
    puts "listed  $check: $text"
  } else {
    puts "FAIL    $check: $text"
    lappend ::failures $check
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set setup_lines {}
foreach line [split $setup_text "\n"] {
  if {[string trim $line] eq "" || [string match {\[INFO *} $line]} continue
  lappend setup_lines $line
}
set setup_text [join $setup_lines "\n"]
if {$setup_text ne ""} {
  miss constrained "check_setup reports:\n$setup_text"
} else {
  puts "pass    constrained"
}

# ------------------------------------------------------------------------------
# Macros, supplies and wires
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  miss placement $message
} else {
  puts "pass    placement"
}

set die [[block] getDieArea]
set outside 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || ![$inst isFixed]} {
    incr outside
    puts "        illegal macro [$inst getName]"
  }
}
if {$outside > 0} {
  miss macros "$outside macros outside the die or not fixed"
} else {
  puts "pass    macros"
}

set floating 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "        unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating > 0} {
  miss grid "$floating supply pins unconnected"
} else {
  puts "pass    grid"
}

set unrouted 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  miss routing "$unrouted signal nets without wire"
} else {
  puts "pass    routing (every net has wire)"
}

# The final stage changes no wire, so the last routed stage's report serves
# where the final stage wrote none.
set drc_report ""
foreach routed {final eco route} {
  if {[file exists $reports/${routed}_drc.rpt]} {
    set drc_report $reports/${routed}_drc.rpt
    break
  }
}
if {$drc_report eq ""} {
  miss routing "no router DRC report in $reports"
} else {
  puts "        router DRC report [file tail $drc_report]"
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc_report]]]
  if {$markers > 0} {
    miss routing "$markers router DRC markers"
  } else {
    puts "pass    routing (no router DRC marker)"
  }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  if {$setup < 0} {
    miss slack "setup WNS [format %.3f $setup] ns at $corner"
  }
  if {$hold < 0} {
    miss slack "hold WNS [format %.3f $hold] ns at $corner"
  }
  puts [format "        %-5s setup %7.3f ns, hold %7.3f ns" $corner $setup $hold]
}

if {[llength $failures] > 0} {
  puts "FLOW CHECK FAIL $level $stage: [lsort -unique $failures]"
  exit 1
}
puts "FLOW CHECK PASS $level $stage"
