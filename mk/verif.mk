# ==============================================================================
# verif.mk
# Equivalence, scan shift, flat timing and clock figures
# ==============================================================================

include tools/verif.mk

VERIF    := $(BUILD)/verif
PYTHON   ?= python3
KIT_TCL  := FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) tclsh

.PHONY: verif equiv-band equiv-top equiv-band-fails equiv-x-fails scan-band scan-top \
        scan-band-fails flat-timing flat-timing-fails clock-figures clock-figures-fails

verif: equiv-band equiv-top scan-band scan-top flat-timing clock-figures

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

# A speed grade runs these targets in a folder of its own with its macros,
# functional constraints and flat timing constraints named here.
GRADE_DEFINES      ?=
FUNC_SDC_szd_band  ?= constraints/szd_band_func.sdc
FUNC_SDC_szd_top   ?= constraints/szd_top_func.sdc
FLAT_SDC_func      ?= constraints/szd_top_func.sdc
FLAT_SDC_shift     ?= constraints/szd_top_shift.sdc

kit_query = $(shell echo 'source flow/common/kit.tcl; puts [$(1)]' | $(KIT_TCL))

LIBERTY_SLOW := $(call kit_query,liberty_files slow)
CELL_LIBERTY := $(firstword $(LIBERTY_SLOW))
SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_FILES   := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach master,$(call kit_query,set sram_masters),$(SRAM_MODELS)/$(master).v)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each check reads the last stage that a level has reached: final, else the
# clock tree, else placement. Before the final stage wires are estimated from
# the placement, and before the tree clocks are ideal.
last_stage      = $(firstword $(foreach stage,final cts placed,$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage))) placed)
STAGE_szd_band ?= $(call last_stage,szd_band)
STAGE_szd_top  ?= $(call last_stage,szd_top)

stage_dir = $(VERIF)/$(1)/$(STAGE_$(1))
netlist   = $(call stage_dir,$(1))/$(1).v

# Extracted parasitics of a final database lie in its views, in one file for
# every corner unless the flow writes one a corner, or beside the database.
# Other stages get the estimates that the export writes.
final_spef = $(firstword $(wildcard $(BUILD)/$(1)/views/$(1)_$(2).spef $(BUILD)/$(1)/views/$(1).spef) \
                         $(BUILD)/$(1)/final.spef)
spef       = $(if $(filter final,$(STAGE_$(1))),$(call final_spef,$(1),$(2)),$(call stage_dir,$(1))/$(1)_$(2).spef)

# $(call verif_export,LEVEL,STAGE)
define verif_export
$(VERIF)/$(1)/$(2)/$(1).v: $(BUILD)/$(1)/$(2).$(if $(filter synth,$(2)),v,odb) scripts/export_stage.tcl
	@mkdir -p $$(@D)
	@echo "$(1): netlist of $(2)"
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_SDC=$(FUNC_SDC_$(1)) \
	  EXPORT_STAGE=$(2) EXPORT_DIR=$$(@D) EXPORT_ESTIMATE=$(if $(filter placed cts,$(2)),1,0) \
	  $(PNR) scripts/export_stage.tcl > $$(@D)/export.log 2>&1 \
	  || { rm -f $$@; tail -20 $$(@D)/export.log; exit 1; }

$(VERIF)/$(1)/$(2)/$(1)_equiv.v: $(VERIF)/$(1)/$(2)/$(1).v
endef

$(foreach level,$(LEVELS),$(foreach stage,placed cts final,$(eval $(call verif_export,$(level),$(stage)))))

# The synthesized netlist without its scan outputs, for equivalence
$(foreach level,$(LEVELS),$(eval $(call verif_export,$(level),synth)))

