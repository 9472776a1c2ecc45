# ==============================================================================
# tracks.tcl
# Routing tracks on the cell pin grid
# ==============================================================================

# The kit's own pitches miss the cells' pin grid. Tracks on Metal1 to Metal5
# run at 0.48 in x and 0.42 in y from the core corner, which puts them over
# the pins of every cell in the rows.
set core [[block] getCoreArea]
set x_offset [microns [expr {[$core xMin] % [database_units 0.48]}]]
set y_offset [microns [expr {[$core yMin] % [database_units 0.42]}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset $x_offset -y_offset $y_offset
}
make_tracks TopMetal1
make_tracks TopMetal2
