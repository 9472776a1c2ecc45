# ==============================================================================
# onset.mk
# Onset ECO: patched sources, synthesis and layout stages
# ==============================================================================

# The patches apply to a copy of the release's sources, never to the
# checkout, which stays release 1.2.
ONSET         := $(BUILD)/onset
ONSET_SRC     := $(ONSET)/src
ONSET_PATCHES := $(sort $(wildcard eco/onset/*.patch))
ONSET_TREES   := rtl model tb

ONSET_INPUTS := $(ONSET_PATCHES) $(shell find $(ONSET_TREES) -type f | sort)

$(eval $(call input_sum,$(ONSET)/src.sum,patch -p1,$(ONSET_INPUTS)))

$(ONSET)/src.done: $(ONSET)/src.sum
	@echo "onset: patched sources"
	@rm -rf $(ONSET_SRC) && mkdir -p $(ONSET_SRC)
	@cp -r $(ONSET_TREES) $(ONSET_SRC)/
	@for patch in $(ONSET_PATCHES); do \
	  patch -p1 -s -d $(ONSET_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

onset-src: $(ONSET)/src.done
.PHONY: onset-src

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The release's top synthesis, with the same script and settings, on the
# patched copy
ONSET_RESULTS := $(BUILD)/szd_top_onset
SOURCES_szd_top_onset := $(subst rtl/,$(ONSET_SRC)/rtl/,$(SOURCES_szd_top))

# The patched sources are made with the copy, so synthesis follows their
# content and not the model's or the testbench's patches.
$(SOURCES_szd_top_onset): $(ONSET)/src.done ;

$(eval $(call input_sum,$(ONSET_RESULTS)/synth.sum,$(SYNTH_VERSION) $(SYNTH_AROUND_PARTITION),$(SOURCES_szd_top_onset) $(SDC_FILES_szd_top) $(BUILD)/szd_top/band_views.sum tools/synth_top.tcl flow/common/kit.tcl))

$(ONSET_RESULTS)/synth.v: $(ONSET_RESULTS)/synth.sum | $(ONSET)/src.done
	@mkdir -p $(ONSET_RESULTS)/logs $(ONSET_RESULTS)/reports
	@echo "szd_top_onset: synthesis"
	@start=$$(date +%s); \
	SYNTH_TOP=szd_top SYNTH_SOURCES="$(SOURCES_szd_top_onset)" SYNTH_SDC=$(firstword $(SDC_FILES_szd_top)) \
	SYNTH_PARTITION=szd_band SYNTH_PARTITION_LIB=$(BAND_LIB_SLOW) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ONSET_RESULTS)/reports \
	  $(SYNTH_AROUND_PARTITION) > $(ONSET_RESULTS)/logs/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(ONSET_RESULTS)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(ONSET_RESULTS)/logs/synth.time

szd_top_onset-synth: $(ONSET_RESULTS)/synth.v
.PHONY: szd_top_onset-synth

# ------------------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------------------

ECO_START  := $(BUILD)/szd_top/final.odb
ECO_LEFS   := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
              $(foreach sram,$(TOP_SRAMS),$(firstword $(wildcard \
                $(KIT_PLATFORM)/lef/$(sram).lef $(KIT_REF)/sg13g2_sram/lef/$(sram).lef))) \
              $(BAND_LEF)
ECO_CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(eval $(call input_sum,$(ONSET_RESULTS)/cones.sum,eco_cones,$(BUILD)/szd_top/synth.v $(ONSET_RESULTS)/synth.v $(BUILD)/szd_top/final.v scripts/eco_cones.py))

$(ONSET_RESULTS)/cones.tcl: $(ONSET_RESULTS)/cones.sum
	@echo "szd_top_onset: cones"
	@python3 scripts/eco_cones.py --old $(BUILD)/szd_top/synth.v --new $(ONSET_RESULTS)/synth.v \
	  --routed $(BUILD)/szd_top/final.v $(addprefix --lef ,$(ECO_LEFS)) --liberty $(ECO_CELL_LIBERTY) \
	  --constant scan_en=0 --ignore "<port>/scan_out*" --ignore "*/scan_in*" \
	  --json $(ONSET_RESULTS)/cones.json --tcl $@ --report $(ONSET_RESULTS)/reports/cones.txt \
	  > $(ONSET_RESULTS)/logs/cones.log 2>&1 || { rm -f $@; tail -20 $(ONSET_RESULTS)/logs/cones.log; exit 1; }

szd_top_onset-cones: $(ONSET_RESULTS)/cones.tcl
.PHONY: szd_top_onset-cones

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# The stages run the top's settings on the release's routed database. Each
# saves its database, and restarts from the one before it.
export ECO_START
export ECO_CONES := $(ONSET_RESULTS)/cones.tcl

FILES_szd_top_onset       := flow/szd_top/setup.tcl flow/szd_top/summary.tcl flow/szd_top_onset/eco_procs.tcl $(BUILD)/szd_top/band_views.sum
FILES_szd_top_onset_patch := $(ONSET_RESULTS)/cones.tcl $(BUILD)/szd_top/final.odb
SDC_FILES_szd_top_onset   := $(SDC_FILES_szd_top)

$(eval $(call flow_stage,szd_top_onset,patch,cones.tcl,patched.odb))

FILES_szd_top_onset_route := $(ONSET_RESULTS)/patch_changes.txt scripts/spef_corner.py
PNR_szd_top_onset_route   := $(PNR_ROUTE)

$(ONSET_RESULTS)/patch_changes.txt: $(ONSET_RESULTS)/patched.odb

$(eval $(call flow_stage,szd_top_onset,route,patched.odb,routed.odb))

FILES_szd_top_onset_repair := $(ONSET_RESULTS)/patch_changes.txt scripts/spef_corner.py
PNR_szd_top_onset_repair   := $(PNR_ROUTE)

$(eval $(call flow_stage,szd_top_onset,repair,routed.odb,repaired.odb))

FILES_szd_top_onset_final := scripts/spef_corner.py

$(eval $(call flow_stage,szd_top_onset,final,repaired.odb,final.odb))

$(ONSET_RESULTS)/final.def: $(ONSET_RESULTS)/final.odb

# ------------------------------------------------------------------------------
# Assembled GDS and picture
# ------------------------------------------------------------------------------

# The ECO's GDS holds release 1.2's partition GDS, as the release's does.
$(ONSET_RESULTS)/final.gds: $(ONSET_RESULTS)/final.odb $(BUILD)/szd_top/band_gds.sum flow/szd_top/merge_gds.py
	@echo "szd_top_onset: gds"
	@mkdir -p $(ONSET_RESULTS)/gds_scratch
	@start=$$(date +%s); \
	$(TOP_GDS_MERGE) flow/szd_top/merge_gds.py --def $(ONSET_RESULTS)/final.def --top szd_top --out $@ \
	  --map $(TOP_PLATFORM)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS_szd_top)) \
	  $(addprefix --gds ,$(GDS_CELLS_szd_top)) --partition szd_band=$(BAND_GDS) \
	  --scratch $(ONSET_RESULTS)/gds_scratch \
	  > $(ONSET_RESULTS)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ONSET_RESULTS)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(ONSET_RESULTS)/logs/gds.time

