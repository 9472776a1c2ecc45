# ============================================================================
# place.tcl
# Top repair and detailed placement
# ============================================================================

source flow/szd_top/setup.tcl
load_stage global

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

save_stage placed
