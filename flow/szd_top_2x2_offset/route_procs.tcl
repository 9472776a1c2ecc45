# ============================================================================
# route_procs.tcl
# Offset ECO: routing of chosen nets with every other wire held
# ============================================================================

# The router reworks neighbours and clock trunks of a routed database. In a
# scratch session from the DEF, every net that is not to be routed becomes
# special, with its wires as fixed shapes, so that only the chosen nets can
# move. Their new wires are then spliced into the input DEF.

proc read_net_list {path} {
  set names {}
  set handle [open $path]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $handle
  return [lsort $names]
}

# Every other net's wire becomes special shapes, and the chosen nets lose
# theirs. A net without a wire that is not chosen is made special too, so
# that the router leaves it for another pass. Returns the held nets.
proc hold_other_nets {chosen} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held {}
  set count 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $chosen [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      $net setSpecial
      lappend held $net
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
  }
  puts "route: [llength $held] nets held as $count fixed shapes"

  set destroyed 0
  foreach name $chosen {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "route: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "route: [llength $chosen] nets to route, $destroyed of them lost their wires"
  return $held
}

# Routes the chosen nets of DEF_IN on LAYERS and writes DEF_OUT with their
# new wires and every other line of DEF_IN.
proc route_chosen_nets {def_in list layers def_out drc_report} {
  global results
  foreach lef [lef_files] {
    read_lef $lef
  }
  read_def $def_in
  set chosen [read_net_list $list]
  set held [hold_other_nets $chosen]

  lassign [split $layers -] bottom_layer top_layer
  set_routing_layers -signal $layers
  global_route -verbose
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

  set unrouted 0
  foreach name $chosen {
    set net [[block] findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      puts "route: $name has no wire"
      incr unrouted
    }
  }
  if {$unrouted} {
    error "route: $unrouted chosen nets have no wire"
  }
  set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  if {$markers} {
    error "route: $markers router markers are left, see $drc_report"
  }

  # The held copies go before the DEF is written, since the DEF writer
  # takes special wires as paths and some held shapes are not.
  foreach net $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
  set scratch [file rootname $def_out]_scratch.def
  write_def $scratch
  exec python3 scripts/def_splice.py --base $def_in --routed $scratch --nets $list --out $def_out
}
