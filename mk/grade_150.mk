# ==============================================================================
# grade_150.mk
# 150 MHz grade of the partition and the row top
# ==============================================================================

# The grade builds both levels from the 125 MHz sources with its macro set,
# and runs the 125 MHz stage scripts with its own settings file read last.
GRADE_150_DEFINES := SZD_GRADE_150

BAND_150 := $(BUILD)/szd_band_150
TOP_150  := $(BUILD)/szd_top_150

# ------------------------------------------------------------------------------
# Partition synthesis
# ------------------------------------------------------------------------------

SOURCES_szd_band_150   := $(SOURCES_szd_band)
SDC_FILES_szd_band_150 := constraints/szd_band_150_func.sdc constraints/szd_band_150_ports.sdc

$(eval $(call input_sum,$(BAND_150)/synth.sum,$(SYNTH_VERSION) $(SYNTH) $(APART_szd_band) $(GRADE_150_DEFINES),$(SOURCES_szd_band_150) $(SDC_FILES_szd_band_150) tools/synth.tcl $(FLOW_COMMON)))

$(BAND_150)/synth.v: $(BAND_150)/synth.sum
	@mkdir -p $(BAND_150)/logs $(BAND_150)/reports
	@echo "szd_band_150: synthesis"
	@start=$$(date +%s); \
	SYNTH_TOP=szd_band SYNTH_SOURCES="$(SOURCES_szd_band_150)" SYNTH_SDC=$(firstword $(SDC_FILES_szd_band_150)) \
	SYNTH_APART="$(APART_szd_band)" SYNTH_DEFINES="$(GRADE_150_DEFINES)" SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(BAND_150)/reports \
	  $(SYNTH) > $(BAND_150)/logs/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(BAND_150)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(BAND_150)/logs/synth.time

szd_band_150-synth: $(BAND_150)/synth.v
.PHONY: szd_band_150-synth

# ------------------------------------------------------------------------------
# Partition layout
# ------------------------------------------------------------------------------

BAND_150_STAGES := floorplan grid global place reports cts groute route eco final \
                   views_slow views_typ views_fast

FILES_szd_band_150 := flow/szd_band/setup.tcl flow/szd_band_150/settings.tcl
$(foreach stage,$(BAND_150_STAGES),$(eval FILES_szd_band_150_$(stage) := \
  $(if $(filter views_%,$(stage)),flow/szd_band/views.tcl,flow/szd_band/$(stage).tcl) $(FILES_szd_band_$(stage))))

PNR_szd_band_150_route := $(PNR_ROUTE)
PNR_szd_band_150_eco   := $(PNR_ROUTE)

$(eval $(call flow_stage,szd_band_150,floorplan,synth.v,floorplan.odb))
$(eval $(call flow_stage,szd_band_150,grid,floorplan.odb,grid.odb))
$(eval $(call flow_stage,szd_band_150,global,grid.odb,global.odb))
$(eval $(call flow_stage,szd_band_150,place,global.odb,placed.odb))
$(eval $(call flow_stage,szd_band_150,reports,placed.odb,reports/place_area.txt))
$(eval $(call flow_stage,szd_band_150,cts,placed.odb,cts.odb))
$(eval $(call flow_stage,szd_band_150,groute,cts.odb,groute.odb))
$(eval $(call flow_stage,szd_band_150,route,groute.odb,routed.odb))
$(eval $(call flow_stage,szd_band_150,eco,routed.odb,eco.odb))
$(eval $(call flow_stage,szd_band_150,final,eco.odb,final.odb))
$(eval $(call flow_stage,szd_band_150,views_slow,final.odb,views/szd_band_slow.lib))
$(eval $(call flow_stage,szd_band_150,views_typ,final.odb,views/szd_band_typ.lib))
$(eval $(call flow_stage,szd_band_150,views_fast,final.odb,views/szd_band_fast.lib))

szd_band_150-views: szd_band_150-views_slow szd_band_150-views_typ szd_band_150-views_fast
.PHONY: szd_band_150-views

