# ==============================================================================
# views.tcl
# Partition abstract and timing view of one corner
# ==============================================================================

# Each corner's view is written in a session that holds that corner alone,
# because with several corners loaded the fast view takes the slow corner's
# clock-to-output times. The caller sets view_corner.
source flow/szd_band/setup.tcl
read_db $results/final.odb
foreach file [liberty_files $view_corner] {
  read_liberty $file
}

# ------------------------------------------------------------------------------
# Constraints of the model
# ------------------------------------------------------------------------------

# The model counts an input's driving cell into every arc that starts there,
# the clock's too, which the top then counts a second time. The model's SDC
# is the functional one with the budget file inlined and its driving cells
# left out.
proc sdc_lines {file} {
  set lines {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> inner]} {
      lappend lines {*}[sdc_lines $inner]
    } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

file mkdir $results/views
set model_sdc $results/views/szd_band_model_$view_corner.sdc
set handle [open $model_sdc w]
puts $handle [join [sdc_lines $::env(FLOW_SDC)] \n]
close $handle

source $kit_platform/setRC.tcl
# Each corner's view is timed on that corner's parasitics, which the final
# stage writes, so that no view reads more slack than flat timing at its
# own corner.
read_spef $results/views/szd_band_$view_corner.spef

set ::clock_tree_built 1
read_sdc $model_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name szd_band_$view_corner -cell_name szd_band \
  $results/views/szd_band_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $results/views/szd_band.lef
