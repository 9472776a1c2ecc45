# ==============================================================================
# stage_classes.tcl
# Worst setup and hold slack of each path class
# ==============================================================================

# Run with FLOW_LEVEL, FLOW_RESULTS and FLOW_SDC as a stage is, and with
# CLASS_STAGE naming the database (placed, cts or final) and CLASS_REPORT the
# file to write. The placed database is timed with ideal clocks, the others
# with the built tree.
set class_stage  $::env(CLASS_STAGE)
set class_report $::env(CLASS_REPORT)

if {[string match szd_band* $::env(FLOW_LEVEL)]} {
  source flow/szd_band/setup.tcl
} else {
  source flow/szd_top/setup.tcl
}

if {$class_stage eq "placed"} {
  load_stage placed held
} else {
  set ::clock_tree_built 1
  load_stage $class_stage held
  set_propagated_clock [all_clocks]
}
if {$class_stage eq "final" && $level eq "szd_band"} {
  read_corner_parasitics $results/views/szd_band.spef
} elseif {$class_stage eq "final"} {
  read_corner_parasitics $results/final.spef
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Name, then the -from, -through and -to patterns of find_timing_paths. An
# empty pattern is left out. Pin patterns name leaf pins of the flat netlist.
proc macro_clocks {pattern} {
  return [get_pins -quiet "$pattern/A_CLK"]
}

proc macro_inputs {pattern} {
  return [get_pins -quiet "$pattern/A_*" -filter "direction == input"]
}

proc flop_inputs {pattern} {
  return [get_pins -quiet "$pattern/D"]
}

if {$level eq "szd_band"} {
  set classes [list \
    "512x64 read (u_pairw)"         [macro_clocks u_pair_weights.u_pairw.u_macro] {} {} \
    "256x64 read (u_hist0-3)"       [macro_clocks u_history.*.u_macro] {} {} \
    "SRAM inputs"                   {} {} [macro_inputs *.u_macro] \
    "lane products"                 {} {} [flop_inputs g_lane*.u_lane.product_*] \
    "lane accumulate and result"    {} {} [concat [flop_inputs g_lane*.u_lane.accumulator_*] [flop_inputs g_lane*.u_lane.result_*]] \
    "scorer"                        {} {} [flop_inputs u_scorer.*] \
    "row register and crossbar"     {} {} [concat [flop_inputs u_row_register.*] [flop_inputs u_crossbar.*]] \
    "chain and score inputs"        [get_ports {chain_in_* score_in*}] {} {} \
    "chain and score outputs"       {} {} [get_ports {chain_out_* score_out*}] \
    "reset"                         [get_ports rst_n] {} {} \
  ]
} else {
  set classes [list \
    "512x64 read (u_state0, u_state1)" [macro_clocks u_spectral.u_state*.u_macro] {} {} \
    "256x16 read (u_bpw)"           [macro_clocks *u_bpw.u_macro] {} {} \
    "SRAM inputs"                   {} {} [macro_inputs *.u_macro] \
    "filter datapath"               {} {} [flop_inputs u_spectral.u_datapath.*] \
    "phasor"                        {} {} [flop_inputs u_spectral.u_phasor.*] \
    "band power"                    {} {} [flop_inputs u_band_power.*] \
    "combiner"                      {} {} [flop_inputs u_combiner.*] \
    "partition outputs to the top"  [get_pins -quiet u_band?/clk] {} {} \
    "top to partition inputs"       {} {} [get_pins -quiet u_band?/* -filter "direction == input"] \
    "acquisition ports"             [get_ports {acq_valid acq_data*}] {} {} \
    "acq_ready"                     {} {} [get_ports acq_ready] \
    "det_ready"                     [get_ports det_ready] {} {} \
    "detection outputs"             {} {} [get_ports {det_valid det_data*}] \
    "reset"                         [get_ports rst_n] {} {} \
  ]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc class_slack {delay from through to} {
  set options [list -path_delay $delay -group_path_count 1]
  if {[llength $from]}    { lappend options -from $from }
  if {[llength $through]} { lappend options -through $through }
  if {[llength $to]}      { lappend options -to $to }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  return [list [sta::format_time [$path slack] 3] [get_full_name [$path pin]]]
}

set handle [open $class_report w]
puts $handle "stage $class_stage, period [get_property [get_clocks clk] period] ns"
puts $handle [format "%-34s %9s %9s  %s" class setup hold "worst setup endpoint"]
set missing {}
foreach {name from through to} $classes {
  if {![llength $from] && ![llength $through] && ![llength $to]} {
    lappend missing $name
    continue
  }
  lassign [class_slack max $from $through $to] setup endpoint
  lassign [class_slack min $from $through $to] hold
  if {$setup eq ""} {
    lappend missing $name
    continue
  }
  puts $handle [format "%-34s %9s %9s  %s" $name $setup $hold $endpoint]
}

# The grade's two-cycle reads again as single-cycle paths, for the plan
set excepted [get_cells -quiet {u_pair_weights.u_pairw.u_macro u_spectral.u_state0.u_macro u_spectral.u_state1.u_macro}]
if {[llength $excepted]} {
  unset_path_exceptions -from $excepted
  lassign [class_slack max [get_pins -of_objects $excepted -filter "name == A_CLK"] {} {}] setup endpoint
  puts $handle [format "%-34s %9s %9s  %s" "512x64 read in one cycle" $setup "" $endpoint]
}
close $handle

if {[llength $missing]} {
  puts "path classes without paths: [join $missing {, }]"
  exit 1
}
puts "PATH CLASSES written to $class_report"
