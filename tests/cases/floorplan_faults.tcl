# ==============================================================================
# floorplan_faults.tcl
# Flow settings with a narrow keep-out and high signal layers
# ==============================================================================

set keepout 1.0
set signal_layers Metal1-TopMetal1
set supply_pin_layer TopMetal1
