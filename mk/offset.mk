# ==============================================================================
# offset.mk
# Offset ECO: patched sources, synthesis and metal-only stages
# ==============================================================================

# The offset patches apply after the onset patches, to a copy of the
# release's sources. The checkout stays release 1.2.
OFFSET         := $(BUILD)/offset
OFFSET_SRC     := $(OFFSET)/src
OFFSET_PATCHES := $(sort $(wildcard eco/offset/*.patch))

OFFSET_INPUTS := $(ONSET_PATCHES) $(OFFSET_PATCHES) $(shell find $(ONSET_TREES) -type f | sort)

$(eval $(call input_sum,$(OFFSET)/src.sum,patch -p1,$(OFFSET_INPUTS)))

$(OFFSET)/src.done: $(OFFSET)/src.sum
	@echo "offset: patched sources"
	@rm -rf $(OFFSET_SRC) && mkdir -p $(OFFSET_SRC)
	@cp -r $(ONSET_TREES) $(OFFSET_SRC)/
	@for patch in $(ONSET_PATCHES) $(OFFSET_PATCHES); do \
	  patch -p1 -s -d $(OFFSET_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

offset-src: $(OFFSET)/src.done
.PHONY: offset-src

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The release's top synthesis on the patched copy. Its netlist is the
# reference of the functional change and of the change list's cones.
OFFSET_SYNTH := $(BUILD)/szd_top_2x2_offset
SOURCES_szd_top_offset := $(subst rtl/,$(OFFSET_SRC)/rtl/,$(SOURCES_szd_top))

$(SOURCES_szd_top_offset): $(OFFSET)/src.done ;

$(eval $(call input_sum,$(OFFSET_SYNTH)/synth.sum,$(SYNTH_VERSION) $(SYNTH_AROUND_PARTITION),$(SOURCES_szd_top_offset) $(SDC_FILES_szd_top) $(BUILD)/szd_top/band_views.sum tools/synth_top.tcl flow/common/kit.tcl))

$(OFFSET_SYNTH)/synth.v: $(OFFSET_SYNTH)/synth.sum | $(OFFSET)/src.done
	@mkdir -p $(OFFSET_SYNTH)/logs $(OFFSET_SYNTH)/reports
	@echo "szd_top_2x2_offset: synthesis"
	@start=$$(date +%s); \
	SYNTH_TOP=szd_top SYNTH_SOURCES="$(SOURCES_szd_top_offset)" SYNTH_SDC=$(firstword $(SDC_FILES_szd_top)) \
	SYNTH_PARTITION=szd_band SYNTH_PARTITION_LIB=$(BAND_LIB_SLOW) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(OFFSET_SYNTH)/reports \
	  $(SYNTH_AROUND_PARTITION) > $(OFFSET_SYNTH)/logs/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(OFFSET_SYNTH)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(OFFSET_SYNTH)/logs/synth.time

szd_top_2x2_offset-synth: $(OFFSET_SYNTH)/synth.v
.PHONY: szd_top_2x2_offset-synth

# ------------------------------------------------------------------------------
# Start and change list
# ------------------------------------------------------------------------------

# The ECO starts from the derivative's routed database as released, which
# make rebuilds. Its GDS must be release 1.4's byte for byte.
export OFFSET_START   := $(TOP_2X2)/final.odb
export OFFSET_CHANGES := $(OFFSET_SYNTH)/changes.txt

$(OFFSET_SYNTH)/start.ok: $(TOP_2X2)/final.gds runs/released_gds.sha256
	@mkdir -p $(@D)
	@grep " szd_top_2x2/final.gds$$" runs/released_gds.sha256 > $(@D)/start.sha256
	@cd $(BUILD) && sha256sum --strict -c $(abspath $(@D))/start.sha256 \
	  || { echo "the derivative's GDS is not release 1.4's"; exit 1; }
	@touch $@

$(TOP_2X2)/final.v: $(TOP_2X2)/final.odb

OFFSET_CHANGES_INPUTS := eco/offset/cones.txt scripts/offset_changes.py scripts/eco_cones.py \
                         $(TOP_2X2)/final.v $(TOP_2X2)/final.def

$(eval $(call input_sum,$(OFFSET_SYNTH)/changes.sum,offset_changes,$(OFFSET_CHANGES_INPUTS)))

# spare_g00_12 is the budget reference of the sign-off constraints, so it
# stays as it is.
$(OFFSET_CHANGES): $(OFFSET_SYNTH)/changes.sum $(OFFSET_SYNTH)/start.ok
	@mkdir -p $(OFFSET_SYNTH)/logs $(OFFSET_SYNTH)/reports
	@echo "szd_top_2x2_offset: change list"
	@python3 scripts/offset_changes.py --cones eco/offset/cones.txt --netlist $(TOP_2X2)/final.v \
	  --def $(TOP_2X2)/final.def $(addprefix --lef ,$(ECO_LEFS)) --reserve spare_g00_12 \
	  --out $@ --json $(OFFSET_SYNTH)/changes.json --report $(OFFSET_SYNTH)/reports/changes.txt \
	  > $(OFFSET_SYNTH)/logs/changes.log 2>&1 || { rm -f $@; cat $(OFFSET_SYNTH)/logs/changes.log; exit 1; }

szd_top_2x2_offset-changes: $(OFFSET_CHANGES)
.PHONY: szd_top_2x2_offset-changes

# ------------------------------------------------------------------------------
# Metal-only stages
# ------------------------------------------------------------------------------

FILES_szd_top_2x2_offset        := flow/szd_top/setup.tcl flow/szd_top_2x2/settings.tcl \
                                   flow/szd_top_2x2_offset/settings.tcl $(BUILD)/szd_top/band_views.sum
FILES_szd_top_2x2_offset_patch  := $(TOP_2X2)/final.odb
FILES_szd_top_2x2_offset_route  := $(OFFSET_SYNTH)/patch_nets.txt $(OFFSET_SYNTH)/patch_nets_upper.txt \
                                   flow/szd_top_2x2_offset/route_procs.tcl scripts/def_splice.py
FILES_szd_top_2x2_offset_route_upper := $(OFFSET_SYNTH)/patch_nets_upper.txt \
                                   flow/szd_top_2x2_offset/route_procs.tcl scripts/def_splice.py
FILES_szd_top_2x2_offset_final  := flow/szd_top/summary.tcl scripts/spef_corner.py
SDC_FILES_szd_top_2x2_offset    := $(SDC_FILES_szd_top)
PNR_szd_top_2x2_offset_route    := $(PNR_ROUTE)
PNR_szd_top_2x2_offset_route_upper := $(PNR_ROUTE)

$(eval $(call flow_stage,szd_top_2x2_offset,patch,changes.txt,patched.odb))

$(addprefix $(OFFSET_SYNTH)/,patch_nets.txt patch_nets_upper.txt patched.def): $(OFFSET_SYNTH)/patched.odb

$(eval $(call flow_stage,szd_top_2x2_offset,route,patched.def,routed.def))
$(eval $(call flow_stage,szd_top_2x2_offset,route_upper,routed.def,routed_upper.def))
$(eval $(call flow_stage,szd_top_2x2_offset,final,routed_upper.def,final.odb))

$(OFFSET_SYNTH)/final.def $(OFFSET_SYNTH)/final.v: $(OFFSET_SYNTH)/final.odb

# ------------------------------------------------------------------------------
# Assembled GDS and picture
# ------------------------------------------------------------------------------

$(OFFSET_SYNTH)/final.gds: $(OFFSET_SYNTH)/final.odb $(BUILD)/szd_top/band_gds.sum flow/szd_top/merge_gds.py
	@echo "szd_top_2x2_offset: gds"
	@mkdir -p $(OFFSET_SYNTH)/gds_scratch
	@start=$$(date +%s); \
	$(TOP_GDS_MERGE) flow/szd_top/merge_gds.py --def $(OFFSET_SYNTH)/final.def --top szd_top --out $@ \
	  --map $(TOP_PLATFORM)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS_szd_top)) \
	  $(addprefix --gds ,$(GDS_CELLS_szd_top)) --partition szd_band=$(BAND_GDS) \
	  --scratch $(OFFSET_SYNTH)/gds_scratch \
	  > $(OFFSET_SYNTH)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(OFFSET_SYNTH)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(OFFSET_SYNTH)/logs/gds.time

szd_top_2x2_offset-gds: $(OFFSET_SYNTH)/final.gds
# The patched synthesis is the reference of sign-off and of the equivalence,
# so it is built with the layout.
szd_top_2x2_offset-all: szd_top_2x2_offset-gds szd_top_2x2_offset-image szd_top_2x2_offset-synth
.PHONY: szd_top_2x2_offset-gds szd_top_2x2_offset-all

# The west strip from the south row's SRAM column to the north row's lower
# half, which holds every used spare and the units that they join
OFFSET_IMAGE := doc/szd_top_2x2_offset_west.png

$(OFFSET_IMAGE): $(OFFSET_SYNTH)/final.odb flow/szd_top_2x2_offset/image.tcl
	DEF=$(OFFSET_SYNTH)/final.def CHANGES=$(OFFSET_CHANGES) NETS=$(OFFSET_SYNTH)/patch_nets.txt \
	IMAGE=$@ IMAGE_AREA="0 150 420 1350" IMAGE_WIDTH=500 \
	  $(LAYOUT_IMAGE) flow/szd_top_2x2_offset/image.tcl > $(OFFSET_SYNTH)/logs/image.log 2>&1 \
	  || { tail -20 $(OFFSET_SYNTH)/logs/image.log; exit 1; }

szd_top_2x2_offset-image: $(OFFSET_IMAGE)
.PHONY: szd_top_2x2_offset-image

# ------------------------------------------------------------------------------
# Masks
# ------------------------------------------------------------------------------

# The ECO's GDS against the derivative's released GDS, layer by layer. Only
# the routing layers up to Metal5 and their vias may change.
OFFSET_MASKS := $(OFFSET_SYNTH)/reports/mask_xor.txt

$(OFFSET_MASKS): $(OFFSET_SYNTH)/final.gds $(TOP_2X2)/final.gds scripts/mask_xor.py
	@mkdir -p $(@D)
	@$(MASK_XOR) --allowed Metal1..Metal5,Via1..Via4 --report $@.new --json $(OFFSET_SYNTH)/reports/mask_xor.json \
	  $(TOP_2X2)/final.gds $(OFFSET_SYNTH)/final.gds > $(OFFSET_SYNTH)/logs/mask_xor.log 2>&1 \
	  || { tail -5 $(OFFSET_SYNTH)/logs/mask_xor.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '/^Changed masks/,$$p' $@

mask-xor-offset: $(OFFSET_MASKS)
.PHONY: mask-xor-offset

# ------------------------------------------------------------------------------
# Landing checks and sign-off
# ------------------------------------------------------------------------------

# The offset design's function and bench from the sources, the ECO on the
# derivative that ci-2x2 built, sign-off's frozen check, the equivalence,
# the spare and mask checks, each with its fault case
ci-offset: $(OFFSET)/src.done
	signoff run signoff/szd_top_2x2_offset.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI)/szd_top_2x2_offset-function
	$(MAKE) szd_top_2x2_offset-all
	signoff run signoff/szd_top_2x2_offset.toml --only frozen -j $(THREADS) \
	  --out $(CI)/szd_top_2x2_offset-frozen
	$(MAKE) equiv-offset equiv-offset-fails check-floorplan-offset check-floorplan-offset-fails \
	  mask-xor-offset mask-xor-fails released-gds

signoff-offset: szd_top_2x2_offset-all signoff-band
	signoff run signoff/szd_top_2x2_offset.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/szd_top_2x2_offset

# The ECO beside the derivative, from the last whole sign-off runs
power-units-offset:
	python3 scripts/power_units.py --level szd_top_2x2=$(BUILD)/signoff/szd_top_2x2 \
	  --level szd_top_2x2_offset=$(BUILD)/signoff/szd_top_2x2_offset --block szd_band=$(BUILD)/signoff/szd_band

.PHONY: ci-offset signoff-offset power-units-offset
