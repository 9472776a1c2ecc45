# ============================================================================
# image.tcl
# Offset ECO: the west strip with used spares and rerouted nets marked
# ============================================================================

source flow/common/kit.tcl

foreach lef [concat [lef_files] [list $::env(BAND_LEF)]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Used spares in the first colour, rerouted nets in the second
set spares 0
set handle [open $::env(CHANGES)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(spare_g\d+_\d+)\s} $line -> name]} {
    if {[$block findInst $name] eq "NULL"} {
      puts "image: no cell $name"
      exit 1
    }
    gui::highlight_inst $name 0
    incr spares
  }
}
close $handle

set nets 0
set handle [open $::env(NETS)]
foreach name [split [string trim [read $handle]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    puts "image: no net $name"
    exit 1
  }
  gui::highlight_net $name 1
  incr nets
}
close $handle
puts "image: $spares spare rows and $nets nets marked"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
lassign $::env(IMAGE_AREA) x0 y0 x1 y1
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {double($x1 - $x0) / $::env(IMAGE_WIDTH)}] \
  [file normalize $::env(IMAGE)]
exit
