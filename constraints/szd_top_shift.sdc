# ==============================================================================
# szd_top_shift.sdc
# Detector top level, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds scan_en high, so every flop loads its scan input and every
# clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Boundary cells
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {acq_ready scan_out*}]
set_load 0.050 [get_ports {det_valid det_data*}]

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 12.0 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min  0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 12.0 [all_outputs]
set_output_delay {*}$outside -min  0.0 [all_outputs]
