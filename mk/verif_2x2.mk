# ==============================================================================
# verif_2x2.mk
# Project checks and figures of the 2x2 derivative top
# ==============================================================================

# ------------------------------------------------------------------------------
# Checks on the 2x2 layout
# ------------------------------------------------------------------------------

# The release's checks run on a folder that shows the 2x2 top as szd_top
# beside release 1.2's partition, with the onset ECO's patched sources as the
# top's RTL. Its databases are marked as up to date, so that no flow stage
# runs there.
TOP_2X2_VERIF_BUILD := $(BUILD)/verif_2x2
TOP_2X2_LINKS       := final.odb final.def final.v final.spef synth.v views
TOP_2X2_WATCHED      = $(addprefix $(TOP_2X2)/,$(TOP_2X2_LINKS)) \
                       $(addprefix $(BUILD)/szd_band/,final.odb synth.v views)
TOP_2X2_VERIF_OLD   := $(foreach file,szd_top/final.odb szd_top/synth.v szd_band/final.odb szd_band/synth.v \
                         $(foreach corner,slow typ fast,szd_band/views/szd_band_$(corner).lib) szd_band/views/szd_band.lef, \
                         -o $(TOP_2X2_VERIF_BUILD)/$(file))
TOP_2X2_VERIF_MAKE   = $(MAKE) BUILD=$(TOP_2X2_VERIF_BUILD) STAGE_szd_top=final STAGE_szd_band=final \
                         SOURCES_szd_top="$(SOURCES_szd_top_onset)" $(TOP_2X2_VERIF_OLD)

# The layouts are read as they stand and never named as prerequisites, since
# their rules would start the flow. The folder is made anew when a layout file
# is newer than it, because the checks there take the databases as old.
verif-2x2-build:
	@for file in $(TOP_2X2_WATCHED); do \
	  [ -e $$file ] || { echo "missing $$file"; exit 1; }; \
	done
	@if [ ! -e $(TOP_2X2_VERIF_BUILD)/ready ] || \
	    [ -n "$$(find -L $(TOP_2X2_WATCHED) -newer $(TOP_2X2_VERIF_BUILD)/ready -print -quit)" ]; then \
	  rm -rf $(TOP_2X2_VERIF_BUILD) && mkdir -p $(TOP_2X2_VERIF_BUILD)/szd_top; \
	  ln -s $(abspath $(BUILD)/szd_band) $(TOP_2X2_VERIF_BUILD)/szd_band; \
	  for file in $(TOP_2X2_LINKS); do \
	    ln -s $(abspath $(TOP_2X2))/$$file $(TOP_2X2_VERIF_BUILD)/szd_top/$$file; \
	  done; \
	  touch $(TOP_2X2_VERIF_BUILD)/ready; \
	fi

verif-2x2: verif-2x2-build | $(ONSET)/src.done
	$(TOP_2X2_VERIF_MAKE) equiv-top-2x2 scan-top flat-timing clock-figures scan-enable-arrival-szd_top

# The release's fault cases of the clock figures, on the 2x2's arrivals
clock-figures-2x2-fails: verif-2x2-build
	$(TOP_2X2_VERIF_MAKE) clock-figures-fails clock-figures-pins-fails

equiv-2x2-fails: verif-2x2-build | $(ONSET)/src.done
	$(TOP_2X2_VERIF_MAKE) equiv-top-2x2-fails

.PHONY: verif-2x2-build verif-2x2 clock-figures-2x2-fails equiv-2x2-fails

# ------------------------------------------------------------------------------
# Equivalence with spare cells
# ------------------------------------------------------------------------------

# These targets run in the 2x2 folder, through TOP_2X2_VERIF_MAKE. A spare
# flop has no partner in synthesis, so the register by register proof can't
# pair it. Its D is tied low and scan_en is held low, so each spare flop
# becomes a tie-low cell on its Q net, and the other spare cells and their
# ties are taken out. A spare cell whose output reaches the function then
# leaves a compared net undriven or low, and the proof fails.
SPARE_NETLIST := $(VERIF)/szd_top/spares_tied/szd_top_equiv.v

# $(call tie_spares,NETLIST,OUT)
tie_spares = mkdir -p $(dir $(2)); \
	awk '/^ *sg13g2_[a-z0-9_]+ spare_/ { spare = 1; flop = $$1 ~ /^sg13g2_sdf/; name = $$2; text = "" } \
	  !spare { print } \
	  spare { text = text $$0 } \
	  spare && /\);$$/ { \
	    spare = 0; \
	    if (flop && match(text, /\.Q\([^)]*\)/)) \
	      print " sg13g2_tielo " name " (.L_LO(" substr(text, RSTART + 3, RLENGTH - 4) "));"; \
	  }' $(1) > $(2); \
	echo "szd_top: $$(grep -c '^ *sg13g2_[a-z0-9_]* spare_' $(1)) spare cells," \
	  "$$(grep -c '^ *sg13g2_tielo spare_' $(2)) spare flops tied low"

