# ==============================================================================
# floorplan.tcl
# Band partition outline, SRAMs, pins and scan swap
# ==============================================================================

source flow/szd_band/setup.tcl
load_netlist

# Synthesis buffers nets for an estimate that placement replaces.
remove_buffers

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/common/tracks.tcl

source flow/szd_band/macros.tcl
source flow/szd_band/pins.tcl

# Scan flops go in before the power grid, as OpenROAD's own scan replacement
# crashes once a grid is built.
source flow/common/scan_swap.tcl

# Every SRAM read register takes the macro's output with no cell between,
# so no repair may buffer these nets.
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*"] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $sram_outputs]

save_stage floorplan
