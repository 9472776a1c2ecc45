# ==============================================================================
# setup.tcl
# Band partition settings by stage
# ==============================================================================

source flow/common/procs.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline holds the placed cells of the last routed layout at 62% of
# the core outside the SRAMs, with the die about 1.6 times taller than
# wide. The core runs from (4.80, 3.78) on the site grid and is 1890 sites
# by 384 rows, with 4.8 um to the die edge on both sides.
set die_area  {0 0 916.8 1459.08}
set core_area {4.8 3.78 912.0 1455.30}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Instance pattern, master, lower-left corner, orientation. The SRAMs have
# every signal pin on their south edge, so R90 faces the pins east, R270
# west and MX north.
set macro_places {
  {\.u_hist0\.u_macro$}  RM_IHPSG13_1P_256x64_c2_bm_bist    5.00  667.38  R90
  {\.u_hist1\.u_macro$}  RM_IHPSG13_1P_256x64_c2_bm_bist  337.76  667.38  R270
  {\.u_hist2\.u_macro$}  RM_IHPSG13_1P_256x64_c2_bm_bist  460.56  667.38  R90
  {\.u_hist3\.u_macro$}  RM_IHPSG13_1P_256x64_c2_bm_bist  793.32  667.38  R270
  {\.u_pairw\.u_macro$}  RM_IHPSG13_1P_512x64_c2_bm_bist  127.12    5.00  MX
}
# The kit's SRAMs draw their n-well 0.225 um past their outline, and the
# cells' n-well reaches past the row ends, so 2 um left 1.71 to 1.77 um of
# p-well between them, under the 1.8 um of rule NW.b1.
set keepout 2.5

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set band_area     {4.8 198.34 912.0 665.38}
set column_a_area {125.78 667.38 335.76 1455.30}
set column_b_area {581.34 667.38 791.32 1455.30}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set chain_pin_span   {206.0 656.88}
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

# Every net from a register column to the band crosses the banks' south
# edge (y = 667.38) between the banks, on Metal2 or Metal4 alone. Each lane
# therefore lies wholly on one side of it. The first lane of each column
# goes with half of the row register into the band under the column, and
# the other lanes into the column.
set column_a_guide {125.78 669.38 335.76 1455.30}
set column_b_guide {581.34 669.38 791.32 1455.30}
set band_a_guide   {125.78 400.0  335.76 665.38}
set band_b_guide   {581.34 400.0  791.32 665.38}
set place_density 0.62

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so no leaf buffer
# drives more than 8 sinks. The skew bound keeps the tree inside the
# partition's 0.4 ns share with room for routing.
set cts_cluster_size 8
set cts_max_skew     0.30
set cts_setup_margin 0.0

# Hold into the SRAMs needed 0.1 ns in hand to pass at sign-off.
set cts_hold_margin  0.10

# Stages after the tree read the constraints with the tree built, so that
# the port budgets count from the registers' mean arrival.
proc load_clocked_stage {stage {scan_enable free}} {
  set ::clock_tree_built 1
  load_stage $stage $scan_enable
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# About 1,160 nets cross the banks' south edge, all of them within the two
# register columns and on Metal2 or Metal4, which give 880 tracks each
# there. Metal2 and Metal4 therefore keep most of their capacity. Metal3
# carries the turns from the columns to the crossbar between them.
set route_adjustments {
  Metal2 0.15
  Metal3 0.30
  Metal4 0.05
  Metal5 0.15
}
set route_setup_margin 0.0
set route_hold_margin  0.10

set antenna_diode  sg13g2_antennanp
set antenna_margin 10

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The estimates' margin of 0.10 ns leaves many endpoints at exactly 0.10 ns
# after the route, so the ECO runs for hold under 0.105 ns on the extracted
# wires. A margin of 0.12 ns there, or before the route, took the placed
# cells over the area ceiling.
set eco_hold_entry  0.105
set eco_hold_margin 0.105

# The routed wires can leave an output port path with far less setup than
# the estimates gave (score_out at +0.018 ns on one layout), so the ECO
# also repairs setup below 0.3 ns, the release's bar.
set eco_setup_margin 0.3

# Decap cells break rule M1.b of the kit's deck, so the rows take plain fill.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules  $kit_platform/rcx_patterns.rules


# ------------------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------------------

# A grade of another clock keeps every setting above but those that its own
# settings file changes, so the stage scripts of this level serve it too.
set grade_settings flow/$::env(FLOW_LEVEL)/settings.tcl
if {$::env(FLOW_LEVEL) ne "szd_band" && [file exists $grade_settings]} {
  source $grade_settings
}
