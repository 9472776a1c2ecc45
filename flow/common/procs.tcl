# ==============================================================================
# procs.tcl
# Stage databases, views and object queries
# ==============================================================================

source flow/common/kit.tcl

set level   $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Views and constraints
# ------------------------------------------------------------------------------

proc read_views {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# The flow times the functional mode with scan_en free, so that the shift
# paths between flops get their hold repair in the same session. Reports of
# the functional mode as signed off pass "held".
#
# scan_en changes only between shift cycles, which take five functional
# periods, so its own paths get five periods in the flow. Sign-off holds it
# constant in both modes.
proc read_constraints {{scan_enable free}} {
  read_sdc $::env(FLOW_SDC)
  if {$scan_enable eq "free"} {
    unset_case_analysis [get_ports scan_en]
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    set_multicycle_path -hold 4 -from [get_ports scan_en]
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  restore_cut_resistance
  set_dont_use $::dont_use_layout
}

# The platform's wire settings give the cut layers a tenth of the technology
# LEF's resistance, which estimates then use and the router's extractor
# reads back from the database. Both take the LEF's values instead.
proc restore_cut_resistance {} {
  set tech [[ord::get_db] getTech]
  set handle [open $::tech_lef]
  set layer ""
  set cut 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      [$tech findLayer $layer] setResistance $value
      set_layer_rc -via $layer -resistance [expr {$value / 1000.0}]
    }
  }
  close $handle
}

# The kit's rules extract at nominal only. Routed stages time each corner on
# its scaled copy of the extraction, as flat timing and sign-off do, because
# the slow corner's capacitance took up to 0.27 ns more on the top's spectral
# paths than the nominal extraction showed.
proc read_corner_parasitics {spef} {
  foreach corner {slow fast} {
    set scaled [file rootname $spef]_$corner.spef
    exec python3 scripts/spef_corner.py $spef $corner $scaled
    read_spef -corner $corner $scaled
  }
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

proc load_netlist {} {
  foreach lef [lef_files] {
    read_lef $lef
  }
  read_views
  read_verilog $::results/synth.v
  link_design $::level
  read_constraints
}

proc load_stage {stage {scan_enable free}} {
  read_db $::results/$stage.odb
  read_views
  read_constraints $scan_enable
}

# The DEF goes beside every database because sign-off and OpenROAD read DEF.
proc save_stage {stage} {
  write_db  $::results/$stage.odb
  write_def $::results/$stage.def
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Names are matched as written in the RTL, without the escapes that the
# database puts before brackets.
proc insts_named {expression} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp -- $expression [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# A guide keeps its members inside its boxes and leaves other cells free.
proc guide_region {name boxes members} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [database_units $x0] [database_units $y0] \
      [database_units $x1] [database_units $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "guide_region: $name holds [llength $members] cells"
}

proc microns {value} {
  return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

proc database_units {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}
