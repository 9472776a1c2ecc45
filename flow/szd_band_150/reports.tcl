# ==============================================================================
# reports.tcl
# 150 MHz partition: the partition's reports stage
# ==============================================================================

source flow/szd_band/reports.tcl