szd_top_onset-gds: $(ONSET_RESULTS)/final.gds
szd_top_onset-all: szd_top_onset-gds
.PHONY: szd_top_onset-gds szd_top_onset-all

# ------------------------------------------------------------------------------
# Project checks on the ECO layout
# ------------------------------------------------------------------------------

# The release's checks run on a folder that shows the ECO top as szd_top
# beside the release's partition, with the patched sources as the top's RTL.
# Its databases are marked as up to date, so that no flow stage runs there.
ONSET_VERIF_BUILD := $(ONSET)/verif_build
ONSET_VERIF_OLD   := $(foreach file,szd_top/final.odb szd_top/synth.v szd_band/final.odb szd_band/synth.v \
                       $(foreach corner,slow typ fast,szd_band/views/szd_band_$(corner).lib) szd_band/views/szd_band.lef, \
                       -o $(ONSET_VERIF_BUILD)/$(file))
ONSET_VERIF_MAKE   = $(MAKE) BUILD=$(ONSET_VERIF_BUILD) STAGE_szd_top=final STAGE_szd_band=final \
                       SOURCES_szd_top="$(SOURCES_szd_top_onset)" $(ONSET_VERIF_OLD)

$(ONSET_VERIF_BUILD)/ready: $(ONSET_RESULTS)/final.odb
	@rm -rf $(ONSET_VERIF_BUILD) && mkdir -p $(ONSET_VERIF_BUILD)/szd_top
	@ln -s $(abspath $(BUILD)/szd_band) $(ONSET_VERIF_BUILD)/szd_band
	@for file in final.odb final.def final.v final.spef synth.v views; do \
	  ln -s $(abspath $(ONSET_RESULTS))/$$file $(ONSET_VERIF_BUILD)/szd_top/$$file; \
	done
	@touch $@

verif-onset: $(ONSET_VERIF_BUILD)/ready | $(ONSET)/src.done
	$(ONSET_VERIF_MAKE) equiv-top scan-top flat-timing clock-figures scan-enable-arrival-szd_top
	$(MAKE) check-floorplan-onset

# The release top's floorplan and scan check on the ECO's final layout, whose
# tree and repair cells the placement's density bounds leave out
check-floorplan-onset: $(ONSET_RESULTS)/final.odb
	$(TOP_FLOORPLAN_CHECK) --def $(ONSET_RESULTS)/final.def --final

.PHONY: verif-onset check-floorplan-onset

# ------------------------------------------------------------------------------
# Frozen-check exceptions
# ------------------------------------------------------------------------------

