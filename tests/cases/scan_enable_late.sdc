# ==============================================================================
# scan_enable_late.sdc
# Partition constraints with scan_en arriving one shift cycle late
# ==============================================================================

source constraints/szd_band_func.sdc

# The tester would change scan_en a whole shift cycle after the clock edge,
# so the protocol's five cycles can't cover the tree.
set_input_delay {*}$outside -max 40.0 [get_ports scan_en]
