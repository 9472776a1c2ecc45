# ============================================================================
# patch.tcl
# Onset cones copied into the routed release top
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top/summary.tcl
source flow/szd_top_onset/eco_procs.tcl

foreach lef [lef_files] {
  read_lef $lef
}
read_db $::env(ECO_START)
read_views
read_constraints
source $::env(ECO_CONES)


# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  return [lsort $ends]
}

set start_pins [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name in the routed database"
  }
  return $net
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name in the routed database"
  }
  return $inst
}

proc reference_net {kind name} {
  if {$kind eq "net"} {
    return [find_net $name]
  }
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [db_name $name]]
  }
  return $net
}

# A constant input is joined after placement to the nearest tie cell of its
# kind, since the database's tie nets run across the die.
proc tie_master {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* $master]} {
      return $master
    }
  }
  return ""
}

proc connect_reference {iterm kind name} {
  set net [reference_net $kind $name]
  set tie [tie_master $net]
  if {$tie ne ""} {
    lappend ::tie_pins [list $iterm $tie]
  } else {
    $iterm connect $net
  }
}

set tie_pins {}

# New names take the escaped brackets that the database gives the names it
# read from the netlist, so that the DEF, the netlist and the parasitics
# written from it name a cell alike.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "patch: no master $name"
  }
  return $master
}

# ----------------------------------------------------------------------------
# New gates and flops
# ----------------------------------------------------------------------------

set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create [block] [master_of $master] [db_name $name]]
  foreach pin $pins {
    lassign $pin pin_name kind net_name
    connect_reference [$inst findITerm $pin_name] $kind $net_name
  }
  lappend added $inst
}

# Flops take the scan master that the flow gives every flop. Their clock
# and scan pins are joined once they are placed.
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master pins
  set scan_master [regsub {^sg13g2_dfrbp} $master sg13g2_sdfrbp]
  set inst [odb::dbInst_create [block] [master_of $scan_master] [db_name $name]]
  foreach pin $pins {
    lassign $pin pin_name kind value
    if {$kind eq "peers"} {
      dict set flop_peers [db_name $name] $value
      continue
    }
    connect_reference [$inst findITerm $pin_name] $kind $value
  }
  lappend added $inst
  lappend new_flops $inst
}

# ----------------------------------------------------------------------------
# Changed register inputs
# ----------------------------------------------------------------------------

# A rectified net's loads move to the new logic, which mends every changed
# input behind it and keeps the release's gates there. Where that logic is
# one gate of the net and a new signal, the net keeps its driver.
set released {}
foreach entry $eco_rectified {
  lassign $entry net_name kind new_name gate
  set old [find_net $net_name]
  set target [reference_net $kind $new_name]
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  if {[llength $gate]} {
    lassign $gate name master pins
    set inst [odb::dbInst_create [block] [master_of $master] [db_name $name]]
    foreach pin $pins {
      lassign $pin pin_name pin_kind pin_net
      connect_reference [$inst findITerm $pin_name] $pin_kind $pin_net
    }
    lappend added $inst
  } else {
    lappend released $net_name
  }
}

foreach entry $eco_changed {
  lassign $entry cell pin kind net_name
  set iterm [[find_inst $cell] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  connect_reference $iterm $kind $net_name
  if {$old ne "NULL"} {
    lappend released [$old getName]
  }
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A cell goes when no net that it drives reaches a cell input or a port.
# Antenna diodes count as no load, and go with their net.
proc sinks_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      incr count
    }
  }
  return $count
}

set removed {}
set pending $released
while {[llength $pending]} {
  set net [[block] findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [sinks_of $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::antenna_diode} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
  set dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [sinks_of $pin_net]} {
      set dead 0
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    }
  }
  if {!$dead} continue
  lappend removed [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    } else {
      lappend pending [$output getName]
    }
  }
  lappend pending {*}$inputs
}
puts "patch: [llength $added] cells added, [llength $removed] removed"

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Each new cell goes to the median of the pins that it connects to, new
# cells following the ones already set, over rounds that let chains of new
# cells settle between their fixed ends. The median keeps a reset or a
# constant from a far buffer from pulling a cell away.
proc neighbour_centre {inst targets} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      if {[dict exists $targets [$peer getName]]} {
        lassign [dict get $targets [$peer getName]] x y
      } elseif {[$peer getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$other getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

set targets [dict create]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set centre [neighbour_centre $inst $targets]
    if {[llength $centre]} {
      dict set targets [$inst getName] $centre
    }
  }
}

