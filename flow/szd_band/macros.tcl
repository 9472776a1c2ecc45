# ==============================================================================
# macros.tcl
# SRAM placement and keep-outs
# ==============================================================================

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set placed_macros {}
foreach {pattern master x y orient} $macro_places {
  set found {}
  foreach inst [insts_of_master $master] {
    if {[regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $pattern on $master matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  $inst setOrient $orient
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
}

foreach inst [insts_of_master RM_*] {
  if {$inst ni $placed_macros} {
    error "macros: [$inst getName] has no place"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows stop short of every SRAM, and a hard blockage lines each pin edge so
# that no cell lands in front of the pins even where a row would fit.
cut_rows -halo_width_x $keepout -halo_width_y $keepout

foreach inst $placed_macros {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  switch [$inst getOrient] {
    R0   { set region [list $x0 [expr {$y0 - $keepout}] $x1 $y0] }
    MX   { set region [list $x0 $y1 $x1 [expr {$y1 + $keepout}]] }
    R90  { set region [list $x1 $y0 [expr {$x1 + $keepout}] $y1] }
    R270 { set region [list [expr {$x0 - $keepout}] $y0 $x0 $y1] }
    default { error "macros: [$inst getName] has no pin edge rule for [$inst getOrient]" }
  }
  create_blockage -region $region -inst [$inst getName]
}
