# ==============================================================================
# synth.tcl
# Synthesis of one level to kit cells
# ==============================================================================

set top     $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc     $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)

source flow/common/kit.tcl
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The cell library comes first because it sets the units.
read_liberty {*}[liberty_files slow]
foreach lef [lef_files] {
  read_lef $lef
}
set_dont_use $dont_use_synthesis
set_tie_cells -high $tie_high -low $tie_low

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers stay as written, so that sign-off can pair every flop of the
# netlist with one of the RTL and no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Logic is optimised across module borders, but every cell keeps the path of
# its module in its name, so that placement can find a module's cells. The
# modules of SYNTH_APART keep their borders, so that copies placed far apart
# share no logic.
set_keep_hierarchy -all -across
if {$::env(SYNTH_APART) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_APART)
}

# SYNTH_DEFINES, where set, names the macros of a speed grade's sources.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend defines -define $name
  }
}

read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize
write_netlist -flat -paths $netlist

report_results              > $reports/synth_results.txt
report_cell_usage -flat     > $reports/synth_cells.txt
report_design_area          > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_memories             > $reports/synth_memories.txt