$(VERIF)/%_slow.spef $(VERIF)/%_fast.spef: $(VERIF)/%.v
	@test -s $@ || { echo "no parasitics in $@"; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The proof is guided by the stages of a second synthesis of the same RTL
# with the flow's own script, which gives the flow's netlist byte for byte
# when the inputs are the same. Where the flow's netlist comes from older RTL
# or another partition view, the stages fit it less well, and the proof
# shows whether it still matches the RTL.

$(VERIF)/szd_band/hints/synth.v: $(SOURCES_szd_band) $(SDC_FILES_szd_band) $(FLOW_COMMON) \
                                 tools/synth.tcl tools/synth_stages.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "szd_band: synthesis with stages"
	@SYNTH_TOP=szd_band SYNTH_SOURCES="$(SOURCES_szd_band)" SYNTH_SDC=$(firstword $(SDC_FILES_szd_band)) \
	SYNTH_APART="$(APART_szd_band)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	SYNTH_STAGES=$(@D)/stages SYNTH_SCRIPT=tools/synth.tcl SYNTH_DEFINES="$(GRADE_DEFINES)" \
	  $(SYNTH_WITH_STAGES) > $(@D)/synth.log 2>&1 || { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }
	@cmp -s $@ $(BUILD)/szd_band/synth.v || echo "szd_band: note: the flow's netlist differs from this synthesis"

$(VERIF)/szd_top/hints/synth.v: $(SOURCES_szd_top) $(SDC_FILES_szd_top) $(BAND_LIB_SLOW) \
                                flow/common/kit.tcl tools/synth_top.tcl tools/synth_stages.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "szd_top: synthesis with stages"
	@SYNTH_TOP=szd_top SYNTH_SOURCES="$(SOURCES_szd_top)" SYNTH_SDC=$(firstword $(SDC_FILES_szd_top)) \
	SYNTH_PARTITION=szd_band SYNTH_PARTITION_LIB=$(BAND_LIB_SLOW) SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D)/reports SYNTH_STAGES=$(@D)/stages SYNTH_SCRIPT=tools/synth_top.tcl \
	SYNTH_DEFINES="$(GRADE_DEFINES)" \
	  $(SYNTH_WITH_STAGES) > $(@D)/synth.log 2>&1 || { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }
	@cmp -s $@ $(BUILD)/szd_top/synth.v || echo "szd_top: note: the flow's netlist differs from this synthesis"

# Scan is compared in functional mode, with the scan outputs taken off the
# netlists. At the top the partition is a black box, compared at its pins.
#
# $(call equiv_run,LEVEL,WORK,NETLIST,BLACKBOX)
define equiv_run
	EQUIV_WORK=$(2) EQUIV_TOP=$(1) EQUIV_SOURCES="$(SOURCES_$(1))" EQUIV_LIBERTY="$(LIBERTY_SLOW)" \
	EQUIV_BLACKBOX="$(4)" EQUIV_SYNTH=$(BUILD)/$(1)/synth.v EQUIV_STAGES=$(VERIF)/$(1)/hints/stages \
	EQUIV_SYNTH_COPY=$(VERIF)/$(1)/synth/$(1)_equiv.v EQUIV_NETLIST=$(3) \
	EQUIV_CONSTANTS="scan_en: 0" EQUIV_GLITCH_RULE=$(EQUIV_GLITCH_RULE_$(1)) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	EQUIV_DEFINES="$(GRADE_DEFINES)" \
	  $(EQUIV_LEVEL)
endef

# $(call equiv_target,TARGET,LEVEL,BLACKBOX)
define equiv_target
$(1): $(call stage_dir,$(2))/$(2)_equiv.v $(VERIF)/$(2)/synth/$(2)_equiv.v $(VERIF)/$(2)/hints/synth.v \
     tools/equiv.sh
	@echo "$(2): equivalence of the $(STAGE_$(2)) netlist with the RTL"
	@start=$$$$(date +%s); status=0; \
	$(call equiv_run,$(2),$(VERIF)/equiv/$(2),$$<,$(3)) || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	if [ $$$$status -eq 0 ]; then \
	  echo "EQUIV $(2) PASS, $$$$seconds s"; \
	else \
	  echo "EQUIV $(2) FAIL, $$$$seconds s"; exit 1; \
	fi
endef

$(eval $(call equiv_target,equiv-band,szd_band,))
$(eval $(call equiv_target,equiv-top,szd_top,szd_band))

