# ==============================================================================
# szd_band_150_func.sdc
# Band partition, 150 MHz grade, functional mode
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
# Pair-weight SRAM
# ------------------------------------------------------------------------------

# The grade reads u_pairw in two cycles. The read register loads only at the
# second edge after the read access and the macro takes no access in between,
# which an assertion in the pair-weight RTL checks in every testbench run.
set pairw_macro [get_cells u_pair_weights.u_pairw.u_macro]
set_multicycle_path -setup 2 -from $pairw_macro
set_multicycle_path -hold  1 -from $pairw_macro

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source constraints/szd_band_150_ports.sdc
