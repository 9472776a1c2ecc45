# ==============================================================================
# top_2x2.mk
# 2x2 derivative top: netlist, layout stages, GDS and picture
# ==============================================================================

# The derivative keeps the onset ECO's function and netlist: the top's
# synthesis on release 1.2's sources with eco/onset/ applied, as the ECO
# uses it. It reuses release 1.2's hardened partition, its views and GDS.
TOP_2X2 := $(BUILD)/szd_top_2x2

$(TOP_2X2)/synth.v: $(ONSET_RESULTS)/synth.v
	@mkdir -p $(@D)/logs $(@D)/reports
	@if ! cmp -s $< $@; then cp $< $@; fi

szd_top_2x2-synth: $(TOP_2X2)/synth.v
.PHONY: szd_top_2x2-synth

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The stages run the row top's scripts, with flow/szd_top_2x2/settings.tcl
# read after the row top's settings, except the floorplan, pins, placement
# guides and spare cells, which are the derivative's own.
FILES_szd_top_2x2           := flow/szd_top/setup.tcl flow/szd_top_2x2/settings.tcl $(BUILD)/szd_top/band_views.sum
FILES_szd_top_2x2_floorplan := flow/common/tracks.tcl flow/common/scan_swap.tcl flow/szd_top/floorplan_procs.tcl \
                               flow/szd_top_2x2/pins.tcl
FILES_szd_top_2x2_grid      := flow/szd_top/grid.tcl
FILES_szd_top_2x2_global    := flow/szd_top/floorplan_procs.tcl flow/szd_top/scan_stitch.tcl \
                               flow/szd_top/read_registers.tcl flow/szd_top_2x2/spares.tcl
FILES_szd_top_2x2_place     := flow/szd_top/place.tcl
FILES_szd_top_2x2_cts       := flow/szd_top/cts.tcl flow/szd_top/summary.tcl flow/szd_top_2x2/sram_clock.tcl
FILES_szd_top_2x2_groute    := flow/szd_top/groute.tcl flow/szd_top/summary.tcl flow/szd_top/partition_diodes.tcl
FILES_szd_top_2x2_route     := flow/szd_top/route.tcl flow/szd_top/summary.tcl scripts/spef_corner.py
FILES_szd_top_2x2_eco       := flow/szd_top/eco.tcl flow/szd_top/summary.tcl flow/szd_top/partition_diodes.tcl \
                               scripts/spef_corner.py
FILES_szd_top_2x2_final     := flow/szd_top/final.tcl flow/szd_top/summary.tcl scripts/spef_corner.py
SDC_FILES_szd_top_2x2       := $(SDC_FILES_szd_top)

PNR_szd_top_2x2_route := $(PNR_ROUTE)
PNR_szd_top_2x2_eco   := $(PNR_ROUTE)

$(eval $(call flow_stage,szd_top_2x2,floorplan,synth.v,floorplan.odb))
$(eval $(call flow_stage,szd_top_2x2,grid,floorplan.odb,grid.odb))
$(eval $(call flow_stage,szd_top_2x2,global,grid.odb,global.odb))
$(eval $(call flow_stage,szd_top_2x2,place,global.odb,placed.odb))
$(eval $(call flow_stage,szd_top_2x2,cts,placed.odb,cts.odb))
$(eval $(call flow_stage,szd_top_2x2,groute,cts.odb,groute.odb))
$(eval $(call flow_stage,szd_top_2x2,route,groute.odb,routed.odb))
$(eval $(call flow_stage,szd_top_2x2,eco,routed.odb,eco.odb))
$(eval $(call flow_stage,szd_top_2x2,final,eco.odb,final.odb))

$(TOP_2X2)/placed.def: $(TOP_2X2)/placed.odb
$(TOP_2X2)/final.def: $(TOP_2X2)/final.odb

# ------------------------------------------------------------------------------
# Assembled GDS and picture
# ------------------------------------------------------------------------------

$(TOP_2X2)/final.gds: $(TOP_2X2)/final.odb $(BUILD)/szd_top/band_gds.sum flow/szd_top/merge_gds.py
	@echo "szd_top_2x2: gds"
	@mkdir -p $(TOP_2X2)/gds_scratch
	@start=$$(date +%s); \
	$(TOP_GDS_MERGE) flow/szd_top/merge_gds.py --def $(TOP_2X2)/final.def --top szd_top --out $@ \
	  --map $(TOP_PLATFORM)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS_szd_top)) \
	  $(addprefix --gds ,$(GDS_CELLS_szd_top)) --partition szd_band=$(BAND_GDS) \
	  --scratch $(TOP_2X2)/gds_scratch \
	  > $(TOP_2X2)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_2X2)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(TOP_2X2)/logs/gds.time

doc/szd_top_2x2_layout.png: $(TOP_2X2)/final.odb flow/szd_top/image.tcl
	DEF=$(TOP_2X2)/final.def IMAGE=$(abspath $@) IMAGE_WIDTH=600 $(TOP_IMAGE) flow/szd_top/image.tcl \
	  > $(TOP_2X2)/logs/image.log 2>&1 || { tail -20 $(TOP_2X2)/logs/image.log; exit 1; }

szd_top_2x2-gds: $(TOP_2X2)/final.gds
szd_top_2x2-image: doc/szd_top_2x2_layout.png
szd_top_2x2-all: szd_top_2x2-gds szd_top_2x2-image
.PHONY: szd_top_2x2-gds szd_top_2x2-image szd_top_2x2-all

# ------------------------------------------------------------------------------
# Landing checks and sign-off
# ------------------------------------------------------------------------------

# The derivative's function and bench from the sources, its whole flow, the
# constraints and taps of its placement, and its floorplan, equivalence and
# clock checks with their fault cases
ci-2x2: $(ONSET)/src.done
	signoff run signoff/szd_top_2x2.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI)/szd_top_2x2-function
	$(MAKE) szd_top_2x2-all
	signoff run signoff/szd_top_2x2.toml --early $(TOP_2X2)/placed.def -j $(THREADS) \
	  --out $(CI)/szd_top_2x2-early
	$(MAKE) check-floorplan-2x2 check-floorplan-2x2-final check-floorplan-2x2-fails \
	  verif-2x2 equiv-2x2-fails clock-figures-2x2-fails

signoff-2x2: szd_top_2x2-all signoff-top
	signoff run signoff/szd_top_2x2.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/szd_top_2x2

.PHONY: ci-2x2 signoff-2x2
