# ==============================================================================
# reports.tcl
# Band partition timing, area and density after placement
# ==============================================================================

source flow/szd_band/setup.tcl
source flow/szd_band/summary.tcl
load_stage placed held
estimate_parasitics -placement

report_timing_summary place

# The 512x64 read path is the tightest by construction, so it is reported
# by name whatever the worst path is.
set weights [lindex [insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist] 0]
report_checks -path_delay max -corner slow -through [get_pins "[$weights getName]/A_DOUT*"] \
  -group_path_count 5 -digits 3 > $reports/place_pairw.txt

report_area_summary place
