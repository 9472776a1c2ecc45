# ==============================================================================
# pins.tcl
# Port placement on the partition edges
# ==============================================================================

proc bus_bits {bus} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend bits [list -1 $name]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set core [[block] getCoreArea]
set x_offset [microns [expr {[$core xMin] % [database_units 0.48]}]]
set y_offset [microns [expr {[$core yMin] % [database_units 0.42]}]]
set die_width [lindex $die_area 2]

# ------------------------------------------------------------------------------
# Chain and score buses
# ------------------------------------------------------------------------------

# Each west pin has its east partner at the same height and on the same
# layer, so that abutting instances face each other across the channel.
# The clock and reset take the two middle places on the west edge.
set west_pins {}
foreach bus {chain_in_valid chain_in_kind chain_in_addr chain_in_data score_in_valid score_in} {
  lappend west_pins {*}[bus_bits $bus]
}
set middle [expr {[llength $west_pins] / 2}]
set west_pins [linsert $west_pins $middle clk rst_n]

lassign $chain_pin_span span_low span_high
set pitch [expr {floor(($span_high - $span_low) / ([llength $west_pins] - 1) / 0.42) * 0.42}]
set first [expr {($span_low + $span_high - $pitch * ([llength $west_pins] - 1)) / 2}]

set slot 0
foreach west $west_pins {
  set y [snap [expr {$first + $slot * $pitch}] $y_offset 0.42]
  set layer [lindex $chain_pin_layers [expr {$slot % [llength $chain_pin_layers]}]]
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary
  if {$west ni {clk rst_n}} {
    set east [regsub {^chain_in_} [regsub {^score_in} $west score_out] chain_out_]
    place_pin -pin_name $east -layer $layer -location [list $die_width $y] -force_to_die_boundary
  }
  incr slot
}

# ------------------------------------------------------------------------------
# Tie-offs and scan
# ------------------------------------------------------------------------------

set south_pins {}
foreach bus {band_id scan_en scan_in scan_out} {
  lappend south_pins {*}[bus_bits $bus]
}

lassign $south_pin_span span_low span_high
set pitch [expr {($span_high - $span_low) / ([llength $south_pins] - 1)}]

set slot 0
foreach pin $south_pins {
  set x [snap [expr {$span_low + $slot * $pitch}] $x_offset 0.48]
  set layer [lindex $south_pin_layers [expr {$slot % [llength $south_pin_layers]}]]
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
  incr slot
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
}
