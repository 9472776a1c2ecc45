# ==============================================================================
# synth_top.mk
# Top synthesis command around the hardened partition
# ==============================================================================

# The script reads SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_NETLIST,
# SYNTH_REPORTS, SYNTH_PARTITION and SYNTH_PARTITION_LIB from the environment.
SYNTH_AROUND_PARTITION := SYNTH_THREADS=$(THREADS) gatesyn tools/synth_top.tcl
