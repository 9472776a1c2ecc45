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
# own flow does.
$(BUILD)/szd_top/band_views.sum: FORCE
	@mkdir -p $(@D)
	@for view in $(BAND_LEF) $(BAND_LIB_SLOW) $(BAND_LIB_FAST); do \
	  if [ -f $$view ]; then $(HASH) $$view; else echo "missing $$view"; fi; \
	done | $(HASH) > $@.new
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
FILES_szd_top_floorplan := flow/common/tracks.tcl flow/common/scan_swap.tcl flow/szd_top/pins.tcl
FILES_szd_top_global    := flow/szd_top/scan_stitch.tcl

$(eval $(call flow_stage,szd_top,floorplan,synth.v,floorplan.odb))
$(eval $(call flow_stage,szd_top,grid,floorplan.odb,grid.odb))
$(eval $(call flow_stage,szd_top,global,grid.odb,global.odb))
$(eval $(call flow_stage,szd_top,place,global.odb,placed.odb))
$(eval $(call flow_stage,szd_top,reports,placed.odb,reports/place_area.txt))

$(BUILD)/szd_top/placed.def: $(BUILD)/szd_top/placed.odb

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

EARLY_INPUT_szd_top := $(BUILD)/szd_top/placed.def
$(BUILD)/signoff-early-szd_top.done: $(BUILD)/szd_top/placed.def