$(BAND_150)/placed.def: $(BAND_150)/placed.odb
$(BAND_150)/final.def: $(BAND_150)/final.odb

$(BAND_150)/final.gds: $(BAND_150)/final.odb scripts/merge_gds.py
	@echo "szd_band_150: gds"
	@start=$$(date +%s); \
	$(GDS_MERGE) scripts/merge_gds.py --def $(BAND_150)/final.def --top szd_band --out $@ \
	  --map $(KIT_PLATFORM)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS_szd_band)) \
	  $(addprefix --gds ,$(GDS_CELLS_szd_band)) \
	  > $(BAND_150)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(BAND_150)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(BAND_150)/logs/gds.time

doc/szd_band_150_layout.png: $(BAND_150)/final.odb scripts/layout_image.tcl
	DEF=$(BAND_150)/final.def IMAGE=$(abspath $@) IMAGE_WIDTH=600 IMAGE_LEFS="$(GDS_LEFS_szd_band)" \
	  $(LAYOUT_IMAGE) scripts/layout_image.tcl \
	  > $(BAND_150)/logs/image.log 2>&1 || { tail -20 $(BAND_150)/logs/image.log; exit 1; }

szd_band_150-gds: $(BAND_150)/final.gds
szd_band_150-image: doc/szd_band_150_layout.png
szd_band_150-all: szd_band_150-gds szd_band_150-views
.PHONY: szd_band_150-gds szd_band_150-image szd_band_150-all

# ------------------------------------------------------------------------------
# Top synthesis
# ------------------------------------------------------------------------------

# The top's stages read the grade's partition views, which they follow by
# their hash alone, as the 125 MHz top does.
BAND_150_VIEWS := $(BAND_150)/views

$(TOP_150)/%: BAND_LEF      = $(BAND_150_VIEWS)/szd_band.lef
$(TOP_150)/%: BAND_LIB_SLOW = $(BAND_150_VIEWS)/szd_band_slow.lib
$(TOP_150)/%: BAND_LIB_FAST = $(BAND_150_VIEWS)/szd_band_fast.lib

$(TOP_150)/band_views.sum: FORCE | $(BAND_150_VIEWS)/szd_band_slow.lib $(BAND_150_VIEWS)/szd_band_fast.lib
	@mkdir -p $(@D)
	@for view in $(BAND_LEF) $(BAND_LIB_SLOW) $(BAND_LIB_FAST); do \
	  [ -f $$view ] || { echo "missing $$view" >&2; exit 1; }; \
	done
	@for view in $(BAND_LEF) $(BAND_LIB_SLOW) $(BAND_LIB_FAST); do $(HASH) $$view; done | $(HASH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SOURCES_szd_top_150   := $(SOURCES_szd_top)
SDC_FILES_szd_top_150 := constraints/szd_top_150_func.sdc

$(eval $(call input_sum,$(TOP_150)/synth.sum,$(SYNTH_VERSION) $(SYNTH_AROUND_PARTITION) $(GRADE_150_DEFINES),$(SOURCES_szd_top_150) $(SDC_FILES_szd_top_150) $(TOP_150)/band_views.sum tools/synth_top.tcl flow/common/kit.tcl))

$(TOP_150)/synth.v: $(TOP_150)/synth.sum
	@mkdir -p $(TOP_150)/logs $(TOP_150)/reports
	@echo "szd_top_150: synthesis"
	@start=$$(date +%s); \
	SYNTH_TOP=szd_top SYNTH_SOURCES="$(SOURCES_szd_top_150)" SYNTH_SDC=$(firstword $(SDC_FILES_szd_top_150)) \
	SYNTH_PARTITION=szd_band SYNTH_PARTITION_LIB=$(BAND_LIB_SLOW) SYNTH_DEFINES="$(GRADE_150_DEFINES)" \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_150)/reports \
	  $(SYNTH_AROUND_PARTITION) > $(TOP_150)/logs/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_150)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(TOP_150)/logs/synth.time

szd_top_150-synth: $(TOP_150)/synth.v
.PHONY: szd_top_150-synth

# ------------------------------------------------------------------------------
# Top layout
# ------------------------------------------------------------------------------

