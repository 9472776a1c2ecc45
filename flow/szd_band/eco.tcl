# ==============================================================================
# eco.tcl
# Band partition timing repair on the routed database
# ==============================================================================

source flow/szd_band/setup.tcl
source flow/szd_band/summary.tcl
load_clocked_stage routed
set_routing_layers -signal $signal_layers
read_corner_parasitics $results/routed.spef

# ------------------------------------------------------------------------------
# Misses on extracted wires
# ------------------------------------------------------------------------------

set misses [dict create \
  setup       [expr {[worst_slack -max -corner slow] < $eco_setup_margin}] \
  hold        [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $eco_hold_entry}] \
  slew        [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count] \
  fanout      [sta::max_fanout_violation_count]]
puts "eco: misses $misses"

if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
  puts "eco: the routed database meets timing and limits, nothing to repair"
  save_stage eco
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A net's wires are kept unless one of its pins was added, removed, resized
# or moved by the repair.
proc net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }]]
  }
  return $pins
}

remove_fillers
set masters [dict create]
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_pins]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move in legalization, so that the wires of
# the others stay valid.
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

set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
save_stage eco

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/eco.spef
read_corner_parasitics $results/eco.spef
report_stage eco
