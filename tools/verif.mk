# ==============================================================================
# verif.mk
# Command lines of the verification scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The level's own synthesis script, with the inner stages kept as hints
SYNTH_WITH_STAGES := SYNTH_THREADS=$(THREADS) gatesyn tools/synth_stages.tcl

# Reads EQUIV_* from the environment; exits 0 proved, 1 differs, 2 otherwise
EQUIV_LEVEL  := EQUIV_THREADS=$(THREADS) tools/equiv.sh
EQUIV_WALL_S ?= 1800

# Glitch rule of the layout step, by level
EQUIV_GLITCH_RULE_szd_band := on
EQUIV_GLITCH_RULE_szd_top  := off

# ------------------------------------------------------------------------------
# Gate-level simulation
# ------------------------------------------------------------------------------

# Zero-delay models of the kit's cells, clock gates left out
CELL_MODELS := gatesyn models

# $(call scan_sim,FILE_LIST,DUT) runs the shift testbench; plusargs follow.
scan_sim = $(SIM) -nospecify --timescale 1ns/1ps -f $(1) --top scan_shift_tb -D SCAN_DUT=$(2)
