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
  set_dont_use $::dont_use_layout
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
