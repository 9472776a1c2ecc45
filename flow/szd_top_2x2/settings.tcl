# ============================================================================
# settings.tcl
# Settings of the 2x2 derivative top that differ from the row top's
# ============================================================================

# The derivative's netlist is the row top's design, szd_top, with the onset
# change. Its results stay in the derivative's own folder.
set level szd_top

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two rows of two partitions. The west strip holds every top unit and the
# three SRAMs, and includes a 30 um channel margin to u_band0 and u_band3.
# The east strip holds the hop from u_band1 to u_band2. One row lies between
# the core's south and north edges and the partitions. The sizes are derived
# in the design plan's section on the 2x2 derivative.
set channel      30.0
set row_channel  30.0
set west_strip   400.0
set east_strip   60.0
set south_rows   1
set north_rows   1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Both state SRAMs stand turned against the west edge, one above the other,
# their pins facing east into the strip. The weight SRAM lies flat below
# them, its pins facing south.
set state_orients  {R90}
set weight_orients {R0}
set sram_gap       5.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West edge spans from the south partition row's south edge, in um. The
# detection pins lie level with u_band3's chain outputs, which the combiner
# takes; the acquisition pins just above them, below the weight SRAM.
set scan_pin_span {600.0 790.0}
set det_pin_span  {800.0 1030.0}
set clock_pin_y   1045.0
set acq_pin_span  {1070.0 1240.0}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The channels between the partitions hold hop wires, their buffers, the
# partitions' clock entries and the scan hops. Outside the side pins'
# spans the column channel is closed.
set channel_pin_reach 20.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_tree_scripts {flow/szd_top_2x2/sram_clock.tcl}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group: each master and its count. The inputs are tied low, a flop's
# reset high, and no tie cell drives more than spare_tie_fanout inputs, the
# kit's fanout limit of 8 less one.
set spare_group {
  sg13g2_inv_2     2
  sg13g2_nand2_2   2
  sg13g2_nor2_2    2
  sg13g2_a21oi_2   1
  sg13g2_o21ai_1   1
  sg13g2_mux2_2    1
  sg13g2_xor2_1    1
  sg13g2_buf_4     2
  sg13g2_sdfrbp_1  2
}
set spare_tie_low   sg13g2_tielo
set spare_tie_high  sg13g2_tiehi
set spare_tie_fanout 7

# Group centres: a grid of columns and rows over the west strip's cells, and
# groups in the east strip level with the hop pins and at the crossing of
# the channels.
set spare_west_columns 2
set spare_west_rows    7
