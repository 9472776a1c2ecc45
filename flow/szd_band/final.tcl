# ==============================================================================
# final.tcl
# Band partition final database, checks and hand-off files
# ==============================================================================

source flow/szd_band/setup.tcl
source flow/szd_band/summary.tcl
load_clocked_stage eco
set_routing_layers -signal $signal_layers

global_connect
check_placement
save_stage final

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/final_antennas.txt]

drt::check_drc -output_file $reports/final_drc.rpt
set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $reports/final_drc.rpt]]]

# A signal net with two pins or more must have wire.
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

# ------------------------------------------------------------------------------
# Hand-off netlist, parasitics and timing
# ------------------------------------------------------------------------------

file mkdir $results/views
write_verilog $results/views/szd_band.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/views/szd_band.spef
read_corner_parasitics $results/views/szd_band.spef

# The corners' parasitics, for the timing views and the hand-off
foreach corner {slow typ fast} {
  exec python3 scripts/spef_corner.py $results/views/szd_band.spef $corner \
    $results/views/szd_band_$corner.spef
}
report_stage final
