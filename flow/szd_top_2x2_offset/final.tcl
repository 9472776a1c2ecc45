# ============================================================================
# final.tcl
# Offset ECO: final database, checks and hand-off files
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top/summary.tcl

# The spliced DEF is the layout. It is read beside the LEFs, as the route
# stage's scratch session read the patched one.
foreach lef [lef_files] {
  read_lef $lef
}
read_def $results/routed_upper.def
set ::clock_tree_built 1
read_views
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $eco_route_layers

check_placement
save_stage final

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/final_antennas.txt]

drt::check_drc -output_file $reports/final_drc.rpt
set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/final_drc.rpt]]

set unrouted {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set out [open $reports/final_checks.txt w]
puts $out [format "%-24s %8d" "router DRC markers" $markers]
puts $out [format "%-24s %8d" "antenna violations" $antennas]
puts $out [format "%-24s %8d" "unrouted nets" [llength $unrouted]]
foreach name [lrange $unrouted 0 19] {
  puts $out "  $name"
}
close $out
puts [exec cat $reports/final_checks.txt]

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Netlist, parasitics and timing
# ----------------------------------------------------------------------------

write_verilog $results/final.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
read_corner_parasitics $results/final.spef

file mkdir $results/views
foreach corner {slow typ fast} {
  exec python3 scripts/spef_corner.py $results/final.spef $corner \
    $results/views/szd_top_$corner.spef
}
report_stage final
