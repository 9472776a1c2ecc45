# ==============================================================================
# flow_top.mk
# Synthesis and layout stages of the top
# ==============================================================================

include tools/synth_top.mk

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# The partition's abstract and timing views, written after its placement.
# Another set of views can be named on the command line.
BAND_VIEWS    ?= $(BUILD)/szd_band/views
BAND_LEF      ?= $(BAND_VIEWS)/szd_band.lef
BAND_LIB_SLOW ?= $(BAND_VIEWS)/szd_band_slow.lib
BAND_LIB_FAST ?= $(BAND_VIEWS)/szd_band_fast.lib
export BAND_LEF BAND_LIB_SLOW BAND_LIB_FAST

# The top's stages follow the views by their hash alone. Named as inputs,
# the views would make this level rebuild the partition's layout, which its
# own flow does. Order-only, they are still built where they are missing
# (every timing view stage writes the abstract too),
# so that a parallel make of both levels waits for them.
$(BUILD)/szd_top/band_views.sum: FORCE | $(BAND_LIB_SLOW) $(BAND_LIB_FAST)
	@mkdir -p $(@D)
	@for view in $(BAND_LEF) $(BAND_LIB_SLOW) $(BAND_LIB_FAST); do \
	  [ -f $$view ] || { echo "missing $$view" >&2; exit 1; }; \
	done
	@for view in $(BAND_LEF) $(BAND_LIB_SLOW) $(BAND_LIB_FAST); do $(HASH) $$view; done | $(HASH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The partition's RTL gives only its ports, since the top keeps it as a
# hardened block timed by its slow view.
SOURCES_szd_top   := rtl/common/szd_pkg.sv \
                     $(filter-out rtl/common/szd_pkg.sv,$(wildcard rtl/common/*.sv)) \
                     $(wildcard rtl/top/*.sv) rtl/band/szd_band.sv
SDC_FILES_szd_top := constraints/szd_top_func.sdc

$(eval $(call input_sum,$(BUILD)/szd_top/synth.sum,$(SYNTH_VERSION) $(SYNTH_AROUND_PARTITION),$(SOURCES_szd_top) $(SDC_FILES_szd_top) $(BUILD)/szd_top/band_views.sum tools/synth_top.tcl flow/common/kit.tcl))

$(BUILD)/szd_top/synth.v: $(BUILD)/szd_top/synth.sum
	@mkdir -p $(BUILD)/szd_top/logs $(BUILD)/szd_top/reports
	@echo "szd_top: synthesis"
	@start=$$(date +%s); \
	SYNTH_TOP=szd_top SYNTH_SOURCES="$(SOURCES_szd_top)" SYNTH_SDC=$(firstword $(SDC_FILES_szd_top)) \
	SYNTH_PARTITION=szd_band SYNTH_PARTITION_LIB=$(BAND_LIB_SLOW) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/szd_top/reports \
	  $(SYNTH_AROUND_PARTITION) > $(BUILD)/szd_top/logs/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD)/szd_top/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(BUILD)/szd_top/logs/synth.time

szd_top-synth: $(BUILD)/szd_top/synth.v
.PHONY: szd_top-synth

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

FILES_szd_top           := flow/szd_top/setup.tcl $(BUILD)/szd_top/band_views.sum
FILES_szd_top_floorplan := flow/common/tracks.tcl flow/common/scan_swap.tcl flow/szd_top/pins.tcl \
                           flow/szd_top/floorplan_procs.tcl
FILES_szd_top_global    := flow/szd_top/scan_stitch.tcl flow/szd_top/read_registers.tcl

$(eval $(call flow_stage,szd_top,floorplan,synth.v,floorplan.odb))
$(eval $(call flow_stage,szd_top,grid,floorplan.odb,grid.odb))
$(eval $(call flow_stage,szd_top,global,grid.odb,global.odb))
$(eval $(call flow_stage,szd_top,place,global.odb,placed.odb))
$(eval $(call flow_stage,szd_top,reports,placed.odb,reports/place_area.txt))

$(BUILD)/szd_top/placed.def: $(BUILD)/szd_top/placed.odb

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

FILES_szd_top_cts    := flow/szd_top/summary.tcl
FILES_szd_top_groute := flow/szd_top/summary.tcl flow/szd_top/partition_diodes.tcl
FILES_szd_top_route  := flow/szd_top/summary.tcl scripts/spef_corner.py
FILES_szd_top_eco    := flow/szd_top/summary.tcl flow/szd_top/partition_diodes.tcl scripts/spef_corner.py
FILES_szd_top_final  := flow/szd_top/summary.tcl scripts/spef_corner.py

PNR_szd_top_route := $(PNR_ROUTE)
PNR_szd_top_eco   := $(PNR_ROUTE)

$(eval $(call flow_stage,szd_top,cts,placed.odb,cts.odb))
$(eval $(call flow_stage,szd_top,groute,cts.odb,groute.odb))
$(eval $(call flow_stage,szd_top,route,groute.odb,routed.odb))
$(eval $(call flow_stage,szd_top,eco,routed.odb,eco.odb))
$(eval $(call flow_stage,szd_top,final,eco.odb,final.odb))

$(BUILD)/szd_top/final.def: $(BUILD)/szd_top/final.odb

# ------------------------------------------------------------------------------
# Assembled GDS and picture
# ------------------------------------------------------------------------------

# The partition's GDS is followed by its hash, as its views are.
BAND_GDS ?= $(BUILD)/szd_band/final.gds

$(BUILD)/szd_top/band_gds.sum: FORCE
	@mkdir -p $(@D)
	@if [ -f $(BAND_GDS) ]; then $(HASH) $(BAND_GDS); else echo "missing $(BAND_GDS)"; fi \
	  | $(HASH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_GDS_MERGE := python3
TOP_IMAGE     := QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit
TOP_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_SRAMS     := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_1P_256x16_c2_bm_bist

# The LEF views are the flow's own and the layouts the kit's. The 256x64
# SRAM stands only inside the partition, whose GDS takes the top's copy.
GDS_LEFS_szd_top  := $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
                     $(foreach sram,$(TOP_SRAMS),$(firstword $(wildcard \
                       $(TOP_PLATFORM)/lef/$(sram).lef $(TOP_KIT_REF)/sg13g2_sram/lef/$(sram).lef))) \
                     $(BAND_LEF)
GDS_CELLS_szd_top := $(TOP_KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                     $(foreach sram,$(TOP_SRAMS),$(TOP_KIT_REF)/sg13g2_sram/gds/$(sram).gds)

# The stage writes the DEF beside its database, so rules that read the DEF
# follow the database, whose date make knows once the stage has run.
$(BUILD)/szd_top/final.gds: $(BUILD)/szd_top/final.odb $(BUILD)/szd_top/band_gds.sum flow/szd_top/merge_gds.py
	@echo "szd_top: gds"
	@mkdir -p $(BUILD)/szd_top/gds_scratch
	@start=$$(date +%s); \
	$(TOP_GDS_MERGE) flow/szd_top/merge_gds.py --def $(BUILD)/szd_top/final.def --top szd_top --out $@ \
	  --map $(TOP_PLATFORM)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS_szd_top)) \
	  $(addprefix --gds ,$(GDS_CELLS_szd_top)) --partition szd_band=$(BAND_GDS) \
	  --scratch $(BUILD)/szd_top/gds_scratch \
	  > $(BUILD)/szd_top/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD)/szd_top/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(BUILD)/szd_top/logs/gds.time

doc/szd_top_layout.png: $(BUILD)/szd_top/final.odb flow/szd_top/image.tcl
	DEF=$(BUILD)/szd_top/final.def IMAGE=$(abspath $@) IMAGE_WIDTH=600 $(TOP_IMAGE) flow/szd_top/image.tcl \
	  > $(BUILD)/szd_top/logs/image.log 2>&1 || { tail -20 $(BUILD)/szd_top/logs/image.log; exit 1; }

szd_top-gds: $(BUILD)/szd_top/final.gds
szd_top-image: doc/szd_top_layout.png
szd_top-all: szd_top-gds szd_top-image
.PHONY: szd_top-gds szd_top-image szd_top-all

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

EARLY_INPUT_szd_top := $(BUILD)/szd_top/placed.def
$(BUILD)/signoff-early-szd_top.done: $(BUILD)/szd_top/placed.def
