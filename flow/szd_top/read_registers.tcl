# ============================================================================
# read_registers.tcl
# SRAM read registers fixed in front of their pins
# ============================================================================

# Each read register is fixed in the first free site in front of the A_DOUT
# pin that it takes, beyond the keep-out. Left free, the placer drew them
# towards their readers, and the 0.6 ns that a 512x64 read leaves for the
# wire was lost.
proc row_at {x y} {
  set reach [database_units 2.0]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] - $reach && $x < [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

proc free_site {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (max($x - [$box xMin], 0) / $site) * $site}]
  while {1} {
    set clear 1
    for {set step 0} {$step < $width} {incr step $site} {
      if {[info exists ::taken([$row getName],[expr {$x + $step}])]} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
    incr x $site
  }
  for {set step 0} {$step < $width} {incr step $site} {
    set ::taken([$row getName],[expr {$x + $step}]) 1
  }
  return $x
}

set row_y0 [[[block] getCoreArea] yMin]
set row_step [database_units $row_height]
set read_registers 0
foreach sram [concat [insts_of_master $state_sram] [insts_of_master $weight_sram]] {
  set sram_box [$sram getBBox]
  set gap [database_units $keepout]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register "NULL"
    foreach sink [[$iterm getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$sink getInst] getMaster] getName]]} {
        set register [$sink getInst]
      }
    }
    if {$register eq "NULL"} {
      error "global: [$sram getName]/[[$iterm getMTerm] getName] drives no register"
    }
    set pin [$iterm getBBox]
    set width [[$register getMaster] getWidth]
    switch [$sram getOrient] {
      R90  { set x [expr {[$sram_box xMax] + $gap}]; set y [expr {([$pin yMin] + [$pin yMax]) / 2}] }
      R270 { set x [expr {[$sram_box xMin] - $gap - $width}]; set y [expr {([$pin yMin] + [$pin yMax]) / 2}] }
      MX   {
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        set y [expr {$row_y0 + int(ceil(double([$sram_box yMax] + $gap - $row_y0) / $row_step)) * $row_step}]
      }
      R0   {
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        set y [expr {$row_y0 + (int(floor(double([$sram_box yMin] - $gap - $row_y0) / $row_step)) - 1) * $row_step}]
      }
      default {
        error "global: no read register rule for [$sram getName] in [$sram getOrient]"
      }
    }
    set row [row_at $x $y]
    if {$row eq "NULL"} {
      error "global: no row in front of [$sram getName]/[[$iterm getMTerm] getName]"
    }
    $register setOrient [$row getOrient]
    $register setLocation [free_site $row $x $width] [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    incr read_registers
  }
}
puts "global: $read_registers SRAM read registers fixed at their pins"
