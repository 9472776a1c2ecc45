# ==============================================================================
# szd_top_150_func.sdc
# Detector top level, 150 MHz grade, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 6.666 [get_ports clk]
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

# Functional operation holds scan_en low, so every flop loads its data input
# and the clock gates follow their enables. Shift times the scan paths.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Filter state SRAMs
# ------------------------------------------------------------------------------

# The grade reads u_state0 and u_state1 in two cycles. Each read register
# loads only at the second edge after its read access and the macro takes no
# access in between, which an assertion in the spectral RTL checks in every
# testbench run.
set state_macros [get_cells {u_spectral.u_state0.u_macro u_spectral.u_state1.u_macro}]
set_multicycle_path -setup 2 -from $state_macros
set_multicycle_path -hold  1 -from $state_macros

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

# Acquisition, from the abutting front end
set acq_inputs  [get_ports {acq_valid acq_data*}]
set acq_outputs [get_ports acq_ready]

set_input_delay  {*}$outside -max 3.2 $acq_inputs
set_input_delay  {*}$outside -min 0.0 $acq_inputs
set_output_delay {*}$outside -max 3.2 $acq_outputs
set_output_delay {*}$outside -min 0.0 $acq_outputs

# Detection, to the controller across the die
set det_inputs  [get_ports det_ready]
set det_outputs [get_ports {det_valid det_data*}]

set_input_delay  {*}$outside -max 4.0 $det_inputs
set_input_delay  {*}$outside -min 0.0 $det_inputs
set_output_delay {*}$outside -max 4.0 $det_outputs
set_output_delay {*}$outside -min 0.0 $det_outputs

# Reset and scan, half the period
set side_inputs  [get_ports {rst_n scan_en scan_in*}]
set side_outputs [get_ports scan_out*]

set_input_delay  {*}$outside -max 3.3 $side_inputs
set_input_delay  {*}$outside -min 0.0 $side_inputs
set_output_delay {*}$outside -max 3.3 $side_outputs
set_output_delay {*}$outside -min 0.0 $side_outputs
