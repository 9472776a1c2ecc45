# ============================================================================
# spares.tcl
# Spare cell groups for later metal-only changes
# ============================================================================

# Each group is laid out cell by cell in the first free sites of the row
# nearest its centre, and fixed there before placement, so that the placer
# works round it. Gate inputs are tied low and flop resets high, one tie
# cell for every spare_tie_fanout inputs. Spare flops take the clock and
# the scan enable now, so that the tree and the chains take them as they
# take every flop.

# The row nearest Y, within one row height, that reaches X
proc spare_row_near {x y} {
  set best "NULL"
  set best_distance [database_units $::row_height]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# The lowest row above ROW that reaches X
proc spare_row_above {x row} {
  set floor [[$row getBBox] yMax]
  set best "NULL"
  foreach candidate [[block] getRows] {
    set box [$candidate getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax] || [$box yMin] < $floor} continue
    if {$best eq "NULL" || [$box yMin] < [[$best getBBox] yMin]} {
      set best $candidate
    }
  }
  return $best
}

proc spare_tie {group kind master} {
  global spare_ties
  set key $group,$kind
  if {![info exists spare_ties($key)] || [lindex $spare_ties($key) 1] >= $::spare_tie_fanout} {
    set count [expr {[info exists spare_ties($key)] ? [lindex $spare_ties($key) 2] + 1 : 0}]
    set name [format "spare_g%02d_tie%s%d" $group $kind $count]
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create [block] ${name}_net]
    [$inst findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] connect $net
    set spare_ties($key) [list $net 0 $count $inst]
    lappend ::spare_pending $inst
  }
  lset spare_ties($key) 1 [expr {[lindex $spare_ties($key) 1] + 1}]
  return [lindex $spare_ties($key) 0]
}

proc place_spare_group {group x y} {
  set ::spare_pending {}
  set clock_net [[[block] findBTerm clk] getNet]
  set scan_enable_net [[[block] findBTerm scan_en] getNet]
  set index 0
  foreach {master_name count} $::spare_group {
    set master [[ord::get_db] findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create [block] $master [format "spare_g%02d_%d" $group $index]]
      incr index
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set iterm [$inst findITerm [$mterm getName]]
        switch [$mterm getName] {
          CLK     { $iterm connect $clock_net }
          SCE     { $iterm connect $scan_enable_net }
          SCD     { }
          RESET_B { $iterm connect [spare_tie $group hi $::spare_tie_high] }
          default { $iterm connect [spare_tie $group lo $::spare_tie_low] }
        }
      }
      lappend ::spare_pending $inst
    }
  }

  # Lay the group out from its centre row, row after row northwards.
  set row [spare_row_near [database_units $x] [database_units $y]]
  if {$row eq "NULL"} {
    error "spares: no row at ($x, $y) um for group $group"
  }
  set width 0
  foreach inst $::spare_pending {
    incr width [[$inst getMaster] getWidth]
  }
  set start [expr {max([[$row getBBox] xMin], [database_units $x] - $width / 2)}]
  set placed {}
  foreach inst $::spare_pending {
    set cell_width [[$inst getMaster] getWidth]
    set site_x [free_site $row $start $cell_width]
    while {$site_x + $cell_width > [[$row getBBox] xMax]} {
      set row [spare_row_above $start $row]
      if {$row eq "NULL"} {
        error "spares: group $group runs out of rows"
      }
      set site_x [free_site $row $start $cell_width]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend placed $inst
  }
  return [llength $placed]
}

# ----------------------------------------------------------------------------
# Group centres
# ----------------------------------------------------------------------------

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set band_boxes [lmap inst [by_name [insts_of_master $band_master]] {$inst getBBox}]
lassign [lmap box $band_boxes {microns [$box xMin]}] band0_x band1_x band2_x band3_x
lassign [lmap box $band_boxes {microns [$box yMin]}] band0_y band1_y band2_y band3_y
set band_width [microns [[lindex $band_boxes 0] getDX]]

# The west strip's cells lie west of its channel margin.
set strip_x1 [expr {$band0_x - $channel}]
set centres {}
for {set row 0} {$row < $spare_west_rows} {incr row} {
  for {set column 0} {$column < $spare_west_columns} {incr column} {
    lappend centres [list \
      [expr {$core_x0 + ($column + 0.5) * ($strip_x1 - $core_x0) / $spare_west_columns}] \
      [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $spare_west_rows}]]
  }
}

# East strip, level with the middle of each row's side pins, and the
# crossing of the channels
set east_middle [expr {($band1_x + $band_width + [microns [$core xMax]]) / 2}]
lappend centres [list $east_middle [expr {$band1_y + 431.0}]]
lappend centres [list $east_middle [expr {$band2_y + 1028.0}]]
lappend centres [list [expr {$band1_x - $channel / 2}] [expr {$band1_y - $row_channel / 2}]]

# A centre over an SRAM moves east to the first row beside it.
set spare_cells 0
set group 0
foreach centre $centres {
  lassign $centre x y
  while {[spare_row_near [database_units $x] [database_units $y]] eq "NULL" && $x < $strip_x1} {
    set x [expr {$x + 10.0}]
  }
  incr spare_cells [place_spare_group $group $x $y]
  puts [format "spares: group %02d at (%.1f, %.1f) um" $group $x $y]
  incr group
}
puts "spares: $group groups, $spare_cells cells"
