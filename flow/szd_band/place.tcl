# ==============================================================================
# place.tcl
# Band partition port buffers, repair and detailed placement
# ==============================================================================

source flow/szd_band/setup.tcl
load_stage global

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port meets a buffer of its own, which later repairs must
# neither remove nor merge into the logic behind it.
buffer_ports
set port_buffers 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in [lmap cell [get_lib_cells */sg13g2_buf_*] {get_name $cell}]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "place: $port_buffers port buffers kept"

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

save_stage placed
