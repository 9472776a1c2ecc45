# ==============================================================================
# handoff.mk
# Hand-off package of both levels
# ==============================================================================

HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_VIEW := $(BUILD)/szd_band/views

# Where the scan protocol is written, as the scan report names it
SCAN_PROTOCOL := the SZD interface specification, section 4 (Scan)

.PHONY: handoff handoff-check handoff-check-fails handoff-views

# The verification rules find their stages, netlists and parasitics among
# the files that exist when make starts, which in a clean build are none. So
# one make builds both levels and a second one, which names the final
# stages, makes the package. The partition's views come first, because a
# target that rebuilds a final stage alone, such as flat timing, leaves the
# views of the earlier layout, and the top follows them.
HANDOFF_LAYOUTS := $(foreach corner,slow typ fast,$(BUILD)/szd_band/views/szd_band_$(corner).lib) \
                   $(BUILD)/szd_band/final.gds $(BUILD)/szd_top/final.gds $(BUILD)/szd_top_onset/final.gds \
                   $(TOP_2X2)/final.gds $(OFFSET_SYNTH)/final.gds \
                   $(foreach corner,slow typ fast,$(BAND_150)/views/szd_band_$(corner).lib) \
                   $(BAND_150)/final.gds $(TOP_150)/final.gds

handoff:
	$(MAKE) $(HANDOFF_LAYOUTS)
	$(MAKE) verif-150-flat
	$(MAKE) STAGE_szd_band=final STAGE_szd_top=final $(HANDOFF)/manifest.txt
	@python3 scripts/handoff_manifest.py check $(HANDOFF)
	@sed -n '/^Sides past their budget/,$$p' $(HANDOFF)/reports/budget.txt

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# The committed copies of the small views must not name the tool that wrote
# them, so its comment lines are dropped in the package too, and the
# package's views are the committed ones.
BAND_LIBS := $(foreach corner,slow typ fast,$(HANDOFF_VIEW)/szd_band_$(corner).lib)

# Every views stage writes the abstract, so it follows all three.
$(HANDOFF)/szd_band/szd_band.lef: $(BAND_LIBS)
	@mkdir -p $(@D)
	sed '/^#/d' $(HANDOFF_VIEW)/szd_band.lef > $@

$(HANDOFF)/szd_band/szd_band_%.lib: $(HANDOFF_VIEW)/szd_band_%.lib
	@mkdir -p $(@D)
	sed '/^[[:space:]]*\/\*.*\*\/[[:space:]]*$$/d' $< > $@

$(HANDOFF)/szd_band/szd_band_ports.sdc: constraints/szd_band_ports.sdc
	@mkdir -p $(@D)
	cp $< $@

# The final stage writes the netlist and each corner's parasitics beside
# its database.
CORNER_SPEFS = $(foreach corner,slow typ fast,$(HANDOFF)/$(1)/$(1)_$(corner).spef)

$(HANDOFF)/szd_band/szd_band.v $(call CORNER_SPEFS,szd_band): $(BUILD)/szd_band/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_VIEW)/$(@F) $@

$(HANDOFF)/szd_band/szd_band.gds: $(BUILD)/szd_band/final.gds
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_SMALL := $(HANDOFF)/szd_band/szd_band.lef \
                 $(foreach corner,slow typ fast,$(HANDOFF)/szd_band/szd_band_$(corner).lib) \
                 $(HANDOFF)/szd_band/szd_band_ports.sdc

# Sign-off holds the committed views to these copies.
signoff-band: $(HANDOFF_SMALL)

# Copies the small views into handoff/ for a commit
handoff-views: $(HANDOFF_SMALL)
	cp $^ handoff/

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

$(HANDOFF)/szd_top/szd_top.gds: $(BUILD)/szd_top/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(call CORNER_SPEFS,szd_top): $(BUILD)/szd_top/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/szd_top/views/$(@F) $@

# The partition's module comes first, so that the four instances are bound.
$(HANDOFF)/szd_top/szd_top.v: $(BUILD)/szd_band/final.odb $(BUILD)/szd_top/final.odb
	@mkdir -p $(@D)
	cat $(HANDOFF_VIEW)/szd_band.v $(BUILD)/szd_top/final.v > $@

$(HANDOFF)/szd_top/szd_top_%.sdc: constraints/szd_top_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/handoff.rst: doc/handoff.rst
	cp $< $@

# ------------------------------------------------------------------------------
# Flat timing and clock figures
# ------------------------------------------------------------------------------

