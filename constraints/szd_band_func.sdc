# ==============================================================================
# szd_band_func.sdc
# Band partition, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 8.0 [get_ports clk]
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
# Ports
# ------------------------------------------------------------------------------

source constraints/szd_band_ports.sdc
