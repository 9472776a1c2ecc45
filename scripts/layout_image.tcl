# ==============================================================================
# layout_image.tcl
# Small picture of a routed DEF
# ==============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $units}
}]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(IMAGE_WIDTH)}]

# Single wires and fill hide the floorplan at this size, so the picture
# shows the cells, the SRAMs and the supply grid.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution $resolution $::env(IMAGE)
exit