# One NAND gate of a copy of the partition's netlist becomes a NOR gate. The
# check passes only if the proof finds the difference.
EQUIV_FAULT := $(VERIF)/equiv_fault/szd_band_equiv.v

equiv-band-fails: $(call stage_dir,szd_band)/szd_band_equiv.v $(VERIF)/szd_band/synth/szd_band_equiv.v \
                  $(VERIF)/szd_band/hints/synth.v tools/equiv.sh
	@mkdir -p $(dir $(EQUIV_FAULT))
	@sed '0,/^\( *\)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /' $< > $(EQUIV_FAULT)
	@test "$$(diff $< $(EQUIV_FAULT) | grep -c '^>')" -eq 1 || { echo "no gate was changed"; exit 1; }
	@{ diff $< $(EQUIV_FAULT) || true; } | grep "^>"
	@start=$$(date +%s); status=0; \
	$(call equiv_run,szd_band,$(VERIF)/equiv_fault/work,$(EQUIV_FAULT),) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 1 ]; then \
	  echo "EQUIV szd_band-fault FAIL as it must, $$seconds s"; \
	else \
	  echo "the equivalence check did not find the changed gate (status $$status)"; exit 1; \
	fi

# A ten-lane select read by a four-bit index holds x past the last lane. The
# run must stop at the reference with status 2 and name the read, before any
# proof starts.
EQUIV_X_FAULT := tests/cases/select_past_end.sv
EQUIV_X_WORK  := $(VERIF)/equiv_x_fault

equiv-x-fails: $(EQUIV_X_FAULT) tools/equiv.sh
	@mkdir -p $(VERIF)
	@status=0; \
	EQUIV_WORK=$(EQUIV_X_WORK) EQUIV_TOP=select_past_end EQUIV_SOURCES=$(EQUIV_X_FAULT) \
	EQUIV_LIBERTY="$(LIBERTY_SLOW)" EQUIV_BLACKBOX= EQUIV_CONSTANTS= EQUIV_GLITCH_RULE=on \
	EQUIV_WALL_S=$(EQUIV_WALL_S) \
	EQUIV_SYNTH=/dev/null EQUIV_STAGES=/dev/null EQUIV_SYNTH_COPY=/dev/null EQUIV_NETLIST=/dev/null \
	  $(EQUIV_LEVEL) > $(EQUIV_X_WORK).log 2>&1 || status=$$?; \
	cat $(EQUIV_X_WORK).log; \
	if [ $$status -ne 2 ] || ! grep -q 'holds x, which the proof does not accept' $(EQUIV_X_WORK).log \
	   || ! grep -q 'select_past_end.sv:.*can pass the end' $(EQUIV_X_WORK).log; then \
	  echo "the equivalence run did not stop at the read past the end (status $$status)"; exit 1; \
	fi; \
	echo "EQUIV select_past_end FAIL as it must, x rule"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

$(VERIF)/models/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(@D)
	@$(CELL_MODELS) --lib $< -o $@ > $(@D)/models.log 2>&1 || { tail -20 $(@D)/models.log; exit 1; }

SCAN_MODELS := $(VERIF)/models/cells.v scripts/clock_gate_model.v $(SRAM_FILES)

NETLISTS_szd_band := $(call netlist,szd_band)
NETLISTS_szd_top  := $(call netlist,szd_band) $(call netlist,szd_top)

# $(call scan_run,LEVEL,FOLDER,NETLISTS[,PLUSARGS])
# Traces each chain through the netlists for its length, then runs one
# capture by the scan protocol, shifts a pattern through all four and
# expects it out after exactly that many cycles.
scan_run = mkdir -p $(2); \
	printf '%s\n' $(SCAN_MODELS) $(3) scripts/scan_shift_tb.sv > $(2)/files.f; \
	start=$$(date +%s); \
	$(PYTHON) scripts/scan_chains.py --top $(1) --out $(2)/chains.txt $(3) || exit 1; \
	plusargs=$$(awk '{printf "+length%d=%d +inverted%d=%d ", $$1, $$2, $$1, $$3}' $(2)/chains.txt); \
	status=0; $(call scan_sim,$(2)/files.f,$(1)) $$plusargs $(4) > $(2)/shift.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) (chain|scan_en)' $(2)/shift.log; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/shift.log)" = "SCAN PASS" ]; then \
	  echo "SCAN $(1) PASS, $$seconds s"; \
	else \
	  grep -m 5 -iE 'error|fatal' $(2)/shift.log || tail -n 5 $(2)/shift.log; \
	  echo "SCAN $(1) FAIL, $$seconds s"; exit 1; \
	fi

