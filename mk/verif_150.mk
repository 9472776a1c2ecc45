# ==============================================================================
# verif_150.mk
# Project checks and figures of the 150 MHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Checks on the grade's layouts
# ------------------------------------------------------------------------------

# The 125 MHz checks run on a folder that shows the grade's partition and
# top as szd_band and szd_top, with the grade's macros, constraints and
# periods. Its databases are marked as up to date, so that no flow stage
# runs there.
VERIF_150_BUILD   := $(BUILD)/verif_150
VERIF_150_WATCHED  = $(addprefix $(BAND_150)/,final.odb synth.v views) \
                     $(addprefix $(TOP_150)/,final.odb synth.v final.spef)
VERIF_150_OLD     := $(foreach file,szd_top/final.odb szd_top/synth.v szd_band/final.odb szd_band/synth.v \
                       $(foreach corner,slow typ fast,szd_band/views/szd_band_$(corner).lib) szd_band/views/szd_band.lef, \
                       -o $(VERIF_150_BUILD)/$(file))
VERIF_150_MAKE     = $(MAKE) BUILD=$(VERIF_150_BUILD) STAGE_szd_top=final STAGE_szd_band=final \
                       GRADE_DEFINES=$(GRADE_150_DEFINES) SIM4_DEFINES=-D$(GRADE_150_DEFINES) \
                       SDC_FILES_szd_band="$(SDC_FILES_szd_band_150)" SDC_FILES_szd_top="$(SDC_FILES_szd_top_150)" \
                       FUNC_SDC_szd_band=constraints/szd_band_150_func.sdc \
                       FUNC_SDC_szd_top=constraints/szd_top_150_func.sdc \
                       FLAT_SDC_func=constraints/szd_top_150_flat.sdc \
                       TOP_VERILATOR_FLAGS="$(TOP_VERILATOR_FLAGS) -D$(GRADE_150_DEFINES)" \
                       BAND_VERILATOR_FLAGS="$(BAND_VERILATOR_FLAGS) -D$(GRADE_150_DEFINES)" \
                       TOP_SIM_DIR=$(VERIF_150_BUILD)/sim/top BAND_SIM_DIR=$(VERIF_150_BUILD)/sim/band \
                       TOP_PERIOD=+period_ns=6.666 BAND_PERIOD=+period_ns=6.666 $(VERIF_150_OLD)

# The layouts are read as they stand and never named as prerequisites, since
# their rules would start the flow. The folder is made anew when a layout file
# is newer than it, because the checks there take the databases as old.
verif-150-build:
	@for file in $(VERIF_150_WATCHED); do \
	  [ -e $$file ] || { echo "missing $$file"; exit 1; }; \
	done
	@if [ ! -e $(VERIF_150_BUILD)/ready ] || \
	    [ -n "$$(find -L $(VERIF_150_WATCHED) -newer $(VERIF_150_BUILD)/ready -print -quit)" ]; then \
	  rm -rf $(VERIF_150_BUILD) && mkdir -p $(VERIF_150_BUILD); \
	  ln -s $(abspath $(BAND_150)) $(VERIF_150_BUILD)/szd_band; \
	  ln -s $(abspath $(TOP_150)) $(VERIF_150_BUILD)/szd_top; \
	  touch $(VERIF_150_BUILD)/ready; \
	fi

# Equivalence, scan shift, flat timing in both modes, clock figures and
# scan_en arrival, then the benches' lane counts, four-state and clock-gate
# runs, as make signoff runs them at 125 MHz
verif-150: verif-150-build
	$(VERIF_150_MAKE) equiv-band equiv-top scan-band scan-top flat-timing clock-figures scan-enable-arrival
	$(VERIF_150_MAKE) sim-top-lanes sim-band-lanes sim-top-4state sim-band-4state sim-band-gates sim-top-gates

.PHONY: verif-150-build verif-150

# Flat timing and clock figures alone, for the hand-off package
verif-150-flat: verif-150-build
	$(VERIF_150_MAKE) flat-timing clock-figures

.PHONY: verif-150-flat

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

# Bench, coverage and mutants of both levels at 150 MHz from the sources, the
# grade's whole flow, the constraints and taps of its placements, its
# abstract and floorplan checks with their fault cases, and its own checks
ci-150:
	for level in szd_band_150 szd_top_150; do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI)/$$level-function; \
	done
	$(MAKE) szd_band_150-all
	$(MAKE) szd_top_150-all
	for level in szd_band_150 szd_top_150; do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.def -j $(THREADS) \
	    --out $(CI)/$$level-early; \
	done
	$(MAKE) lef-compare-150 lef-compare-fails check-floorplan-band-150 check-floorplan-band-150-final \
	  check-floorplan-grade-fails
	$(MAKE) verif-150

.PHONY: ci-150

# ------------------------------------------------------------------------------
# Directed RTL mutants of the grade
# ------------------------------------------------------------------------------

# Sign-off's draw on the grade leaves the same clock-gate and row-phase
# survivors as at 125 MHz. The directed cases of make mutants-rtl run here on
# the grade's RTL and period, with the clock-gate checks; every one must be
# caught.
RTL_MUTANTS_150_DIR := $(BUILD)/sim/mutants_150

.PHONY: mutants-rtl-150
mutants-rtl-150: $(RTL_MUTANTS) scripts/rtl_mutants.py
	$(PYTHON) scripts/rtl_mutants.py --cases $< --out $(RTL_MUTANTS_150_DIR)/band --verilator "$(VERILATOR)" \
	  --level band --bench-top szd_band_tb --period 6.666 \
	  --flags "$(BAND_VERILATOR_FLAGS) -D$(GRADE_150_DEFINES) -DSZD_GATE_CHECKS" \
	  --files "$(BAND_PKG) $(BAND_COMMON) $(BAND_RTL) $(BAND_KIT) $(BAND_MODEL) $(BAND_BENCH)"
	$(PYTHON) scripts/rtl_mutants.py --cases $< --out $(RTL_MUTANTS_150_DIR)/top --verilator "$(VERILATOR)" \
	  --level top --bench-top szd_top_tb --period 6.666 --jobs 3 \
	  --flags "$(TOP_VERILATOR_FLAGS) -D$(GRADE_150_DEFINES) -DSZD_GATE_CHECKS" \
	  --files "$(TOP_PKG) $(TOP_COMMON) $(TOP_RTL) $(TOP_KIT) $(TOP_MODEL) $(TOP_BENCH)"