TOP_150_STAGES := floorplan grid global place reports cts groute route eco final

FILES_szd_top_150 := flow/szd_top/setup.tcl flow/szd_top_150/settings.tcl $(TOP_150)/band_views.sum
$(foreach stage,$(TOP_150_STAGES),$(eval FILES_szd_top_150_$(stage) := \
  flow/szd_top/$(stage).tcl $(FILES_szd_top_$(stage))))

PNR_szd_top_150_route := $(PNR_ROUTE)
PNR_szd_top_150_eco   := $(PNR_ROUTE)

$(eval $(call flow_stage,szd_top_150,floorplan,synth.v,floorplan.odb))
$(eval $(call flow_stage,szd_top_150,grid,floorplan.odb,grid.odb))
$(eval $(call flow_stage,szd_top_150,global,grid.odb,global.odb))
$(eval $(call flow_stage,szd_top_150,place,global.odb,placed.odb))
$(eval $(call flow_stage,szd_top_150,reports,placed.odb,reports/place_area.txt))
$(eval $(call flow_stage,szd_top_150,cts,placed.odb,cts.odb))
$(eval $(call flow_stage,szd_top_150,groute,cts.odb,groute.odb))
$(eval $(call flow_stage,szd_top_150,route,groute.odb,routed.odb))
$(eval $(call flow_stage,szd_top_150,eco,routed.odb,eco.odb))
$(eval $(call flow_stage,szd_top_150,final,eco.odb,final.odb))

$(TOP_150)/placed.def: $(TOP_150)/placed.odb
$(TOP_150)/final.def: $(TOP_150)/final.odb

# ------------------------------------------------------------------------------
# Top GDS and picture
# ------------------------------------------------------------------------------

BAND_150_GDS := $(BAND_150)/final.gds

$(TOP_150)/band_gds.sum: FORCE
	@mkdir -p $(@D)
	@if [ -f $(BAND_150_GDS) ]; then $(HASH) $(BAND_150_GDS); else echo "missing $(BAND_150_GDS)"; fi \
	  | $(HASH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

GDS_LEFS_szd_top_150 := $(filter-out $(BAND_LEF),$(GDS_LEFS_szd_top)) $(BAND_150_VIEWS)/szd_band.lef

$(TOP_150)/final.gds: $(TOP_150)/final.odb $(TOP_150)/band_gds.sum flow/szd_top/merge_gds.py
	@echo "szd_top_150: gds"
	@mkdir -p $(TOP_150)/gds_scratch
	@start=$$(date +%s); \
	$(TOP_GDS_MERGE) flow/szd_top/merge_gds.py --def $(TOP_150)/final.def --top szd_top --out $@ \
	  --map $(TOP_PLATFORM)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS_szd_top_150)) \
	  $(addprefix --gds ,$(GDS_CELLS_szd_top)) --partition szd_band=$(BAND_150_GDS) \
	  --scratch $(TOP_150)/gds_scratch \
	  > $(TOP_150)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_150)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(TOP_150)/logs/gds.time

doc/szd_top_150_layout.png: $(TOP_150)/final.odb flow/szd_top/image.tcl
	DEF=$(TOP_150)/final.def IMAGE=$(abspath $@) IMAGE_WIDTH=600 $(TOP_IMAGE) flow/szd_top/image.tcl \
	  > $(TOP_150)/logs/image.log 2>&1 || { tail -20 $(TOP_150)/logs/image.log; exit 1; }

szd_top_150-gds: $(TOP_150)/final.gds
szd_top_150-image: doc/szd_top_150_layout.png
szd_top_150-all: szd_top_150-gds
.PHONY: szd_top_150-gds szd_top_150-image szd_top_150-all

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff-band-150: szd_band_150-all
	signoff run signoff/szd_band_150.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/szd_band_150

signoff-top-150: szd_top_150-all signoff-band-150
	signoff run signoff/szd_top_150.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/szd_top_150

.PHONY: signoff-band-150 signoff-top-150

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

