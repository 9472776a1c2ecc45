# ============================================================================
# floorplan_procs.tcl
# Snapping, fixed places and SRAM keep-outs for the top floorplans
# ============================================================================

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# The partition origin is put where its own pins fall on the top's tracks,
# which start at the core corner.
proc pin_centre {master pin axis} {
  set box [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
  if {$axis eq "x"} {
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus FIRM
}

# Rows stop at the partitions and SRAMs, and a hard blockage lines each SRAM
# pin edge so that no cell lands in front of the pins.
proc sram_keepouts {} {
  global keepout
  cut_rows -halo_width_x $keepout -halo_width_y $keepout

  foreach inst [insts_of_master RM_*] {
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
      default { error "floorplan: [$inst getName] has no pin edge rule for [$inst getOrient]" }
    }
    create_blockage -region $region -inst [$inst getName]
  }
}
