# ==============================================================================
# szd_band_shift.sdc
# Band partition, scan shift mode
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
# Ports
# ------------------------------------------------------------------------------

set port_mode shift
source constraints/szd_band_ports.sdc
