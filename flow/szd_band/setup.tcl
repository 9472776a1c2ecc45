# ==============================================================================
# setup.tcl
# Band partition settings by stage
# ==============================================================================

source flow/common/procs.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Rows start on the site grid from the die corner, so the core runs from
# (4.80, 3.78), the grid point nearest (5, 5) that keeps u_hist0 and u_pairw
# inside it. It is 1896 sites by 388 rows.
set die_area  {0 0 920.0 1474.2}
set core_area {4.8 3.78 914.88 1470.42}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Instance pattern, master, lower-left corner, orientation. The SRAMs have
# every signal pin on their south edge, so R90 faces the pins east, R270
# west and MX north.
set macro_places {
  {\.u_hist0\.u_macro$}  RM_IHPSG13_1P_256x64_c2_bm_bist    5.0  682.5  R90
  {\.u_hist1\.u_macro$}  RM_IHPSG13_1P_256x64_c2_bm_bist  339.2  682.5  R270
  {\.u_hist2\.u_macro$}  RM_IHPSG13_1P_256x64_c2_bm_bist  462.0  682.5  R90
  {\.u_hist3\.u_macro$}  RM_IHPSG13_1P_256x64_c2_bm_bist  796.2  682.5  R270
  {\.u_pairw\.u_macro$}  RM_IHPSG13_1P_512x64_c2_bm_bist  130.0    5.0  MX
}
set keepout 2.0

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set band_area     {4.8 198.34 914.88 680.5}
set column_a_area {125.78 682.5 337.2 1470.42}
set column_b_area {582.78 682.5 794.2 1470.42}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set chain_pin_span   {206.0 672.0}
set chain_pin_layers {Metal3 Metal5}
set south_pin_span   {15.0 115.0}
set south_pin_layers {Metal2 Metal4}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers Metal1-Metal5
set supply_pin_layer TopMetal1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The lane guides cover a register column and reach into the band under it,
# where the lanes meet the crossbar and the scorer.
set column_a_guide {125.78 482.5 337.2 1470.42}
set column_b_guide {582.78 482.5 794.2 1470.42}
set place_density 0.62