$(VERIF)/flat/func/summary.txt $(VERIF)/flat/shift/summary.txt: scripts/hop_timing.tcl

# The package takes flat timing only on extracted parasitics at both levels.
$(HANDOFF)/reports/flat_%.txt: $(VERIF)/flat/%/summary.txt
	@mkdir -p $(@D)
	@grep -q '^Parasitics: szd_band extracted, szd_top extracted$$' $< \
	  || { grep '^Parasitics' $<; echo "flat timing of $* is not on extracted parasitics"; exit 1; }
	@grep -q '^FLAT TIMING PASS$$' $< || { tail -5 $<; exit 1; }
	cat $< $(VERIF)/flat/$*/setup_slow.txt $(VERIF)/flat/$*/hold_fast.txt > $@

$(HANDOFF)/reports/clock_figures.txt: $(VERIF)/flat/func/summary.txt scripts/clock_figures.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/clock_figures.py $(VERIF)/flat/func/clock_arrivals.txt \
	  --top szd_top --partitions $(PARTITION_COUNT) > $@ || { cat $@; exit 1; }

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

$(HANDOFF_WORK)/budget_values.txt: scripts/budget_values.tcl constraints/szd_band_func.sdc \
                                   constraints/szd_band_shift.sdc constraints/szd_band_ports.sdc
	@mkdir -p $(@D)
	tclsh scripts/budget_values.tcl func constraints/szd_band_func.sdc \
	  shift constraints/szd_band_shift.sdc > $@ || { rm -f $@; exit 1; }

$(HANDOFF)/reports/budget.txt $(HANDOFF)/reports/budget_pins.txt &: $(HANDOFF_WORK)/budget_values.txt \
    $(VERIF)/flat/func/summary.txt $(VERIF)/flat/shift/summary.txt scripts/budget_report.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/budget_report.py --budget $< --arrivals $(VERIF)/flat/func/clock_arrivals.txt \
	  --flat func=$(VERIF)/flat/func --flat shift=$(VERIF)/flat/shift --top szd_top \
	  --pins $(HANDOFF)/reports/budget_pins.txt > $(HANDOFF)/reports/budget.txt \
	  || { rm -f $(HANDOFF)/reports/budget.txt; exit 1; }

# ------------------------------------------------------------------------------
# Partition model against flat timing
# ------------------------------------------------------------------------------

# The top's final netlist timed with the partition's slow and fast Liberty,
# as the top's own flow and sign-off time it, each corner on that corner's
# parasitics of the top, as flat timing reads them
$(HANDOFF_WORK)/model/%/hop_paths.txt: $(BUILD)/szd_top/final.odb $(BAND_LIBS) \
                                       scripts/model_timing.tcl scripts/hop_timing.tcl constraints/szd_top_%.sdc
	@mkdir -p $(@D)
	@echo "model timing, $* mode"
	@MODEL_MODE=$* MODEL_OUT=$(@D) MODEL_TOP=szd_top MODEL_PARTITION=szd_band \
	MODEL_NETLIST=$(BUILD)/szd_top/final.v \
	MODEL_SPEF="slow $(BUILD)/szd_top/views/szd_top_slow.spef fast $(BUILD)/szd_top/views/szd_top_fast.spef" \
	MODEL_SDC=constraints/szd_top_$*.sdc MODEL_LEF=$(HANDOFF_VIEW)/szd_band.lef \
	MODEL_LIBERTY="slow $(HANDOFF_VIEW)/szd_band_slow.lib fast $(HANDOFF_VIEW)/szd_band_fast.lib" \
	  $(PNR) scripts/model_timing.tcl > $(@D)/model.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/model.log; exit 1; }

