# ==============================================================================
# place.tcl
# Band partition electrical repair and detailed placement
# ==============================================================================

source flow/szd_band/setup.tcl
load_stage global

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

save_stage placed
