# ============================================================================
# grid.tcl
# Top power grid
# ============================================================================

source flow/szd_top/setup.tcl
load_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Partition keep-off
# ----------------------------------------------------------------------------

# TopMetal1 over a partition belongs to the partition's own grid. A routing
# blockage there keeps the top's straps and signals off it, and the top
# reaches the partition's TopMetal1 pins from TopMetal2 only.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set band_x {}
foreach inst [insts_of_master $band_master] {
  set box [$inst getBBox]
  odb::dbObstruction_create [block] $tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  lappend band_x [microns [$box xMin]]
}
set band_x [lsort -unique -real $band_x]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 sets repeat at a whole fraction of the partition pitch and are
# centred on the channel west of u_band0. One set then lies in the middle of
# every channel, where the rail pieces between partitions have no other way
# up, and the east strip gets one too.
set core_x0 [microns [[[block] getCoreArea] xMin]]
set band_pitch [expr {[lindex $band_x 1] - [lindex $band_x 0]}]
set tm1_pitch [expr {round($band_pitch / $tm1_sets / 0.01) * 0.01}]
set channel_middle [expr {[lindex $band_x 0] - $channel / 2}]
set tm1_offset [expr {fmod($channel_middle - $strap_gap / 2 - $strap_width / 2 - $core_x0, $tm1_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_gap \
  -pitch $tm1_pitch -offset $tm1_offset
# The first TopMetal2 set lies in the south margin, whose TopMetal1 pieces
# under the partitions reach no other strap.
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_gap \
  -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The turned state SRAMs carry their Metal4 supply pins east to west, under
# the TopMetal1 straps.
define_pdn_grid -name state -macro -cells [list $state_sram] \
  -orient $state_orients -grid_over_boundary
add_pdn_connect -grid state -layers {Metal4 TopMetal1}

# The flat weight SRAM keeps its Metal4 pins upright, parallel to TopMetal1,
# so the TopMetal2 straps above reach them through a via stack.
define_pdn_grid -name weights -macro -cells [list $weight_sram] \
  -orient $weight_orients -grid_over_boundary
add_pdn_connect -grid weights -layers {Metal4 TopMetal2}

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------

define_pdn_grid -name partition -macro -cells [list $band_master] -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
