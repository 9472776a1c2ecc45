# ==============================================================================
# read_registers.tcl
# SRAM read registers beside their data pins
# ==============================================================================

# A_DOUT drives at most 64 fF, the end of its delay tables, and its nets take
# no buffer. Each read register is therefore fixed in the first free row
# beside its pin, outside the keep-out, with its D pin towards the SRAM.
set site_width [database_units 0.48]
set row_height [database_units 3.78]
set core       [[block] getCoreArea]
set gap        [database_units $keepout]

proc row_at {x y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "read_registers: no row at ([microns $x], [microns $y])"
}

proc snap {value origin step direction} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps) : ($direction eq "down" ? floor($steps) : round($steps))}]
  return [expr {$origin + int($steps) * $step}]
}

# Orientation of a register in a row of the given orientation, with its D
# pin (at the cell's west end) facing west or east.
proc register_orient {row_orient facing} {
  if {$facing eq "west"} {
    return $row_orient
  }
  return [expr {$row_orient eq "R0" ? "MY" : "R180"}]
}

set fixed 0
foreach sram [insts_of_master RM_*] {
  set box   [$sram getBBox]
  set slot  0
  set pins  {}
  foreach iterm [$sram getITerms] {
    if {[string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      lappend pins [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
    }
  }

  foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin pin_x pin_y iterm
    set loads [lmap other [[$iterm getNet] getITerms] {
      if {$other eq $iterm} continue
      set other
    }]
    if {[llength $loads] != 1} {
      error "read_registers: [$iterm getName] drives [llength $loads] pins"
    }
    set register [[lindex $loads 0] getInst]
    set width [[$register getMaster] getWidth]

    switch [$sram getOrient] {
      R90 {
        set x [snap [expr {[$box xMax] + $gap}] [$core xMin] $site_width up]
        set y [snap [expr {$pin_y - $row_height / 2}] [$core yMin] $row_height nearest]
        set facing west
      }
      R270 {
        set x [snap [expr {[$box xMin] - $gap - $width}] [$core xMin] $site_width down]
        set y [snap [expr {$pin_y - $row_height / 2}] [$core yMin] $row_height nearest]
        set facing east
      }
      MX {
        # The pins lie closer than a register is wide, so the registers
        # take two rows in turn.
        set x [snap [expr {$pin_x - [database_units 1.0]}] [$core xMin] $site_width nearest]
        set y [snap [expr {[$box yMax] + $gap}] [$core yMin] $row_height up]
        set y [expr {$y + ($slot % 2) * $row_height}]
        set facing west
      }
      default {
        error "read_registers: [$sram getName] has no pin edge rule for [$sram getOrient]"
      }
    }

    # The last pins of u_pairw lie less than a register's width from the
    # core's east edge.
    set row [row_at $x $y]
    set x [expr {min($x, [[$row getBBox] xMax] - $width)}]

    $register setOrient [register_orient [$row getOrient] $facing]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr slot
    incr fixed
  }
}
puts "read_registers: $fixed registers fixed beside their SRAM pins"