# Worst setup and hold slack of each path class after placement, after the
# clock tree and on the final database, for the plan's timing table
PATH_CLASS_STAGES := placed cts final

$(BAND_150)/reports/path_classes_%.txt: $(BAND_150)/%.odb flow/common/stage_classes.tcl
	FLOW_LEVEL=szd_band_150 FLOW_RESULTS=$(BAND_150) FLOW_SDC=$(firstword $(SDC_FILES_szd_band_150)) \
	CLASS_STAGE=$* CLASS_REPORT=$@ $(PNR) flow/common/stage_classes.tcl \
	  > $(BAND_150)/logs/path_classes_$*.log 2>&1 || { tail -20 $(BAND_150)/logs/path_classes_$*.log; exit 1; }

$(TOP_150)/reports/path_classes_%.txt: $(TOP_150)/%.odb flow/common/stage_classes.tcl
	FLOW_LEVEL=szd_top_150 FLOW_RESULTS=$(TOP_150) FLOW_SDC=$(firstword $(SDC_FILES_szd_top_150)) \
	CLASS_STAGE=$* CLASS_REPORT=$@ $(PNR) flow/common/stage_classes.tcl \
	  > $(TOP_150)/logs/path_classes_$*.log 2>&1 || { tail -20 $(TOP_150)/logs/path_classes_$*.log; exit 1; }

path-classes-150: $(foreach stage,$(PATH_CLASS_STAGES),$(BAND_150)/reports/path_classes_$(stage).txt \
                    $(TOP_150)/reports/path_classes_$(stage).txt)
	@cat $^

.PHONY: path-classes-150

# ------------------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------------------

# The grade's partition must drop into the same top floorplan as release
# 1.2's, whose abstract the hand-off package holds: same size, pin names,
# directions, layers and shapes.
lef-compare-150: $(BAND_150_VIEWS)/szd_band_slow.lib
	python3 scripts/compare_lef.py --reference handoff/szd_band.lef --candidate $(BAND_150_VIEWS)/szd_band.lef

# The comparison must fail on release 1.2's abstract with one pin moved up
# by one Metal3 track.
lef-compare-fails:
	@mkdir -p $(CI)
	@awk '/PIN chain_in_addr\[0\]/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42; pin = 0 } { print }' \
	  handoff/szd_band.lef > $(CI)/lef_moved_pin.lef
	@if python3 scripts/compare_lef.py --reference handoff/szd_band.lef --candidate $(CI)/lef_moved_pin.lef \
	      > $(CI)/lef_moved_pin.txt 2>&1; then \
	  echo "the comparison passed an abstract with a moved pin"; exit 1; \
	fi
	@grep -q "pin chain_in_addr\[0\] moved" $(CI)/lef_moved_pin.txt
	@cat $(CI)/lef_moved_pin.txt
	@echo "the comparison rejected the moved pin, as it must"

.PHONY: lef-compare-150 lef-compare-fails

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

check-floorplan-band-150: $(BAND_150)/placed.def
	python3 scripts/check_floorplan.py --def $< --settings flow/szd_band/setup.tcl --profile grade

check-floorplan-band-150-final: $(BAND_150)/final.odb
	python3 scripts/check_floorplan.py --def $(BAND_150)/final.def --settings flow/szd_band/setup.tcl \
	  --profile grade --final

# The grade profile must reject the grade's placement with register column
# B's cells moved onto column A.
check-floorplan-grade-fails: $(BAND_150)/placed.def
	@mkdir -p $(CI)
	@python3 tests/cases/crowd_column.py $< $(CI)/crowded_column.def
	@if python3 scripts/check_floorplan.py --def $(CI)/crowded_column.def --settings flow/szd_band/setup.tcl \
	      --profile grade > $(CI)/crowded_column.txt 2>&1; then \
	  echo "check_floorplan passed a crowded register column"; exit 1; \
	fi
	@grep "FAIL column_a density" $(CI)/crowded_column.txt
	@echo "check_floorplan rejected the crowded column, as it must"

.PHONY: check-floorplan-band-150 check-floorplan-band-150-final check-floorplan-grade-fails