scan-band: $(NETLISTS_szd_band) $(SCAN_MODELS) scripts/scan_chains.py scripts/scan_shift_tb.sv
	@echo "szd_band: scan shift on the $(STAGE_szd_band) netlist"
	@$(call scan_run,szd_band,$(VERIF)/scan/szd_band,$(NETLISTS_szd_band))

scan-top: $(NETLISTS_szd_top) $(SCAN_MODELS) scripts/scan_chains.py scripts/scan_shift_tb.sv
	@echo "szd_top: scan shift on the $(STAGE_szd_top) netlist, partitions $(STAGE_szd_band)"
	@$(call scan_run,szd_top,$(VERIF)/scan/szd_top,$(NETLISTS_szd_top))

# The first scan flop of a copy of the partition's netlist gets its scan
# enable tied low, so it loads its data input in shift and breaks its chain.
# The trace still finds every link, and the shift run must fail.
SCAN_FAULT := $(VERIF)/scan_fault/szd_band.v

scan-band-fails: $(NETLISTS_szd_band) $(SCAN_MODELS) scripts/scan_chains.py scripts/scan_shift_tb.sv
	@mkdir -p $(dir $(SCAN_FAULT))
	@sed "0,/\.SCE([^)]*)/s//.SCE(1'b0)/" $< > $(SCAN_FAULT)
	@test "$$(diff $< $(SCAN_FAULT) | grep -c '^>')" -eq 1 || { echo "no scan enable was cut"; exit 1; }
	@grep -B 6 "SCE(1'b0)" $(SCAN_FAULT) | grep -m 1 -o 'sg13g2_sdf[a-z0-9_]* [^ ]*'
	@if ( $(call scan_run,szd_band,$(VERIF)/scan_fault/run,$(SCAN_FAULT)) ); then \
	  echo "the scan check passed a broken chain"; exit 1; \
	fi
	@echo "the scan check rejected the broken chain, as it must"

# The testbench drives scan_en four cycles before each edge, one short of
# the scan protocol, and its protocol check must fail the run.
SCAN_PROTOCOL_FAULT := $(VERIF)/scan_protocol_fault

.PHONY: scan-band-protocol-fails

scan-band-protocol-fails: $(NETLISTS_szd_band) $(SCAN_MODELS) scripts/scan_chains.py scripts/scan_shift_tb.sv
	@if ( $(call scan_run,szd_band,$(SCAN_PROTOCOL_FAULT),$(NETLISTS_szd_band),+enable_setup=4) ); then \
	  echo "the scan check passed an early capture edge"; exit 1; \
	fi
	@grep -q '^FAIL scan_en: capture edge 32.0 ns after scan_en changed' $(SCAN_PROTOCOL_FAULT)/shift.log \
	  || { echo "the early capture edge was not named"; exit 1; }
	@echo "the scan check rejected the early edges, as it must"

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# Propagated clocks need a tree at both levels.
has_tree     = $(filter-out placed,$(STAGE_$(1)))
FLAT_CLOCKS := $(if $(and $(call has_tree,szd_band),$(call has_tree,szd_top)),propagated,ideal)
parasitics   = $(if $(filter final,$(STAGE_$(1))),extracted,estimated from placement)
FLAT_KIND   := szd_band $(call parasitics,szd_band), szd_top $(call parasitics,szd_top)
FLAT_INPUTS := $(NETLISTS_szd_top) \
               $(call spef,szd_top,slow) $(call spef,szd_top,fast) \
               $(call spef,szd_band,slow) $(call spef,szd_band,fast)

