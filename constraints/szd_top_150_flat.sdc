# ==============================================================================
# szd_top_150_flat.sdc
# Both levels of the 150 MHz grade as one, functional mode
# ==============================================================================

source constraints/szd_top_150_func.sdc

# ------------------------------------------------------------------------------
# Pair-weight SRAMs
# ------------------------------------------------------------------------------

# Flat timing sees the partitions' own cells, so their two-cycle pair-weight
# reads take the multicycle path of the partition's constraints.
set pairw_macros [get_cells u_band*/u_pair_weights.u_pairw.u_macro]
set_multicycle_path -setup 2 -from $pairw_macros
set_multicycle_path -hold  1 -from $pairw_macros
