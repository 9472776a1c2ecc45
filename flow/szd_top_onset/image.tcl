# ============================================================================
# image.tcl
# ECO top pictures with the new cells marked
# ============================================================================

source flow/common/kit.tcl

foreach lef [concat [lef_files] [list $::env(BAND_LEF)]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# New cells in the first colour, and the release's cells that they join (the
# drivers of rectified nets and the changed registers) in the second
set marked 0
foreach file $::env(CHANGES) {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^added (\S+) } $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        puts "image: no cell $name"
        exit 1
      }
      gui::highlight_inst [$inst getName] 0
      incr marked
    }
  }
  close $handle
}
source $::env(CONES)
# A rectified net that gave all its loads away went with its driver.
foreach entry $eco_rectified {
  set net [$block findNet [lindex $entry 0]]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      gui::highlight_inst [[$iterm getInst] getName] 1
    }
  }
}
foreach entry $eco_changed {
  gui::highlight_inst [[$block findInst [lindex $entry 0]] getName] 1
}
puts "image: $marked new cells marked"

# The strips that hold the top's own logic, each in a picture of its own
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
foreach {image x0 x1} $::env(IMAGE_STRIPS) {
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set area [list $x0 [expr {[$die yMin] / double($units)}] $x1 [expr {[$die yMax] / double($units)}]]
  save_image -area $area -resolution [expr {($x1 - $x0) / $::env(IMAGE_WIDTH)}] [file normalize $image]
}
exit
