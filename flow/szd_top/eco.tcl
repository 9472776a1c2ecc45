# ============================================================================
# eco.tcl
# Top repair on the routed database
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top/summary.tcl
source flow/szd_top/partition_diodes.tcl
load_clocked_stage routed
set_routing_layers -signal $signal_layers
read_corner_parasitics $results/routed.spef

# ----------------------------------------------------------------------------
# Misses after the route
# ----------------------------------------------------------------------------

set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/route_drc.rpt]]
set misses [dict create \
  setup       [expr {[worst_slack -max -corner slow] < $eco_setup_margin}] \
  hold        [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $eco_hold_entry}] \
  slew        [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count] \
  fanout      [sta::max_fanout_violation_count] \
  router      $markers]
puts "eco: misses $misses"

if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
  puts "eco: the routed database meets timing, limits and the router's rules"
  save_stage eco
  report_stage eco
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc pins_by_net {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# Fill comes out so that new cells find room beside the paths they mend.
remove_fillers
set before [pins_by_net]
set masters [dict create]
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
place_partition_diodes
global_connect

# Unchanged cells are locked through legalization, so that only new and
# resized cells move and the other nets keep their wires.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
filler_placement $fill_cells
global_connect

# A net whose pins changed is routed anew.
set touched 0
dict for {name pins} [pins_by_net] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets routed anew"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router also takes up the markers that the first route left.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
save_stage eco

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/eco.spef
read_corner_parasitics $results/eco.spef
report_stage eco
