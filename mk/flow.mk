# ==============================================================================
# flow.mk
# Synthesis and layout stages of both levels
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

HASH := sha256sum

# Open tools for the GDS merge and the layout picture
PYTHON_EXE   ?= python3
GDS_MERGE    := $(PYTHON_EXE)
LAYOUT_IMAGE := QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 4

# Files that every stage of every level reads
FLOW_COMMON := flow/common/kit.tcl flow/common/procs.tcl

.PHONY: FORCE

# ------------------------------------------------------------------------------
# Stage templates
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never for a date
# alone. Its .sum file holds the hash of the command and of every input, and
# is rewritten only when that hash differs.
#
# $(call input_sum,SUM,COMMAND,FILES)
define input_sum
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(2)'; $(HASH) $(3); } | $(HASH) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call synth_stage,LEVEL)
# Needs SOURCES_LEVEL, SDC_FILES_LEVEL and APART_LEVEL.
define synth_stage
$(call input_sum,$(BUILD)/$(1)/synth.sum,$(SYNTH_VERSION) $(SYNTH) $(APART_$(1)),$(SOURCES_$(1)) $(SDC_FILES_$(1)) tools/synth.tcl $(FLOW_COMMON))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): synthesis"
	@start=$$$$(date +%s); \
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(SOURCES_$(1))" SYNTH_SDC=$(firstword $(SDC_FILES_$(1))) \
	SYNTH_APART="$(APART_$(1))" SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(BUILD)/$(1)/reports \
	  $(SYNTH) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { rm -f $$@; tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }; \
	echo "synth $$$$(( $$$$(date +%s) - start )) s" > $(BUILD)/$(1)/logs/synth.time

$(1)-synth: $(BUILD)/$(1)/synth.v
.PHONY: $(1)-synth
endef

# A stage runs with $(PNR) unless PNR_LEVEL_STAGE names another command line,
# as for detailed routing with more threads.
stage_command = $(or $(PNR_$(1)_$(2)),$(PNR))

# $(call flow_stage,LEVEL,STAGE,INPUT,OUTPUT)
# Runs flow/LEVEL/STAGE.tcl, which reads INPUT and writes OUTPUT in
# $(BUILD)/LEVEL. The stage's own scripts are the files that LEVEL_STAGE_FILES
# names, besides the shared ones.
define flow_stage
$(call input_sum,$(BUILD)/$(1)/$(2).sum,$(PNR_VERSION) $(call stage_command,$(1),$(2)),$(BUILD)/$(1)/$(3) flow/$(1)/$(2).tcl $(FILES_$(1)) $(FILES_$(1)_$(2)) $(SDC_FILES_$(1)) $(FLOW_COMMON))

$(BUILD)/$(1)/$(4): $(BUILD)/$(1)/$(2).sum
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_SDC=$(firstword $(SDC_FILES_$(1))) \
	  $(call stage_command,$(1),$(2)) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" > $(BUILD)/$(1)/logs/$(2).time

$(1)-$(2): $(BUILD)/$(1)/$(4)
.PHONY: $(1)-$(2)
endef

# ------------------------------------------------------------------------------
# Band partition
# ------------------------------------------------------------------------------

