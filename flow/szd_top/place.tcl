# ============================================================================
# place.tcl
# Top repair and detailed placement
# ============================================================================

source flow/szd_top/setup.tcl
load_stage global

estimate_parasitics -placement

# Sign-off wants a buffer at every port that switches, and repair leaves
# ports whose nets are short without one.
buffer_ports -inputs -outputs

set scan_out_master [[ord::get_db] findMaster $scan_out_driver]
foreach bterm [[block] getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster $scan_out_master
    }
  }
}
repair_design
repair_timing -setup

# Timing repair rebuffers the scan enable past the fanout limit of 8.
repair_design
detailed_placement
optimize_mirroring
check_placement

save_stage placed
