# ============================================================================
# image.tcl
# Top layout picture from a DEF
# ============================================================================

source flow/common/kit.tcl

foreach lef [concat [lef_files] [list $::env(BAND_LEF)]] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, partitions and signal wires. The supply nets, the TopMetal2 straps
# over everything and the fill are left out, so that rows read as room.
set hidden {
  Layers/TopMetal2
  Nets/Power
  Nets/Ground
  {Instances/Physical/Fill cell}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# Without the GUI the picture is written, but display controls are taken
# only as options of save_image.
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