SOURCES_szd_band   := rtl/common/szd_pkg.sv \
                      $(filter-out rtl/common/szd_pkg.sv,$(wildcard rtl/common/*.sv)) \
                      $(wildcard rtl/band/*.sv)
SDC_FILES_szd_band := constraints/szd_band_func.sdc constraints/szd_band_ports.sdc
APART_szd_band     := szd_lane

FILES_szd_band           := flow/szd_band/setup.tcl
FILES_szd_band_floorplan := flow/common/tracks.tcl flow/common/scan_swap.tcl \
                            flow/szd_band/macros.tcl flow/szd_band/pins.tcl
FILES_szd_band_global    := flow/common/scan_stitch.tcl flow/szd_band/read_registers.tcl
FILES_szd_band_reports   := flow/szd_band/summary.tcl
FILES_szd_band_cts       := flow/szd_band/summary.tcl
FILES_szd_band_groute    := flow/szd_band/summary.tcl
FILES_szd_band_route     := flow/szd_band/summary.tcl scripts/spef_corner.py
FILES_szd_band_eco       := flow/szd_band/summary.tcl scripts/spef_corner.py
FILES_szd_band_final     := flow/szd_band/summary.tcl scripts/spef_corner.py
FILES_szd_band_views_slow := flow/szd_band/views.tcl
FILES_szd_band_views_typ  := flow/szd_band/views.tcl
FILES_szd_band_views_fast := flow/szd_band/views.tcl

PNR_szd_band_route := $(PNR_ROUTE)
PNR_szd_band_eco   := $(PNR_ROUTE)

$(eval $(call synth_stage,szd_band))
$(eval $(call flow_stage,szd_band,floorplan,synth.v,floorplan.odb))
$(eval $(call flow_stage,szd_band,grid,floorplan.odb,grid.odb))
$(eval $(call flow_stage,szd_band,global,grid.odb,global.odb))
$(eval $(call flow_stage,szd_band,place,global.odb,placed.odb))
$(eval $(call flow_stage,szd_band,reports,placed.odb,reports/place_area.txt))
$(eval $(call flow_stage,szd_band,cts,placed.odb,cts.odb))
$(eval $(call flow_stage,szd_band,groute,cts.odb,groute.odb))
$(eval $(call flow_stage,szd_band,route,groute.odb,routed.odb))
$(eval $(call flow_stage,szd_band,eco,routed.odb,eco.odb))
$(eval $(call flow_stage,szd_band,final,eco.odb,final.odb))
$(eval $(call flow_stage,szd_band,views_slow,final.odb,views/szd_band_slow.lib))
$(eval $(call flow_stage,szd_band,views_typ,final.odb,views/szd_band_typ.lib))
$(eval $(call flow_stage,szd_band,views_fast,final.odb,views/szd_band_fast.lib))

szd_band-views: szd_band-views_slow szd_band-views_typ szd_band-views_fast
.PHONY: szd_band-views

$(BUILD)/szd_band/placed.def: $(BUILD)/szd_band/placed.odb
$(BUILD)/szd_band/final.def: $(BUILD)/szd_band/final.odb

# ------------------------------------------------------------------------------
# Band partition GDS and picture
# ------------------------------------------------------------------------------

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS_szd_band := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# The LEF views are the flow's own, and the layouts the kit's.
GDS_LEFS_szd_band  := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
                      $(foreach sram,$(SRAMS_szd_band),$(KIT_PLATFORM)/lef/$(sram).lef)
GDS_CELLS_szd_band := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                      $(foreach sram,$(SRAMS_szd_band),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)

# The DEF is written with the database, so rules that read it depend on the
# database, whose rule make knows to have run.
$(BUILD)/szd_band/final.gds: $(BUILD)/szd_band/final.odb scripts/merge_gds.py
	@echo "szd_band: gds"
	@start=$$(date +%s); \
	$(GDS_MERGE) scripts/merge_gds.py --def $(BUILD)/szd_band/final.def --top szd_band --out $@ \
	  --map $(KIT_PLATFORM)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS_szd_band)) \
	  $(addprefix --gds ,$(GDS_CELLS_szd_band)) \
	  > $(BUILD)/szd_band/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD)/szd_band/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(BUILD)/szd_band/logs/gds.time

# The viewer writes its picture only to an absolute path.
doc/szd_band_layout.png: $(BUILD)/szd_band/final.odb scripts/layout_image.tcl
	DEF=$(BUILD)/szd_band/final.def IMAGE=$(abspath $@) IMAGE_WIDTH=600 IMAGE_LEFS="$(GDS_LEFS_szd_band)" \
	  $(LAYOUT_IMAGE) scripts/layout_image.tcl \
	  > $(BUILD)/szd_band/logs/image.log 2>&1 || { tail -20 $(BUILD)/szd_band/logs/image.log; exit 1; }

szd_band-gds: $(BUILD)/szd_band/final.gds
szd_band-image: doc/szd_band_layout.png
szd_band-all: szd_band-gds szd_band-views
.PHONY: szd_band-gds szd_band-image szd_band-all

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

check-floorplan-szd_band: $(BUILD)/szd_band/placed.def
	python3 scripts/check_floorplan.py --def $< --settings flow/szd_band/setup.tcl

# The same targets on the final layout, with clock tree, repair and fill.
check-floorplan-szd_band-final: $(BUILD)/szd_band/final.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/szd_band/final.def --settings flow/szd_band/setup.tcl --final

# The check must reject a small layout with known faults.
check-floorplan-fails:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_faults.def \
	      --settings tests/cases/floorplan_faults.tcl > $(BUILD)/floorplan_faults.txt 2>&1; then \
	  echo "check_floorplan passed a layout with faults"; exit 1; \
	fi
	@cat $(BUILD)/floorplan_faults.txt
	@echo "check_floorplan rejected the faulty layout, as it must"

.PHONY: check-floorplan-szd_band check-floorplan-szd_band-final check-floorplan-fails

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

EARLY_INPUT_szd_band := $(BUILD)/szd_band/placed.def
$(BUILD)/signoff-early-szd_band.done: $(BUILD)/szd_band/placed.def
