# ==============================================================================
# unmatched_constraint.sdc
# Partition constraints with one that matches nothing
# ==============================================================================

source constraints/szd_band_func.sdc

# Deliberately names a port that the partition does not have.
set_false_path -from [get_ports chain_in_missing]