szd_top_onset-frozen-list: $(ONSET_RESULTS)/patched.odb
	python3 scripts/eco_frozen_except.py --changes $(ONSET_RESULTS)/patch_changes.txt \
	  --config signoff/szd_top_onset.toml

onset-frozen-list-check: $(ONSET_RESULTS)/patched.odb
	python3 scripts/eco_frozen_except.py --changes $(ONSET_RESULTS)/patch_changes.txt \
	  --config signoff/szd_top_onset.toml --check

.PHONY: szd_top_onset-frozen-list onset-frozen-list-check

# The check must refuse the ECO's change list with one more removed cell.
onset-frozen-list-check-fails: $(ONSET_RESULTS)/patched.odb
	@mkdir -p $(ONSET)
	@{ cat $(ONSET_RESULTS)/patch_changes.txt; echo "removed u_combiner._9999_"; } > $(ONSET)/changes_extra.txt
	@if python3 scripts/eco_frozen_except.py --changes $(ONSET)/changes_extra.txt \
	      --config signoff/szd_top_onset.toml --check > $(ONSET)/frozen_list_fault.txt 2>&1; then \
	  echo "eco_frozen_except passed a list that misses a removed cell"; exit 1; \
	fi
	@grep -q "misses 1, such as \['u_combiner._9999_'\]" $(ONSET)/frozen_list_fault.txt \
	  || { cat $(ONSET)/frozen_list_fault.txt; echo "the missing cell was not named"; exit 1; }
	@echo "eco_frozen_except rejected the list with an extra removed cell, as it must"

.PHONY: onset-frozen-list-check-fails

# ------------------------------------------------------------------------------
# Simulation of the patched copy
# ------------------------------------------------------------------------------

ONSET_SIM_MAKE = $(MAKE) TOP_SIM_DIR=$(ONSET)/sim \
	TOP_PKG=$(ONSET_SRC)/rtl/common/szd_pkg.sv \
	TOP_COMMON="$(addprefix $(ONSET_SRC)/,$(TOP_COMMON))" \
	TOP_RTL="$(addprefix $(ONSET_SRC)/,$(TOP_RTL))" \
	TOP_MODEL=$(ONSET_SRC)/$(TOP_MODEL) \
	TOP_BENCH="$(addprefix $(ONSET_SRC)/,$(TOP_BENCH))" \
	TOP_RUNS="$(TOP_RUNS) $(ONSET_RUNS)"

# The directed runs of the onset rule, beside every run of the release
ONSET_RUNS := test=onset_one test=onset_three test=onset_limits test=onset_write_last \
              test=onset_lowered test=onset_alarm_high test=onset_disabled test=onset_reset

sim-top-onset: $(ONSET)/src.done
	$(ONSET_SIM_MAKE) sim-top

sim-top-onset-4state: $(ONSET)/src.done
	$(ONSET_SIM_MAKE) sim-top-4state

.PHONY: sim-top-onset sim-top-onset-4state

# ------------------------------------------------------------------------------
# Landing checks and sign-off
# ------------------------------------------------------------------------------

equiv-onset: $(ONSET_VERIF_BUILD)/ready | $(ONSET)/src.done
	$(ONSET_VERIF_MAKE) equiv-top

ci-onset: $(ONSET)/src.done
	signoff run signoff/szd_top_onset.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI)/szd_top_onset-function
	$(MAKE) szd_top_onset-all
	$(MAKE) onset-frozen-list-check onset-frozen-list-check-fails equiv-onset check-floorplan-onset

signoff-onset: szd_top_onset-all signoff-top
	$(MAKE) onset-frozen-list-check
	signoff run signoff/szd_top_onset.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/szd_top_onset

.PHONY: equiv-onset ci-onset signoff-onset

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The west strip (configuration, chain transmitter) and the east strip
# (combiner), with the ECO's cells marked
ONSET_IMAGES := doc/szd_top_onset_west.png doc/szd_top_onset_east.png

$(ONSET_IMAGES) &: $(ONSET_RESULTS)/final.odb flow/szd_top_onset/image.tcl
	DEF=$(ONSET_RESULTS)/final.def CONES=$(ONSET_RESULTS)/cones.tcl IMAGE_WIDTH=300 \
	CHANGES="$(ONSET_RESULTS)/patch_changes.txt $(ONSET_RESULTS)/repair_changes.txt" \
	IMAGE_STRIPS="doc/szd_top_onset_west.png 0 600 doc/szd_top_onset_east.png 4150 4514" \
	  $(LAYOUT_IMAGE) flow/szd_top_onset/image.tcl > $(ONSET_RESULTS)/logs/image.log 2>&1 \
	  || { tail -20 $(ONSET_RESULTS)/logs/image.log; exit 1; }

szd_top_onset-image: $(ONSET_IMAGES)
.PHONY: szd_top_onset-image
