# ============================================================================
# floorplan.tcl
# 2x2 derivative outline, partitions, SRAMs, pins and scan swap
# ============================================================================

source flow/szd_top/setup.tcl
source flow/szd_top/floorplan_procs.tcl
load_netlist

# Synthesis buffers nets for an estimate that placement replaces.
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# u_band0 and u_band1 form the north row in R0, u_band2 (east) and u_band3
# (west) the south row in R180, so that the chain snakes from the west
# strip through u_band0 and u_band1, down the east strip to u_band2, through
# u_band3 and back to the west strip.
set partitions [by_name [insts_of_master $band_master]]
if {[llength $partitions] != 4} {
  error "floorplan: [llength $partitions] instances of $band_master"
}
lassign $partitions band0 band1 band2 band3
set band [[ord::get_db] findMaster $band_master]
set band_width  [microns [$band getWidth]]
set band_height [microns [$band getHeight]]

# Each row's origin puts its own side and scan pins on the top's tracks,
# which start at the core corner: in R0 a pin lies at origin + offset, in
# R180 at origin + size - offset.
set edge_margin [expr {$edge_rows * $row_height}]
set core_x0     [snap $edge_margin $site_width]
proc grid_shift {origin offset step} {
  return [expr {fmod(fmod($origin - $offset, $step) + 2 * $step, $step)}]
}
set scan_x  [pin_centre $band "scan_in\[0\]" x]
set chain_y [pin_centre $band chain_in_valid y]
set shift_x_r0   [grid_shift [expr {fmod($core_x0, 0.48)}] $scan_x 0.48]
set shift_x_r180 [grid_shift [expr {fmod($core_x0, 0.48)}] [expr {$band_width - $scan_x}] 0.48]
set shift_y_r0   [grid_shift [expr {fmod($edge_margin, 0.42)}] $chain_y 0.42]
set shift_y_r180 [grid_shift [expr {fmod($edge_margin, 0.42)}] [expr {$band_height - $chain_y}] 0.42]

set south_y [expr {[snap_down [expr {$edge_margin + $south_rows * $row_height}] 0.42] + $shift_y_r180}]
set north_y [expr {[snap_down [expr {$south_y + $band_height + $row_channel}] 0.42] + $shift_y_r0}]
if {$north_y - $south_y - $band_height > $row_channel} {
  set north_y [expr {$north_y - 0.42}]
}
set core_y1    [expr {$edge_margin + [snap_up [expr {$north_y + $band_height + $north_rows * $row_height - $edge_margin}] $row_height]}]
set die_height [expr {$core_y1 + $edge_margin}]

set west_x [expr {[snap_down [expr {$core_x0 + $west_strip}] 0.48] + $shift_x_r0}]
set east_x [expr {[snap_down [expr {$west_x + $band_width + $channel}] 0.48]}]
if {$east_x - $west_x - $band_width > $channel} {
  set east_x [expr {$east_x - 0.48}]
}
set core_x1   [snap_up [expr {$east_x + $band_width + $east_strip}] $site_width]
set die_width [expr {$core_x1 + $core_x0}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $edge_margin $core_x1 $core_y1] \
  -site CoreSite
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

# R180 moves the scan pins from the west end of the south edge to the east
# end of the north edge, so the south row keeps the columns' x but lands its
# pins on the grid by its own shift.
set r180_dx [expr {$shift_x_r180 - $shift_x_r0}]
place_fixed $band0 $west_x $north_y R0
place_fixed $band1 $east_x $north_y R0
place_fixed $band2 [expr {$east_x + $r180_dx}] $south_y R180
place_fixed $band3 [expr {$west_x + $r180_dx}] $south_y R180

puts [format "floorplan: die %.2f x %.2f um (%.3f mm2, %.3f:1), partition %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
  [expr {$die_height / $die_width}] $band_width $band_height]
puts [format "floorplan: columns at %.2f and %.2f um (channel %.2f um), rows at %.2f and %.2f um (channel %.2f um)" \
  $west_x $east_x [expr {$east_x - $west_x - $band_width}] $south_y $north_y \
  [expr {$north_y - $south_y - $band_height}]]
puts [format "floorplan: west strip %.2f um, east strip %.2f um" \
  [expr {$west_x - $core_x0}] [expr {$core_x1 - $east_x - $band_width}]]

# ----------------------------------------------------------------------------
# West strip SRAMs
# ----------------------------------------------------------------------------

# The state SRAMs stand turned against the west edge at the north end, one
# above the other, their pins facing east. The weight SRAM lies flat below
# them, its pins facing south into the strip.
set state_srams [by_name [insts_of_master $state_sram]]
set state [[ord::get_db] findMaster $state_sram]
set state_height [microns [$state getWidth]]
set state0_y [snap_down [expr {$core_y1 - $state_height}] 0.01]
set state1_y [snap_down [expr {$state0_y - $sram_gap - $state_height}] 0.01]
place_fixed [lindex $state_srams 0] $core_x0 $state0_y R90
place_fixed [lindex $state_srams 1] $core_x0 $state1_y R90

set weight_srams [insts_of_master $weight_sram]
set weight [[ord::get_db] findMaster $weight_sram]
set weight_y [snap_down [expr {$state1_y - $sram_gap - [microns [$weight getHeight]]}] 0.01]
place_fixed [lindex $weight_srams 0] $core_x0 $weight_y R0

foreach inst [insts_of_master RM_*] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: [$inst getName] has no place"
  }
}
puts [format "floorplan: SRAMs from %.2f um up, %.2f um above the south row" $weight_y [expr {$weight_y - $south_y}]]

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

sram_keepouts

source flow/szd_top_2x2/pins.tcl

# The swap must come before the power grid, which the kit's own scan command
# does not survive either.
source flow/common/scan_swap.tcl

save_stage floorplan
