# ==============================================================================
# export_stage.tcl
# Netlist and estimated parasitics of one stage database
# ==============================================================================

source flow/$::env(FLOW_LEVEL)/setup.tcl

set stage  $::env(EXPORT_STAGE)
set folder $::env(EXPORT_DIR)
file mkdir $folder

# The synthesized netlist is read as the flow reads it. A database is read
# without constraints, because nets that case analysis holds constant would
# get no parasitics, and shift mode needs them.
if {$stage eq "synth"} {
  load_netlist
} else {
  read_db $results/$stage.odb
  read_views
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  restore_cut_resistance
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_verilog $folder/$level.v

# ------------------------------------------------------------------------------
# Estimated parasitics
# ------------------------------------------------------------------------------

# Only for placed stages that have no extracted parasitics yet. One file is
# written for each corner, as LEVEL_CORNER.spef.
if {[info exists ::env(EXPORT_ESTIMATE)] && $::env(EXPORT_ESTIMATE)} {
  estimate_parasitics -placement -spef_file $folder/$level.spef
}

# ------------------------------------------------------------------------------
# Functional copy for equivalence
# ------------------------------------------------------------------------------

# The scan outputs carry chains that the RTL lacks, so the ports go from
# this copy. At the top, a stitched top flop and its select lie between
# scan_in and each chain's first partition. They serve only in shift, so the
# partitions' scan inputs are joined back to the ports, as in the RTL, and the
# checker can compare them at the partitions' pins.
foreach bterm [[block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Repair buffers the scan nets between partitions, so a pin's source is found
# behind buffers and inverters.
proc scan_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue
    }]
    if {[llength $inputs] != 1 || [[[$driver getInst] getMaster] isBlock]} {
      return [$driver getInst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      continue
    }
    set source [scan_source [$iterm getNet]]
    if {$source ne "NULL" && [[$source getMaster] isBlock]} {
      continue
    }
    set port [[block] findBTerm "scan_in\[$chain\]"]
    $iterm disconnect
    $iterm connect [$port getNet]
    puts "export_stage: [$inst getName] $pin joined to its port"
  }
}

write_verilog $folder/${level}_equiv.v
