# ============================================================================
# eco_procs.tcl
# Room, places and neighbours for ECO cells
# ============================================================================

set fill_pattern {sg13g2_fill_*}

# ----------------------------------------------------------------------------
# Fill runs
# ----------------------------------------------------------------------------

# Each row's fill cells, sorted by x with their ends, and each row's
# orientation by its y
proc index_fill {} {
  set ::rows {}
  foreach row [[block] getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set ::rows $row_y [$row getOrient]
  }
  set ::fills [dict create]
  foreach inst [[block] getInsts] {
    if {![string match $::fill_pattern [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend ::fills $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
  dict for {y entries} $::fills {
    dict set ::fills $y [lsort -integer -index 0 $entries]
  }
}

# The run of touching fill cells nearest the target that is wide enough
proc take_fill {width target_x target_y} {
  set best {}
  set best_distance 1e12
  dict for {y entries} $::fills {
    set dy [expr {abs($y - $target_y)}]
    if {$dy >= $best_distance} continue
    set count [llength $entries]
    for {set first 0} {$first < $count} {incr first} {
      set run_x [lindex $entries $first 0]
      set run_end [lindex $entries $first 1]
      set last $first
      while {$run_end - $run_x < $width && $last + 1 < $count
             && [lindex $entries [expr {$last + 1}] 0] == $run_end} {
        incr last
        set run_end [lindex $entries $last 1]
      }
      if {$run_end - $run_x < $width} continue
      set distance [expr {$dy + abs($run_x - $target_x)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $y $first $last $run_x]
      }
    }
  }
  if {![llength $best]} {
    error "eco: no room for a cell $width wide"
  }
  lassign $best y first last run_x
  set entries [dict get $::fills $y]
  set taken {}
  foreach entry [lrange $entries $first $last] {
    lappend taken [[lindex $entry 2] getName]
    odb::dbInst_destroy [lindex $entry 2]
  }
  dict set ::fills $y [lreplace $entries $first $last]
  return [list $run_x $y $taken]
}

# Places a cell in the nearest run of fill that is wide enough, and returns
# the names of the fill cells taken out.
proc place_in_fill {inst x y} {
  lassign [take_fill [[$inst getMaster] getWidth] $x $y] place_x place_y taken
  $inst setOrient [dict get $::rows $place_y]
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  return $taken
}

# ----------------------------------------------------------------------------
# Neighbours
# ----------------------------------------------------------------------------

proc distance_between {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc nearest {inst candidates} {
  set best ""
  set best_distance 1e12
  foreach candidate $candidates {
    set distance [distance_between $inst $candidate]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

