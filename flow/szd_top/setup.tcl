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
# the south margin and one row at each edge. The west strip includes the
# channel to u_band0. The east strip takes the rest of the width, about
# 170 um, because at 60 um the combiner filled the strip from end to end and
# missed the clock by 2 ns.
set site_width   0.48
set row_height   3.78
set edge_rows    1
set south_rows   6
set channel      30.0
set west_strip   580.0
set aspect       3.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set state_sram   RM_IHPSG13_1P_512x64_c2_bm_bist
set weight_sram  RM_IHPSG13_1P_256x16_c2_bm_bist
set keepout      2.0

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

set strap_width   2.2
set strap_gap     4.0
set tm1_sets      12
set tm2_pitch     75.6
set tm2_offset    6.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.62
set margin_guide_width 60.0
set combiner_span      {100.0 900.0}
