# ============================================================================
# partition_diodes.tcl
# Antenna diodes at the partitions' edges
# ============================================================================

# The partition's abstract carries no antenna areas, so the router's check
# passes every net across its edge while the GDS may break the rule. Each
# partition input therefore gets a diode beside its pin, and each gate that
# a partition output drives gets one beside its input. A diode is named
# after the pin that it guards, so that a second pass after repair reconnects
# or adds only what repair changed.

proc diode_name {iterm} {
  set inst [$iterm getInst]
  return "antenna_[regsub -all {[^A-Za-z0-9]+} "[plain_name $inst]_[[$iterm getMTerm] getName]" _]"
}

# Beside a partition pin the diode stands just outside the partition's edge
# that holds the pin, and beside a gate it stands on the gate's own row.
proc diode_place {iterm} {
  set pin  [$iterm getBBox]
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  set width [[[ord::get_db] findMaster $::antenna_diode] getWidth]
  if {[[$inst getMaster] isBlock]} {
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - $width - [database_units 0.96]}]
    } elseif {[$pin xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + [database_units 0.96]}]
    } elseif {[$pin yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - [database_units $::row_height]}]
    } else {
      set y [expr {[$box yMax] + [database_units 0.5]}]
    }
    return [list $x $y]
  }
  return [list [$box xMax] [$box yMin]]
}

proc guarded_pins {} {
  set pins {}
  foreach inst [insts_of_master $::band_master] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if {[$sink isInputSignal] && ![$master isBlock]
              && [$master getType] ne "CORE_ANTENNACELL"} {
            lappend pins $sink
          }
        }
      }
    }
  }
  return $pins
}

proc place_partition_diodes {} {
  set master [[ord::get_db] findMaster $::antenna_diode]
  set added 0
  set moved 0
  foreach iterm [guarded_pins] {
    set net  [$iterm getNet]
    set name [diode_name $iterm]
    set diode [[block] findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create [block] $master $name]
      lassign [diode_place $iterm] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    } elseif {[[$diode findITerm A] getNet] ne $net} {
      unset_dont_touch [get_cells $name]
      [$diode findITerm A] disconnect
      [$diode findITerm A] connect $net
      incr moved
    }
  }
  set_dont_touch [get_cells antenna_*]
  puts "partition_diodes: $added added, $moved joined to new nets"
}