# $(call flat_run,MODE,FOLDER,PARTITION_SLOW_SPEF,PARTITION_FAST_SPEF)
define flat_run
	@mkdir -p $(2)
	@echo "flat timing, $(1) mode: szd_band $(STAGE_szd_band), szd_top $(STAGE_szd_top), clocks $(FLAT_CLOCKS)"
	@start=$$(date +%s); \
	FLAT_MODE=$(1) FLAT_OUT=$(2) FLAT_TOP=szd_top FLAT_PARTITION=szd_band \
	FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS="$(FLAT_KIND)" \
	FLAT_STAGES="szd_band $(STAGE_szd_band), szd_top $(STAGE_szd_top)" \
	FLAT_NETLISTS="$(NETLISTS_szd_top)" FLAT_SDC=$(FLAT_SDC_$(1)) \
	FLAT_TOP_SPEF="slow $(call spef,szd_top,slow) fast $(call spef,szd_top,fast)" \
	FLAT_PARTITION_SPEF="slow $(3) fast $(4)" \
	  $(PNR) scripts/flat_timing.tcl > $(2)/flat.log 2>&1 \
	  || { rm -f $(2)/summary.txt; tail -20 $(2)/flat.log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(2)/time.txt
endef

$(VERIF)/flat/%/summary.txt: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLAT_SDC_func) $(FLAT_SDC_shift)
	$(call flat_run,$*,$(@D),$(call spef,szd_band,slow),$(call spef,szd_band,fast))

flat-timing: $(VERIF)/flat/func/summary.txt $(VERIF)/flat/shift/summary.txt
	@cat $^ | tee $(VERIF)/flat/summary.txt
	@cat $(VERIF)/flat/func/time.txt $(VERIF)/flat/shift/time.txt
	@! grep -q 'FLAT TIMING FAIL' $^

# A partition's parasitics cut to the first half of its nets. The run must
# find the timed drivers that are left without parasitics.
FLAT_FAULT := $(VERIF)/flat_fault