$(HANDOFF)/reports/model_vs_flat.txt: $(HANDOFF_WORK)/model/func/hop_paths.txt \
    $(HANDOFF_WORK)/model/shift/hop_paths.txt $(VERIF)/flat/func/summary.txt \
    $(VERIF)/flat/shift/summary.txt scripts/model_compare.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_compare.py \
	  --mode func=$(VERIF)/flat/func,$(HANDOFF_WORK)/model/func \
	  --mode shift=$(VERIF)/flat/shift,$(HANDOFF_WORK)/model/shift > $@ || { rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Outline, scan, power and IR drop
# ------------------------------------------------------------------------------

$(HANDOFF)/reports/outline.txt: $(HANDOFF)/szd_band/szd_band.lef $(BUILD)/szd_band/final.odb \
                                $(BUILD)/szd_top/final.odb scripts/outline_report.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/outline_report.py --partition szd_band --lef $< \
	  --partition-def $(BUILD)/szd_band/final.def --top szd_top --top-def $(BUILD)/szd_top/final.def \
	  > $@ || { rm -f $@; exit 1; }

$(HANDOFF)/reports/scan_chains.txt: $(NETLISTS_szd_top) scripts/scan_description.py scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_description.py --top szd_top --protocol "$(SCAN_PROTOCOL)" \
	  $(NETLISTS_szd_top) > $@ || { rm -f $@; exit 1; }

# Sign-off builds nothing, so its reports are read as they stand, and the
# script refuses a report of another layout.
$(HANDOFF)/reports/power_ir.txt: $(BUILD)/szd_band/final.odb $(BUILD)/szd_top/final.odb \
                                 scripts/power_figures.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_figures.py \
	  $(foreach level,$(LEVELS),--level $(level)=$(BUILD)/signoff/$(level)/report.json,$(BUILD)/$(level)/final.def) \
	  > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Onset ECO top
# ------------------------------------------------------------------------------

# The ECO top is a set of its own beside release 1.2's: the same ports,
# pins, partition views and constraints, with its own GDS, netlist,
# parasitics and flat timing.
HANDOFF_ONSET := $(HANDOFF)/szd_top_onset
ONSET_VERIF   := $(ONSET_VERIF_BUILD)/verif

$(HANDOFF_ONSET)/szd_top.gds: $(BUILD)/szd_top_onset/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,slow typ fast,$(HANDOFF_ONSET)/szd_top_$(corner).spef): $(BUILD)/szd_top_onset/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/szd_top_onset/views/$(@F) $@

$(HANDOFF_ONSET)/szd_top.v: $(BUILD)/szd_band/final.odb $(BUILD)/szd_top_onset/final.odb
	@mkdir -p $(@D)
	cat $(HANDOFF_VIEW)/szd_band.v $(BUILD)/szd_top_onset/final.v > $@

$(HANDOFF_ONSET)/szd_top_%.sdc: constraints/szd_top_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ONSET_VERIF)/flat/%/summary.txt: $(ONSET_VERIF_BUILD)/ready | $(ONSET)/src.done
	$(ONSET_VERIF_MAKE) $@

$(HANDOFF_ONSET)/reports/flat_%.txt: $(ONSET_VERIF)/flat/%/summary.txt
	@mkdir -p $(@D)
	@grep -q '^Parasitics: szd_band extracted, szd_top extracted$$' $< \
	  || { grep '^Parasitics' $<; echo "flat timing of $* is not on extracted parasitics"; exit 1; }
	@grep -q '^FLAT TIMING PASS$$' $< || { tail -5 $<; exit 1; }
	cat $< $(ONSET_VERIF)/flat/$*/setup_slow.txt $(ONSET_VERIF)/flat/$*/hold_fast.txt > $@

$(HANDOFF_ONSET)/reports/clock_figures.txt: $(ONSET_VERIF)/flat/func/summary.txt scripts/clock_figures.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/clock_figures.py $(ONSET_VERIF)/flat/func/clock_arrivals.txt \
	  --top szd_top --partitions $(PARTITION_COUNT) > $@ || { cat $@; exit 1; }

ONSET_NETLISTS := $(ONSET_VERIF)/szd_band/final/szd_band.v $(ONSET_VERIF)/szd_top/final/szd_top.v

$(ONSET_NETLISTS): $(ONSET_VERIF_BUILD)/ready
	$(ONSET_VERIF_MAKE) $@

$(HANDOFF_ONSET)/reports/scan_chains.txt: $(ONSET_NETLISTS) scripts/scan_description.py scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_description.py --top szd_top --protocol "$(SCAN_PROTOCOL)" \
	  $(ONSET_NETLISTS) > $@ || { rm -f $@; exit 1; }

HANDOFF_ONSET_FILES := $(addprefix $(HANDOFF_ONSET)/,szd_top.gds szd_top.v szd_top_func.sdc szd_top_shift.sdc \
                         $(foreach corner,slow typ fast,szd_top_$(corner).spef)) \
                       $(addprefix $(HANDOFF_ONSET)/reports/,flat_func.txt flat_shift.txt clock_figures.txt \
                         scan_chains.txt)

