# ============================================================================
# pins.tcl
# Top pin sides and spans
# ============================================================================

lassign $edge_pin_layers horizontal_layer vertical_layer

# ----------------------------------------------------------------------------
# Clock, reset and scan enable
# ----------------------------------------------------------------------------

# clk enters at the middle of the south edge, where the spine starts both
# ways along the south margin. rst_n and scan_en reach registers at both
# ends of the die, so they enter beside it.
set middle [snap [expr {$die_width / 2}] $site_width]
place_pin -pin_name clk -layer $vertical_layer -location [list $middle 0] -force_to_die_boundary
set_io_pin_constraint -pin_names {rst_n scan_en} -region bottom:[expr {$middle - 60}]-[expr {$middle + 60}]

# ----------------------------------------------------------------------------
# Acquisition and detection
# ----------------------------------------------------------------------------

lassign $west_pin_span low high
set_io_pin_constraint -pin_names {acq_valid acq_ready acq_data*} \
  -region left:[expr {$band_y + $low * $band_height}]-[expr {$band_y + $high * $band_height}]

lassign $east_pin_span low high
set_io_pin_constraint -pin_names {det_valid det_ready det_data*} \
  -region right:[expr {$band_y + $low * $band_height}]-[expr {$band_y + $high * $band_height}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The scan inputs enter under u_band0, beside its own scan pins, where the
# chains start. The scan outputs leave under the west strip, east of the
# weight SRAM, where the top's segments end.
set first_band [lindex $partitions 0]
set first_x [microns [[$first_band getBBox] xMin]]
set_io_pin_constraint -pin_names {scan_in*} \
  -region bottom:$first_x-[expr {$first_x + 200}]

set weight_box [[lindex [insts_of_master $weight_sram] 0] getBBox]
set_io_pin_constraint -pin_names {scan_out*} \
  -region bottom:[expr {[microns [$weight_box xMax]] + 20}]-[expr {$band_x0 - $channel}]

place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer \
  -corner_avoidance 20 -min_distance 4

foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
}