flat-timing-fails: $(FLAT_INPUTS) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_FAULT)
	@for pair in $(foreach corner,slow fast,$(corner):$(call spef,szd_band,$(corner))); do \
	  corner=$${pair%%:*}; source=$${pair#*:}; \
	  nets=$$(grep -c '^\*D_NET' $$source); \
	  awk -v keep=$$(( nets / 2 )) '/^\*D_NET/ {count++} count <= keep' $$source \
	    > $(FLAT_FAULT)/szd_band_$$corner.spef; \
	done
	$(call flat_run,func,$(FLAT_FAULT)/func,$(FLAT_FAULT)/szd_band_slow.spef,$(FLAT_FAULT)/szd_band_fast.spef)
	@grep -E '^FAIL|^FLAT' $(FLAT_FAULT)/func/summary.txt
	@grep -q 'have no parasitics' $(FLAT_FAULT)/func/summary.txt \
	  || { echo "flat timing did not find the missing parasitics"; exit 1; }
	@echo "flat timing rejected the cut parasitics, as it must"

# ------------------------------------------------------------------------------
# Clock figures
# ------------------------------------------------------------------------------

# The partition is placed four times at the top.
PARTITION_COUNT := 4

clock-figures: $(VERIF)/flat/func/summary.txt scripts/clock_figures.py
	@$(PYTHON) scripts/clock_figures.py $(VERIF)/flat/func/clock_arrivals.txt \
	  --top szd_top --partitions $(PARTITION_COUNT) | tee $(VERIF)/clock_figures.txt
	@tail -n 1 $(VERIF)/clock_figures.txt | grep -q 'CLOCK FIGURES PASS'

# The arrivals of one partition's clock entry are dropped, so its insertion
# delay can't be measured and the figures must fail. The copy is marked as
# timed with propagated clocks, so that the figures are worked out even while
# the trees are missing.
CLOCK_FAULT := $(VERIF)/clock_fault/clock_arrivals.txt

# A committed case holds 0.45 ns between the port registers of one hop,
# within the skew over every flop but beyond the port register bound. That
# must be the only figure to fail.
CLOCK_HOP_CASE    := tests/cases/clock_arrivals_hop_skew.txt
CLOCK_HOP_FIGURES := $(VERIF)/clock_fault/hop_skew.txt

clock-figures-fails: $(VERIF)/flat/func/summary.txt scripts/clock_figures.py
	@mkdir -p $(dir $(CLOCK_FAULT))
	@grep -v '^entry u_band2 ' $(VERIF)/flat/func/clock_arrivals.txt \
	  | sed 's/^clocks .*/clocks propagated/' > $(CLOCK_FAULT)
	@if $(PYTHON) scripts/clock_figures.py $(CLOCK_FAULT) --top szd_top \
	      --partitions $(PARTITION_COUNT) > $(dir $(CLOCK_FAULT))/figures.txt; then \
	  cat $(dir $(CLOCK_FAULT))/figures.txt; echo "the clock figures passed a missing input"; exit 1; \
	fi
	@grep 'u_band2/clk\|CLOCK' $(dir $(CLOCK_FAULT))/figures.txt
	@grep -q "u_band2/clk.*no arrival at the partition's clk pin" $(dir $(CLOCK_FAULT))/figures.txt \
	  || { echo "the missing clock entry of u_band2 was not named"; exit 1; }
	@echo "the clock figures rejected the missing input, as they must"
	@if $(PYTHON) scripts/clock_figures.py $(CLOCK_HOP_CASE) --top szd_top \
	      --partitions $(PARTITION_COUNT) > $(CLOCK_HOP_FIGURES); then \
	  cat $(CLOCK_HOP_FIGURES); echo "the clock figures passed 0.45 ns between hop registers"; exit 1; \
	fi
	@grep 'FAIL\|every flop' $(CLOCK_HOP_FIGURES)
	@test "$$(grep -c ' FAIL ' $(CLOCK_HOP_FIGURES))" -eq 1 \
	  && grep -q 'port registers u_band1 to u_band2 *0.450 *0.30  FAIL' $(CLOCK_HOP_FIGURES) \
	  || { echo "the hop skew of u_band1 to u_band2 was not the only figure to fail"; exit 1; }
	@echo "the clock figures rejected the hop skew, as they must"

# ------------------------------------------------------------------------------
# scan_en arrival
# ------------------------------------------------------------------------------

# Cycles from a scan_en change to the next clk edge in the scan protocol of
# the interface specification
SCAN_ENABLE_CYCLES := 5

# $(call scan_enable_run,LEVEL,SDC,REPORT)
scan_enable_run = rm -f $(3); \
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_SDC=$(2) SCAN_ENABLE_CYCLES=$(SCAN_ENABLE_CYCLES) \
	SCAN_ENABLE_SPEF=$(call final_spef,$(1),slow) SCAN_ENABLE_REPORT=$(3) \
	  $(PNR) scripts/scan_enable_arrival.tcl > $(basename $(3)).log 2>&1 \
	  || { tail -20 $(basename $(3)).log; exit 1; }; \
	test -s $(3) || { tail -20 $(basename $(3)).log; echo "no report in $(3)"; exit 1; }

# The final databases are read as they stand, so these targets never start
# the flow. A missing database fails.
# $(call scan_enable_target,LEVEL)
define scan_enable_target
scan-enable-arrival-$(1): scripts/scan_enable_arrival.tcl
	@mkdir -p $(VERIF)/scan_enable
	@echo "$(1): scan_en arrival on the final database"
	@$(call scan_enable_run,$(1),$(FUNC_SDC_$(1)),$(VERIF)/scan_enable/$(1).txt)
	@cat $(VERIF)/scan_enable/$(1).txt
	@tail -n 1 $(VERIF)/scan_enable/$(1).txt | grep -q 'SCAN ENABLE $(1) PASS'

.PHONY: scan-enable-arrival-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call scan_enable_target,$(level))))

scan-enable-arrival: $(foreach level,$(LEVELS),scan-enable-arrival-$(level))

.PHONY: scan-enable-arrival scan-enable-arrival-fails

