# ==============================================================================
# szd_band_150_ports.sdc
# Partition port budgets of the 150 MHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Boundary cells
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

# The top's branch to each partition's clk pin is budgeted at 2.4 ns, which
# leaves 2.7 ns of the 5.1 ns insertion delay to the partition's own tree.
set_clock_latency -source 2.4 [get_clocks clk]

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The grade keeps 3.0 ns inside the partition on each side of a hop, as the
# 125 MHz budget does, and gives reset, band tie-off and scan half the
# period, as the top does.
set chain_budget 3.666
set side_budget  3.3

# Chain bus and score chain. The negative minimum output delay makes every
# output path hold 0.3 ns against the skew between port registers of
# abutting instances, which flat timing measured at 0.227 ns at most.
set chain_inputs  [get_ports {chain_in_* score_in*}]
set chain_outputs [get_ports {chain_out_* score_out*}]

set_input_delay  {*}$outside -max $chain_budget $chain_inputs
set_input_delay  {*}$outside -min  0.0 $chain_inputs
set_output_delay {*}$outside -max $chain_budget $chain_outputs
set_output_delay {*}$outside -min -0.3 $chain_outputs

# Reset, band tie-off and scan
set side_inputs  [get_ports {rst_n band_id* scan_en scan_in*}]
set side_outputs [get_ports {scan_out*}]

set_input_delay  {*}$outside -max $side_budget $side_inputs
set_input_delay  {*}$outside -min  0.0 $side_inputs
set_output_delay {*}$outside -max $side_budget $side_outputs
set_output_delay {*}$outside -min -0.3 $side_outputs
