# ============================================================================
# floorplan.tcl
# Top outline, partition row, SRAMs, pins and scan swap
# ============================================================================

source flow/szd_top/setup.tcl
load_netlist

# Synthesis buffers nets for an estimate that placement replaces.
remove_buffers

source flow/szd_top/floorplan_procs.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set partitions [by_name [insts_of_master $band_master]]
if {[llength $partitions] != 4} {
  error "floorplan: [llength $partitions] instances of $band_master"
}
set band [[ord::get_db] findMaster $band_master]
set band_width  [microns [$band getWidth]]
set band_height [microns [$band getHeight]]

set edge_margin [expr {$edge_rows * $row_height}]
set core_x0     [snap $edge_margin $site_width]
set shift_x [expr {fmod(fmod($core_x0, 0.48) - fmod([pin_centre $band "scan_in\[0\]" x], 0.48) + 0.96, 0.48)}]
set shift_y [expr {fmod(fmod($edge_margin, 0.42) - fmod([pin_centre $band chain_in_valid y], 0.42) + 0.84, 0.42)}]

set band_y      [expr {[snap_down [expr {$edge_margin + $south_rows * $row_height}] 0.42] + $shift_y}]
set core_y1     [expr {$edge_margin + [snap_up [expr {$band_y + $band_height + $north_rows * $row_height - $edge_margin}] $row_height]}]
set die_height  [expr {$core_y1 + $edge_margin}]
set die_width   [snap [expr {$aspect * $die_height}] $site_width]
set core_x1     [expr {$die_width - $core_x0}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $edge_margin $core_x1 $core_y1] \
  -site CoreSite
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

# The instances stand in a row, all R0, so that the east pins of one face
# the west pins of the next across the channel.
set band_pitch [snap_down [expr {$band_width + $channel}] 0.48]
set band_x0 [expr {[snap [expr {$core_x0 + $west_strip}] 0.48] + $shift_x}]

set index 0
foreach inst $partitions {
  place_fixed $inst [expr {$band_x0 + $index * $band_pitch}] $band_y R0
  incr index
}

set band_x1 [expr {$band_x0 + 3 * $band_pitch + $band_width}]
if {$band_x1 > $core_x1} {
  error "floorplan: the partition row ends at $band_x1 um, beyond the core"
}
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2), partition %.2f x %.2f um, pitch %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] $band_width $band_height $band_pitch]
puts [format "floorplan: west strip %.2f um, east strip %.2f um, south margin %.2f um" \
  [expr {$band_x0 - $core_x0}] [expr {$core_x1 - $band_x1}] $band_y]

# ----------------------------------------------------------------------------
# West strip SRAMs
# ----------------------------------------------------------------------------

# The state SRAMs stand turned in the north part of the west strip, their
# pins facing the register column between them: u_state0 against the west
# edge with its pins east, u_state1 a channel short of u_band0 with its pins
# west.
set state_srams [by_name [insts_of_master $state_sram]]
set state [[ord::get_db] findMaster $state_sram]
set state_width  [microns [$state getHeight]]
set state_height [microns [$state getWidth]]
set state_y [expr {$core_y1 - $state_height}]
place_fixed [lindex $state_srams 0] $core_x0 $state_y R90
place_fixed [lindex $state_srams 1] \
  [snap_down [expr {$band_x0 - $channel - $state_width}] $site_width] $state_y R270

# The band-power weight SRAM lies flat in the south-west corner with its pins
# facing north into the spectral unit.
set weight_srams [insts_of_master $weight_sram]
place_fixed [lindex $weight_srams 0] $core_x0 $edge_margin MX

foreach inst [insts_of_master RM_*] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: [$inst getName] has no place"
  }
}

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

sram_keepouts

source flow/szd_top/pins.tcl

# The swap must come before the power grid, which the kit's own scan command
# does not survive either.
source flow/common/scan_swap.tcl

save_stage floorplan
