# ==============================================================================
# tools.mk
# Tool command lines with pinned thread counts
# ==============================================================================

THREADS := 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The script reads SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_APART,
# SYNTH_NETLIST and SYNTH_REPORTS from the environment.
SYNTH         := SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl
SYNTH_VERSION := gatesyn 0.19.0

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

# Followed by one flow script; the script reads FLOW_LEVEL, FLOW_RESULTS and
# FLOW_SDC from the environment.
PNR         := laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION := laypnr 0.25.0

# Detailed routing, also within an ECO, is allowed twice the threads.
ROUTE_THREADS := 8
PNR_ROUTE     := laypnr -threads $(ROUTE_THREADS) -no_splash -exit

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIM            := poppy sim --threads $(THREADS) --build-threads $(THREADS)
SIM_VERILATE   := poppy verilate --build-jobs $(THREADS)
SIM_VERSION    := poppy 2026-12-14
EQUIV          := eqcheck --threads $(THREADS)
EQUIV_VERSION  := eqcheck 0.14.0

# Four-state simulation of the top bench, from the file list that
# mk/sim.mk writes. SIM4_DEFINES adds the macros of a speed grade.
SIM4_DEFINES ?=
SIM4 = poppy sim --threads 1 --build-threads 3 -DFUNCTIONAL $(SIM4_DEFINES) -f $(SIM4_FILES) --top $(SIM4_TOP)
