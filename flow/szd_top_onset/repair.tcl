# ============================================================================
# repair.tcl
# Timing repair of the paths that the patch touched
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top/summary.tcl
source flow/szd_top_onset/eco_procs.tcl
load_clocked_stage routed
set_routing_layers -signal $signal_layers
read_corner_parasitics $results/routed.spef

# ----------------------------------------------------------------------------
# Scope
# ----------------------------------------------------------------------------

# Repair may size and move the new cells and buffer the nets that the patch
# touched. Every other cell and net of the release is held, so that no start
# cell moves or changes and the other wires stay.
set added {}
set touched {}
set handle [open $results/patch_changes.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^added (\S+) } $line -> name]} {
    lappend added $name
  } elseif {[regexp {^net (.+)$} $line -> name]} {
    lappend touched $name
  }
}
close $handle
set added_set [dict create]
foreach name $added {
  dict set added_set $name 1
}
set touched_set [dict create]
foreach name $touched {
  dict set touched_set $name 1
}

set masters [dict create]
set locations [dict create]
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set locations $name [$inst getLocation]
  if {![dict exists $added_set $name] && [$inst getPlacementStatus] eq "PLACED"
      && ![string match $fill_pattern [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $added_set $name]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $touched_set [$net getName]] || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

proc pins_by_net {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}
set before [pins_by_net]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The ECO's cells are few, so repair may spend area freely on their paths.
set_opt_config -area_per_period 30
global_route -start_incremental

# A new gate whose net spans more than the drive distance gets a buffer
# beside it. The kit's small gates are weak, and repair adds no buffer on a
# path whose other cells are held.
set drive_distance 150.0
set drive_buffer   sg13g2_buf_4
set driven 0
foreach name $added {
  set inst [[block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      set box [$pin getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span > $drive_distance} {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $drive_buffer -net [$net getName] \
        -location [list [microns $x] [microns $y]] -buffer_name eco_onset_drive -net_name eco_onset_drive
      incr driven
    }
  }
}
puts "repair: $driven long nets of new gates buffered"

repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again

foreach inst [[block] getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# New buffers, and new cells that repair sized or moved along their paths,
# go into fill next to where repair put them.
index_fill
set placed 0
set fill_removed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match $fill_pattern $master]} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq $master
      && [dict get $locations $name] eq [$inst getLocation]} continue
  if {[dict exists $masters $name] && ![dict exists $added_set $name]} {
    error "repair: start cell $name changed from [dict get $masters $name] at [dict get $locations $name] to $master at [$inst getLocation]"
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus NONE
  lappend fill_removed {*}[place_in_fill $inst $x $y]
  incr placed
}
puts "repair: $placed cells placed, [llength $fill_removed] fill cells taken out"

check_placement
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set rerouted {}
dict for {name pins} [pins_by_net] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "repair: [llength $rerouted] nets routed anew"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/repair_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set out [open $results/repair_changes.txt w]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match $fill_pattern $master]} continue
  if {![dict exists $masters $name]} {
    puts $out "added $name $master"
  } elseif {[dict get $masters $name] ne $master} {
    puts $out "resized $name $master"
  }
}
foreach name $fill_removed {
  puts $out "fill $name"
}
foreach name $rerouted {
  puts $out "net $name"
}
close $out
save_stage repaired

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/repaired.spef
read_corner_parasitics $results/repaired.spef
report_stage repair
