# ============================================================================
# setup.tcl
# Top level settings by stage
# ============================================================================

source flow/common/procs.tcl

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The four partitions are one hardened block, read as its abstract and one
# timing view a corner beside the kit's views.
set band_master szd_band
set band_lef    $::env(BAND_LEF)
set band_lib    [dict create slow $::env(BAND_LIB_SLOW) fast $::env(BAND_LIB_FAST)]

rename lef_files kit_lef_files
proc lef_files {} {
  return [concat [kit_lef_files] [list $::band_lef]]
}

rename read_views read_kit_views
proc read_views {} {
  read_kit_views
  foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $::band_lib $corner]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is three times as wide as high. Its height is the partition's plus
# the south margin, the north rows and one row at each edge. The west strip
# includes the channel to u_band0. The east strip takes the rest of the
# width, because at 60 um the combiner filled the strip from end to end and
# missed the clock by 2 ns. Three north rows widen the die until the strip
# is about 170 um again.
set site_width   0.48
set row_height   3.78
set edge_rows    1
set south_rows   6
set north_rows   3
set channel      30.0
set west_strip   580.0
set aspect       3.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set state_sram   RM_IHPSG13_1P_512x64_c2_bm_bist
set weight_sram  RM_IHPSG13_1P_256x16_c2_bm_bist

# Orientations of each SRAM kind, for their supply grids
set state_orients  {R90 R270}
set weight_orients {MX}

# The SRAMs' n-well reaches 0.225 um past their outline, so rows stop 2.5 um
# from them to leave the 1.8 um of p-well that rule NW.b1 asks between
# n-wells of different nets.
set keepout      2.5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spans as shares of the partition height, measured from its south edge,
# which keeps the handshakes level with the units that serve them.
set west_pin_span  {0.20 0.45}
set east_pin_span  {0.20 0.45}
set edge_pin_layers {Metal3 Metal2}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers Metal1-TopMetal1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# A turned 512x64 SRAM carries its periphery supply (VDD!) on Metal4 pins
# only 38.8 um long, beside its pin edge. With 12 sets a partition pitch no
# VDD strap crossed that strip on u_state1, which was then fed only through
# its four VDD! pins that run the SRAM's full width. 14 sets put a VDD strap
# over the strip of both state SRAMs.
set strap_width   2.2
set strap_gap     4.0
set tm1_sets      14
set tm2_pitch     75.6
set tm2_offset    6.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.62
set scan_head_select   sg13g2_mux2_1

# A delay cell drives each scan output, because in flat timing the ports'
# budgets count from the mean arrival over the partitions' flops too, which
# read the last chain flop's hold at scan_out[1] 0.084 ns on a plain buffer.
set scan_out_driver    sg13g2_dlygate4sd1_1
set margin_guide_width 60.0
set margin_density     10
set channel_pin_reach  20.0
set combiner_span      {100.0 900.0}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too. The partition's own
# spread, with its SRAM clock pins, reaches 0.47 ns, so the top's part of
# the tree is held to 0.10 ns to keep the whole inside 0.6 ns.
set cts_cluster_size 8
set cts_max_skew     0.10
set cts_setup_margin 0.3
set cts_hold_margin  0.10

set partition_clock_buffer sg13g2_buf_4
set cts_tree_scripts       {}

# Stages after the tree read the constraints with the tree built, so that
# the port budgets count from the registers' mean arrival.
proc load_clocked_stage {stage {scan_enable free}} {
  set ::clock_tree_built 1
  load_stage $stage $scan_enable
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Every signal between the west strip, the channels and the east strip runs
# through the south margin on Metal3 and Metal5, so no layer gives up more
# than 30% of its capacity.
set route_adjustments {
  Metal2    0.30
  Metal3    0.30
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}
set route_setup_margin 0.3
set route_hold_margin  0.10

set antenna_diode  sg13g2_antennanp
set antenna_margin 20

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Setup slack at global route reads worse than on extracted wires, so a
# small miss there still routes and is left to the ECO.
set route_entry_miss 0.10

# Decap cells break rule M1.b of the kit's deck, so the rows take plain fill.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules  $kit_platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Detailed routing took up to 0.3 ns from the slack that global routing
# showed. The ECO repairs every path below 0.4 ns, to keep 0.3 ns at
# sign-off.
set eco_setup_margin 0.4
set eco_hold_entry   0.08
set eco_hold_margin  0.10

# ----------------------------------------------------------------------------
# Derivative tops
# ----------------------------------------------------------------------------

# A top of another outline keeps every setting above but those that its own
# settings file changes. The stage scripts of this level then serve it too.
set derivative_settings flow/$::env(FLOW_LEVEL)/settings.tcl
if {$::env(FLOW_LEVEL) ne "szd_top" && [file exists $derivative_settings]} {
  source $derivative_settings
}