$(SPARE_NETLIST): $(call stage_dir,szd_top)/szd_top_equiv.v
	@$(call tie_spares,$<,$@)

equiv-top-2x2: $(SPARE_NETLIST) $(VERIF)/szd_top/synth/szd_top_equiv.v $(VERIF)/szd_top/hints/synth.v \
               tools/equiv.sh
	@echo "szd_top: equivalence of the $(STAGE_szd_top) netlist, spare cells tied, with the RTL"
	@start=$$(date +%s); status=0; \
	$(call equiv_run,szd_top,$(VERIF)/equiv/szd_top,$<,szd_band) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	  echo "EQUIV szd_top PASS, $$seconds s"; \
	else \
	  echo "EQUIV szd_top FAIL, $$seconds s"; exit 1; \
	fi

# The first functional nand2 of a copy of the netlist is renamed as a spare,
# as if an ECO had wired a spare gate into the function. Tying the spares
# leaves its load undriven, and the proof must fail.
SPARE_FAULT := $(VERIF)/equiv_spare_fault

equiv-top-2x2-fails: $(call stage_dir,szd_top)/szd_top_equiv.v $(VERIF)/szd_top/synth/szd_top_equiv.v \
                     $(VERIF)/szd_top/hints/synth.v tools/equiv.sh
	@mkdir -p $(SPARE_FAULT)
	@sed '0,/^\( *\)sg13g2_nand2_1 [^ ]* /s//\1sg13g2_nand2_1 spare_fault /' $< > $(SPARE_FAULT)/with_spare.v
	@test "$$(diff $< $(SPARE_FAULT)/with_spare.v | grep -c '^>')" -eq 1 || { echo "no gate was renamed"; exit 1; }
	@{ diff $< $(SPARE_FAULT)/with_spare.v || true; } | grep "^>"
	@$(call tie_spares,$(SPARE_FAULT)/with_spare.v,$(SPARE_FAULT)/tied.v)
	@start=$$(date +%s); status=0; \
	$(call equiv_run,szd_top,$(SPARE_FAULT)/work,$(SPARE_FAULT)/tied.v,szd_band) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ]; then \
	  echo "EQUIV szd_top-spare-fault FAIL as it must (status $$status), $$seconds s"; \
	else \
	  echo "the equivalence check passed a spare gate in the function"; exit 1; \
	fi

.PHONY: equiv-top-2x2 equiv-top-2x2-fails

# ------------------------------------------------------------------------------
# Partition clk pin spread
# ------------------------------------------------------------------------------

# A committed case holds the clk pins of u_band0 and u_band3 0.25 ns apart
# at the slow corner, with every other figure within its bound. The spread
# must be the only figure to fail.
CLOCK_PINS_CASE    := tests/cases/clock_arrivals_pin_spread.txt
CLOCK_PINS_FIGURES := $(VERIF)/clock_fault/pin_spread.txt

clock-figures-pins-fails: scripts/clock_figures.py $(CLOCK_PINS_CASE)
	@mkdir -p $(dir $(CLOCK_PINS_FIGURES))
	@if $(PYTHON) scripts/clock_figures.py $(CLOCK_PINS_CASE) --top szd_top \
	      --partitions $(PARTITION_COUNT) > $(CLOCK_PINS_FIGURES); then \
	  cat $(CLOCK_PINS_FIGURES); echo "the clock figures passed clk pins 0.25 ns apart"; exit 1; \
	fi
	@grep 'FAIL\|clk pins' $(CLOCK_PINS_FIGURES)
	@test "$$(grep -c ' FAIL ' $(CLOCK_PINS_FIGURES))" -eq 1 \
	  && grep -q 'spread, partition clk pins *0.250 *0.20  FAIL   slow, late' $(CLOCK_PINS_FIGURES) \
	  || { echo "the clk pin spread was not the only figure to fail"; exit 1; }
	@echo "the clock figures rejected the clk pin spread, as they must"

.PHONY: clock-figures-pins-fails

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# The 2x2 has the onset ECO's function, so its four-state run is the patched
# copy's, with the same bench and sources.
sim-top-2x2-4state: sim-top-onset-4state

.PHONY: sim-top-2x2-4state

# ------------------------------------------------------------------------------
# Power by unit
# ------------------------------------------------------------------------------

# The 2x2 beside the onset ECO's top, from the last whole sign-off runs
power-units-2x2:
	python3 scripts/power_units.py --level szd_top_onset=$(BUILD)/signoff/szd_top_onset \
	  --level szd_top_2x2=$(BUILD)/signoff/szd_top_2x2 --block szd_band=$(BUILD)/signoff/szd_band

.PHONY: power-units-2x2