# ------------------------------------------------------------------------------
# 2x2 derivative top
# ------------------------------------------------------------------------------

# The derivative is a set of its own. It keeps the row top's ports, budgets,
# partition views and constraints, and brings its own GDS, netlist,
# parasitics, flat timing and spare list.
HANDOFF_2X2 := $(HANDOFF)/szd_top_2x2

$(HANDOFF_2X2)/szd_top.gds: $(TOP_2X2)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,slow typ fast,$(HANDOFF_2X2)/szd_top_$(corner).spef): $(TOP_2X2)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_2X2)/views/$(@F) $@

$(HANDOFF_2X2)/szd_top.v: $(BUILD)/szd_band/final.odb $(TOP_2X2)/final.odb
	@mkdir -p $(@D)
	cat $(HANDOFF_VIEW)/szd_band.v $(TOP_2X2)/final.v > $@

$(HANDOFF_2X2)/szd_top_%.sdc: constraints/szd_top_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The derivative's flat timing comes from a verification run on its own
# build, with both modes in one summary. A missing or failing summary stops
# the package instead of leaving the report out.
FLAT_2X2_REPORT ?= $(BUILD)/verif_2x2/verif/flat/summary.txt
FLAT_2X2_PARASITICS := Parasitics: szd_band extracted, szd_top extracted

$(HANDOFF_2X2)/reports/flat_timing.txt: $(FLAT_2X2_REPORT)
	@mkdir -p $(@D)
	@for mode in func shift; do \
	  grep -qx "Flat timing of szd_top, $$mode mode" $< || { echo "$<: no flat timing in $$mode mode"; exit 1; }; \
	done
	@test "$$(grep -cx '$(FLAT_2X2_PARASITICS)' $<)" = 2 \
	  || { echo "flat timing of the 2x2 top is not on extracted parasitics in both modes"; grep '^Parasitics' $<; exit 1; }
	@test "$$(grep -cx 'FLAT TIMING PASS' $<)" = 2 \
	  || { echo "flat timing of the 2x2 top does not pass in both modes"; grep '^FLAT TIMING' $<; exit 1; }
	cp $< $@

$(HANDOFF_2X2)/reports/spare_cells.txt: $(TOP_2X2)/final.def scripts/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_list.py $< > $@ || { rm -f $@; exit 1; }

HANDOFF_2X2_FILES := $(addprefix $(HANDOFF_2X2)/,szd_top.gds szd_top.v szd_top_func.sdc szd_top_shift.sdc \
                       $(foreach corner,slow typ fast,szd_top_$(corner).spef)) \
                     $(addprefix $(HANDOFF_2X2)/reports/,flat_timing.txt spare_cells.txt)

# ------------------------------------------------------------------------------
# Offset ECO on the 2x2 derivative
# ------------------------------------------------------------------------------

# The ECO keeps the derivative's ports, budgets, outline and constraints. Its
# set brings the GDS, netlist, parasitics and flat timing of the changed
# layout, the change list, the spares used and left, and the changed masks.
HANDOFF_OFFSET := $(HANDOFF)/szd_top_2x2_offset

$(HANDOFF_OFFSET)/szd_top.gds: $(OFFSET_SYNTH)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,slow typ fast,$(HANDOFF_OFFSET)/szd_top_$(corner).spef): $(OFFSET_SYNTH)/final.odb
	@mkdir -p $(@D)
	cp $(OFFSET_SYNTH)/views/$(@F) $@

$(HANDOFF_OFFSET)/szd_top.v: $(BUILD)/szd_band/final.odb $(OFFSET_SYNTH)/final.odb
	@mkdir -p $(@D)
	cat $(HANDOFF_VIEW)/szd_band.v $(OFFSET_SYNTH)/final.v > $@

$(HANDOFF_OFFSET)/szd_top_%.sdc: constraints/szd_top_%.sdc
	@mkdir -p $(@D)
	cp $< $@

FLAT_OFFSET_REPORT ?= $(BUILD)/verif_offset/verif/flat/summary.txt

$(HANDOFF_OFFSET)/reports/flat_timing.txt: $(FLAT_OFFSET_REPORT)
	@mkdir -p $(@D)
	@for mode in func shift; do \
	  grep -qx "Flat timing of szd_top, $$mode mode" $< || { echo "$<: no flat timing in $$mode mode"; exit 1; }; \
	done
	@test "$$(grep -cx '$(FLAT_2X2_PARASITICS)' $<)" = 2 \
	  || { echo "flat timing of the ECO is not on extracted parasitics in both modes"; grep '^Parasitics' $<; exit 1; }
	@test "$$(grep -cx 'FLAT TIMING PASS' $<)" = 2 \
	  || { echo "flat timing of the ECO does not pass in both modes"; grep '^FLAT TIMING' $<; exit 1; }
	cp $< $@

