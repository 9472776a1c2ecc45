# ==============================================================================
# views.tcl
# Partition abstract and timing view of one corner
# ==============================================================================

# Each corner's view is written in a session that holds that corner alone,
# because with several corners loaded the fast view takes the slow corner's
# clock-to-output times. The caller sets view_corner.
source flow/szd_band/setup.tcl
read_db $results/placed.odb
foreach file [liberty_files $view_corner] {
  read_liberty $file
}
read_constraints
estimate_parasitics -placement

file mkdir $results/views
write_timing_model -library_name szd_band_$view_corner -cell_name szd_band \
  $results/views/szd_band_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $results/views/szd_band.lef