# The partition's constraints with scan_en given a whole shift cycle of
# input delay, which the protocol's cycles can't cover.
scan-enable-arrival-fails: scripts/scan_enable_arrival.tcl tests/cases/scan_enable_late.sdc
	@mkdir -p $(VERIF)/scan_enable_fault
	@$(call scan_enable_run,szd_band,tests/cases/scan_enable_late.sdc,$(VERIF)/scan_enable_fault/szd_band.txt)
	@grep -E '^(FAIL|SCAN ENABLE)' $(VERIF)/scan_enable_fault/szd_band.txt
	@tail -n 1 $(VERIF)/scan_enable_fault/szd_band.txt | grep -q 'SCAN ENABLE szd_band FAIL' \
	  && grep -q '^FAIL scan_en misses ' $(VERIF)/scan_enable_fault/szd_band.txt \
	  || { echo "the scan_en check passed a late scan_en"; exit 1; }
	@echo "the scan_en check rejected the late scan_en, as it must"

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# Each level's excerpt in runs/ comes from sign-off's timing reports and from
# the project's own timing of the final database. Both are read as they
# stand, so these targets start neither the flow nor sign-off. PATHS_RUN
# names the build in the text.
PATHS_RUN ?= $(BUILD)
PATHS     := $(VERIF)/paths

signoff_report = $(wildcard $(BUILD)/signoff/$(1)/timing/$(2)/$(3)_*/$(4).rpt)

# $(call path_classes,LEVEL,MODE)
path_classes = FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)_$(2).sdc \
	PATHS_MODE=$(2) PATHS_OUT=$(PATHS)/$(1)_$(2).txt \
	PATHS_SPEF="slow $(call final_spef,$(1),slow) fast $(call final_spef,$(1),fast)" \
	  $(PNR) scripts/path_classes.tcl > $(PATHS)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(PATHS)/$(1)_$(2).log; exit 1; }

# $(call worst_paths,LEVEL,SETUP_FUNC_REPORT,OUT)
worst_paths = $(PYTHON) scripts/worst_paths.py --level $(1) --run "$(PATHS_RUN)/signoff/$(1)" \
	--report-json $(BUILD)/signoff/$(1)/report.json \
	--setup-func "$(2)" \
	--hold-func "$(call signoff_report,$(1),func,fast,hold)" \
	--setup-shift "$(call signoff_report,$(1),shift,slow,setup)" \
	--hold-shift "$(call signoff_report,$(1),shift,fast,hold)" \
	--classes-func $(PATHS)/$(1)_func.txt --classes-shift $(PATHS)/$(1)_shift.txt --out $(3)

# $(call worst_paths_target,LEVEL)
define worst_paths_target
worst-paths-$(1): scripts/path_classes.tcl scripts/worst_paths.py
	@mkdir -p $(PATHS)
	@echo "$(1): worst paths of sign-off in $(BUILD)/signoff/$(1)"
	@$(call path_classes,$(1),func)
	@$(call path_classes,$(1),shift)
	@$(call worst_paths,$(1),$(call signoff_report,$(1),func,slow,setup),runs/$(1)_worst_paths.rst)

.PHONY: worst-paths-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call worst_paths_target,$(level))))

worst-paths: $(foreach level,$(LEVELS),worst-paths-$(level))

.PHONY: worst-paths worst-paths-fails

# The partition's setup report cut inside its first path, as a report that
# sign-off stopped writing. The generator must refuse it.
worst-paths-fails: scripts/worst_paths.py tests/cases/worst_paths_cut.rpt
	@mkdir -p $(PATHS)
	@if $(call worst_paths,szd_band,tests/cases/worst_paths_cut.rpt,$(PATHS)/fault.rst) \
	    > $(PATHS)/fault.txt; then \
	  echo "the worst paths were written from a cut report"; exit 1; \
	fi
	@cat $(PATHS)/fault.txt
	@grep -q '^FAIL .*worst_paths_cut.rpt: path from .* has no slack' $(PATHS)/fault.txt \
	  || { echo "the cut path was not named"; exit 1; }
	@echo "the worst paths generator rejected the cut report, as it must"