$(HANDOFF_OFFSET)/reports/change_list.txt: $(OFFSET_CHANGES)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OFFSET)/reports/spare_cells.txt: $(OFFSET_SYNTH)/final.def $(OFFSET_CHANGES) scripts/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_list.py $< --changes $(OFFSET_SYNTH)/changes.json > $@ || { rm -f $@; exit 1; }

$(HANDOFF_OFFSET)/reports/masks.txt: $(OFFSET_MASKS)
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_OFFSET_FILES := $(addprefix $(HANDOFF_OFFSET)/,szd_top.gds szd_top.v szd_top_func.sdc szd_top_shift.sdc \
                          $(foreach corner,slow typ fast,szd_top_$(corner).spef)) \
                        $(addprefix $(HANDOFF_OFFSET)/reports/,flat_timing.txt change_list.txt spare_cells.txt \
                          masks.txt)

# ------------------------------------------------------------------------------
# 150 MHz grade
# ------------------------------------------------------------------------------

# The grade is a set of its own: the partition's abstract, which equals
# release 1.2's, its timing views and budget at 150 MHz, and both levels'
# GDS, netlists, parasitics, constraints and flat timing.
HANDOFF_150      := $(HANDOFF)/grade_150
HANDOFF_150_VIEW := $(BAND_150)/views
BAND_150_LIBS    := $(foreach corner,slow typ fast,$(HANDOFF_150_VIEW)/szd_band_$(corner).lib)

$(HANDOFF_150)/szd_band/szd_band.lef: $(BAND_150_LIBS)
	@mkdir -p $(@D)
	sed '/^#/d' $(HANDOFF_150_VIEW)/szd_band.lef > $@

$(HANDOFF_150)/szd_band/szd_band_%.lib: $(HANDOFF_150_VIEW)/szd_band_%.lib
	@mkdir -p $(@D)
	sed '/^[[:space:]]*\/\*.*\*\/[[:space:]]*$$/d' $< > $@

$(HANDOFF_150)/szd_band/szd_band_ports.sdc: constraints/szd_band_150_ports.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_150)/szd_band/szd_band.v $(foreach corner,slow typ fast,$(HANDOFF_150)/szd_band/szd_band_$(corner).spef): \
    $(BAND_150)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_150_VIEW)/$(@F) $@

$(HANDOFF_150)/szd_band/szd_band.gds: $(BAND_150)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_150)/szd_top/szd_top.gds: $(TOP_150)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,slow typ fast,$(HANDOFF_150)/szd_top/szd_top_$(corner).spef): $(TOP_150)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_150)/views/$(@F) $@

$(HANDOFF_150)/szd_top/szd_top.v: $(BAND_150)/final.odb $(TOP_150)/final.odb
	@mkdir -p $(@D)
	cat $(HANDOFF_150_VIEW)/szd_band.v $(TOP_150)/final.v > $@

$(HANDOFF_150)/szd_top/szd_top_func.sdc: constraints/szd_top_150_func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_150)/szd_top/szd_top_shift.sdc: constraints/szd_top_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# The grade's flat timing and clock figures come from make verif-150-flat, both
# modes in one summary. A missing or failing summary stops the package.
FLAT_150_REPORT  := $(VERIF_150_BUILD)/verif/flat/summary.txt
CLOCK_150_REPORT := $(VERIF_150_BUILD)/verif/clock_figures.txt

$(HANDOFF_150)/reports/flat_timing.txt: $(FLAT_150_REPORT)
	@mkdir -p $(@D)
	@for mode in func shift; do \
	  grep -qx "Flat timing of szd_top, $$mode mode" $< || { echo "$<: no flat timing in $$mode mode"; exit 1; }; \
	done
	@test "$$(grep -cx '$(FLAT_2X2_PARASITICS)' $<)" = 2 \
	  || { echo "flat timing of the grade is not on extracted parasitics in both modes"; grep '^Parasitics' $<; exit 1; }
	@test "$$(grep -cx 'FLAT TIMING PASS' $<)" = 2 \
	  || { echo "flat timing of the grade does not pass in both modes"; grep '^FLAT TIMING' $<; exit 1; }
	cp $< $@

