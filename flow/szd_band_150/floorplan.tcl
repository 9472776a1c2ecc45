# ==============================================================================
# floorplan.tcl
# 150 MHz partition: the partition's floorplan stage
# ==============================================================================

source flow/szd_band/floorplan.tcl
