# ==============================================================================
# grid.tcl
# Band partition power grid
# ==============================================================================

source flow/szd_band/setup.tcl
load_stage floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the partition's supply pins, which the top joins
# from TopMetal2. They run over the SRAM strips as well as the logic.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The turned history banks carry their supply pins east to west on Metal4,
# so the core's TopMetal1 straps cross them directly.
define_pdn_grid -name history -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -orient {R90 R270} -grid_over_boundary
add_pdn_connect -grid history -layers {Metal4 TopMetal1}

# The flat pair-weight SRAM keeps its Metal4 pins upright, so Metal5 straps
# cross them and the TopMetal1 straps cross the Metal5 ones.
define_pdn_grid -name weights -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -orient {MX} -grid_over_boundary
add_pdn_stripe -grid weights -layer Metal5 -width 2.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid weights -layers {Metal4 Metal5}
add_pdn_connect -grid weights -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