$(HANDOFF_150)/reports/clock_figures.txt: $(CLOCK_150_REPORT)
	@mkdir -p $(@D)
	@tail -n 1 $< | grep -q 'CLOCK FIGURES PASS' || { tail -n 5 $<; exit 1; }
	cp $< $@

HANDOFF_150_FILES := $(addprefix $(HANDOFF_150)/szd_band/,szd_band.lef szd_band_ports.sdc szd_band.v szd_band.gds \
                       $(foreach corner,slow typ fast,szd_band_$(corner).lib szd_band_$(corner).spef)) \
                     $(addprefix $(HANDOFF_150)/szd_top/,szd_top.gds szd_top.v szd_top_func.sdc szd_top_shift.sdc \
                       $(foreach corner,slow typ fast,szd_top_$(corner).spef)) \
                     $(addprefix $(HANDOFF_150)/reports/,flat_timing.txt clock_figures.txt)

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

HANDOFF_FILES := $(HANDOFF_SMALL) $(HANDOFF)/szd_band/szd_band.v $(call CORNER_SPEFS,szd_band) \
                 $(HANDOFF)/szd_band/szd_band.gds $(call CORNER_SPEFS,szd_top) \
                 $(addprefix $(HANDOFF)/szd_top/,szd_top.gds szd_top.v szd_top_func.sdc szd_top_shift.sdc) \
                 $(addprefix $(HANDOFF)/reports/,outline.txt flat_func.txt flat_shift.txt clock_figures.txt \
                   budget.txt budget_pins.txt model_vs_flat.txt power_ir.txt scan_chains.txt) \
                 $(HANDOFF)/handoff.rst $(HANDOFF_ONSET_FILES) $(HANDOFF_2X2_FILES) $(HANDOFF_OFFSET_FILES) \
                 $(HANDOFF_150_FILES)

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	@python3 scripts/handoff_manifest.py write $(HANDOFF)

handoff-check:
	python3 scripts/handoff_manifest.py check $(HANDOFF)

# ------------------------------------------------------------------------------
# Check against a faulty package
# ------------------------------------------------------------------------------

# A stand-in package of one-line files gets its manifest, and then the faults
# of the committed case. The check must name each of them and nothing else.
HANDOFF_FAULTS := tests/cases/handoff_faults.txt
HANDOFF_FAULTY := $(BUILD)/handoff_fault

handoff-check-fails: $(HANDOFF_FAULTS) scripts/handoff_manifest.py
	@rm -rf $(HANDOFF_FAULTY) && mkdir -p $(HANDOFF_FAULTY)
	@for file in $$(python3 scripts/handoff_manifest.py list); do \
	  mkdir -p $(HANDOFF_FAULTY)/$$(dirname $$file); echo "stand-in $$file" > $(HANDOFF_FAULTY)/$$file; \
	done
	@python3 scripts/handoff_manifest.py write $(HANDOFF_FAULTY) > /dev/null
	@grep -v '^#' $(HANDOFF_FAULTS) | while read action file; do \
	  case $$action in \
	    change) echo "changed" >> $(HANDOFF_FAULTY)/$$file; echo "FAIL changed $$file" ;; \
	    remove) rm $(HANDOFF_FAULTY)/$$file; echo "FAIL missing $$file" ;; \
	    add)    echo "extra" > $(HANDOFF_FAULTY)/$$file; echo "FAIL extra $$file" ;; \
	    "")     ;; \
	    *)      echo "$(HANDOFF_FAULTS): unknown fault $$action" >&2; exit 1 ;; \
	  esac; \
	done | sort > $(HANDOFF_FAULTY).expected
	@test -s $(HANDOFF_FAULTY).expected || { echo "no fault was planted"; exit 1; }
	@if python3 scripts/handoff_manifest.py check $(HANDOFF_FAULTY) > $(HANDOFF_FAULTY).txt; then \
	  cat $(HANDOFF_FAULTY).txt; echo "the hand-off check passed a faulty package"; exit 1; \
	fi
	@cat $(HANDOFF_FAULTY).txt
	@grep '^FAIL' $(HANDOFF_FAULTY).txt | sort | diff $(HANDOFF_FAULTY).expected - \
	  || { echo "the hand-off check did not name exactly the planted faults"; exit 1; }
	@echo "the hand-off check rejected the faulty package, as it must"
