# ============================================================================
# pins.tcl
# 2x2 derivative pin sides and spans
# ============================================================================

lassign $edge_pin_layers horizontal_layer vertical_layer

# Every port lies on the west edge, below the SRAMs, where the west strip's
# logic meets it. Spans count from the south partition row's south edge.
proc west_span {span} {
  lassign $span low high
  return left:[expr {$::south_y + $low}]-[expr {$::south_y + $high}]
}

# The clock enters between the detection and acquisition pins, half way up
# the die, which keeps the tree's paths to the north and south ends alike.
# rst_n enters beside it.
set clock_y [snap [expr {$south_y + $clock_pin_y}] 0.42]
place_pin -pin_name clk -layer $horizontal_layer -location [list 0 $clock_y] -force_to_die_boundary
set_io_pin_constraint -pin_names {rst_n} -region left:[expr {$clock_y - 20}]-[expr {$clock_y + 20}]

# The acquisition pins face the receiver, and the detection pins the
# combiner, which takes u_band3's chain outputs on its west edge.
set_io_pin_constraint -pin_names {acq_valid acq_ready acq_data*} -region [west_span $acq_pin_span]
set_io_pin_constraint -pin_names {det_valid det_ready det_data*} -region [west_span $det_pin_span]

# Scan pins below the detection pins. The chains start at top flops beside
# u_band0's scan pins and end in the west strip.
set_io_pin_constraint -pin_names {scan_en scan_in* scan_out*} -region [west_span $scan_pin_span]

place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer \
  -corner_avoidance 20 -min_distance 4

foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
}