index_fill

set fill_removed {}
foreach inst $added {
  if {![dict exists $targets [$inst getName]]} {
    error "patch: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $targets [$inst getName]] x y
  lappend fill_removed {*}[place_in_fill $inst $x $y]
}
puts "patch: [llength $fill_removed] fill cells taken out for the new cells"

# ----------------------------------------------------------------------------
# Constants, clock and scan of the new cells
# ----------------------------------------------------------------------------


foreach entry $tie_pins {
  lassign $entry iterm master
  set tie [nearest [$iterm getInst] [insts_of_master $master]]
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal]} {
      $iterm connect [$pin getNet]
    }
  }
}

# Each flop hangs on the clock leaf of the nearest flop that shares its
# clock in the patched netlist, one of its own module where there is one,
# and takes the scan enable of the nearest flop. Only nets below the kit's
# fanout limit of 8 take a new sink, because the tree and the scan enable
# are left as they are.
proc sinks_below_limit {net} {
  return [expr {[llength [$net getITerms]] - 1 < $::cts_cluster_size}]
}

foreach inst $new_flops {
  set name [$inst getName]
  set module [join [lrange [split $name .] 0 end-1] .]
  set same {}
  set other {}
  set enables {}
  foreach peer_name [dict get $flop_peers $name] {
    set peer [[block] findInst $peer_name]
    if {$peer eq "NULL" || ![string match sg13g2_sdfrbp* [[$peer getMaster] getName]]} continue
    if {[sinks_below_limit [[$peer findITerm CLK] getNet]]} {
      if {[string match "$module.*" $peer_name]} {
        lappend same $peer
      } else {
        lappend other $peer
      }
    }
  }
  set peer [nearest $inst [expr {[llength $same] ? $same : $other}]]
  if {$peer eq ""} {
    error "patch: no clock leaf of $name has room for another sink"
  }
  [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]

  foreach flop [insts_of_master sg13g2_sdfrbp*] {
    set enable [[$flop findITerm SCE] getNet]
    if {$flop ne $inst && $enable ne "NULL" && [sinks_below_limit $enable]} {
      lappend enables $flop
    }
  }
  set neighbour [nearest $inst $enables]
  [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  puts "patch: $name clocked from [[[$peer findITerm CLK] getNet] getName] beside [$peer getName]"
}

# Each flop joins the chain of its nearest top flop, right after it.
proc chain_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

set chained {}
foreach inst $new_flops {
  set candidates {}
  foreach flop [insts_of_master sg13g2_sdfrbp*] {
    if {$flop in $new_flops && $flop ni $chained} continue
    if {[chain_successor $flop] ne ""} {
      lappend candidates $flop
    }
  }
  set before [nearest $inst $candidates]
  set next [chain_successor $before]
  set link [[$before findITerm Q] getNet]
  $next disconnect
  [$inst findITerm SCD] connect $link
  $next connect [[$inst findITerm Q] getNet]
  lappend chained $inst
  puts "patch: [$inst getName] joins the chain after [$before getName]"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

check_placement
global_connect

set touched {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend touched $name
  }
}

set out [open $results/patch_changes.txt w]
puts $out "# cells added"
foreach inst $added {
  puts $out "added [$inst getName] [[$inst getMaster] getName]"
}
puts $out "# new flops, clock sinks on existing leaves"
foreach inst $new_flops {
  puts $out "flop [$inst getName]"
}
puts $out "# cells removed from the changed cones"
foreach name $removed {
  puts $out "removed $name"
}
puts $out "# fill cells taken out"
foreach name $fill_removed {
  puts $out "fill $name"
}
puts $out "# nets whose pins changed"
foreach name $touched {
  puts $out "net $name"
}
close $out
puts "patch: [llength $touched] nets with changed pins"

save_stage patched
