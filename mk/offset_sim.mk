# ==============================================================================
# offset_sim.mk
# Offset ECO: top testbench runs, record equality and mutants
# ==============================================================================

# ------------------------------------------------------------------------------
# Simulation of the patched copy
# ------------------------------------------------------------------------------

OFFSET_SIM_MAKE = $(MAKE) TOP_SIM_DIR=$(OFFSET)/sim \
	TOP_PKG=$(OFFSET_SRC)/rtl/common/szd_pkg.sv \
	TOP_COMMON="$(addprefix $(OFFSET_SRC)/,$(TOP_COMMON))" \
	TOP_RTL="$(addprefix $(OFFSET_SRC)/,$(TOP_RTL))" \
	TOP_MODEL=$(OFFSET_SRC)/$(TOP_MODEL) \
	TOP_BENCH="$(addprefix $(OFFSET_SRC)/,$(TOP_BENCH))" \
	TOP_RUNS="$(TOP_RUNS) $(ONSET_RUNS) $(OFFSET_RUNS)"

# The directed runs of the offset rule, beside every run of the release and
# of the onset design
OFFSET_RUNS := test=offset_run test=offset_hold_set test=offset_hold_cleared test=offset_lowered \
               test=offset_no_effect test=offset_limits test=offset_write_last test=offset_reset \
               test=offset_disabled test=offset_readback test=offset_chain

sim-top-offset: $(OFFSET)/src.done
	$(OFFSET_SIM_MAKE) sim-top

# The release's four-state run, then an offset run whose resets meet HOLD in
# the middle of runs
sim-top-offset-4state: $(OFFSET)/src.done
	$(OFFSET_SIM_MAKE) sim-top-4state
	$(OFFSET_SIM_MAKE) TOP_4STATE_RUN=test=offset_reset sim-top-4state

.PHONY: sim-top-offset sim-top-offset-4state

# ------------------------------------------------------------------------------
# Records equal to the onset design's
# ------------------------------------------------------------------------------

# The onset design's streams run on both copies, each with its own model and
# bench, inside a wrapper that writes every det_data transfer with its cycle.
# The wrapper comes from the offset copy and is the same for both. Records
# must be equal for every stream that never writes 1 to ONSET bit 4, so each
# run's two record files must match byte for byte. onset_limits is left out,
# because it writes 0xFFFFFFF0 to ONSET and reads it back, which returns 0x10
# in the offset design.
OFFSET_EQUAL       := $(OFFSET)/equal
OFFSET_EQUAL_RUNS  := $(TOP_RUNS) $(filter-out test=onset_limits,$(ONSET_RUNS))
OFFSET_EQUAL_FLAGS := $(filter-out --top-module szd_top_tb,$(TOP_VERILATOR_FLAGS)) --top-module szd_top_records
OFFSET_RECORDS_TB  := $(OFFSET_SRC)/tb/top/szd_top_records.sv

# Sources of the copy in $(1)
offset_equal_files = $(addprefix $(1)/,$(TOP_PKG) $(TOP_COMMON) $(TOP_RTL)) $(TOP_KIT) \
                     $(1)/$(TOP_MODEL) $(addprefix $(1)/,$(TOP_BENCH)) $(OFFSET_RECORDS_TB)

$(OFFSET_EQUAL)/%/obj/Vszd_top_records: $(ONSET)/src.done $(OFFSET)/src.done
	mkdir -p $(OFFSET_EQUAL)/$*
	$(VERILATOR) $(OFFSET_EQUAL_FLAGS) --Mdir $(OFFSET_EQUAL)/$*/obj $(call offset_equal_files,$(BUILD)/$*/src) \
	  > $(OFFSET_EQUAL)/$*/build.log 2>&1 || { tail -n 40 $(OFFSET_EQUAL)/$*/build.log; exit 1; }

OFFSET_EQUAL_BINS := $(OFFSET_EQUAL)/onset/obj/Vszd_top_records $(OFFSET_EQUAL)/offset/obj/Vszd_top_records

# Both record files of run $(3), $(1) from the onset copy and $(2) from the
# offset copy, must hold records and match byte for byte.
define offset_compare
	if [ ! -s $(1) ] || [ ! -s $(2) ]; then \
	  echo "DIFF $(3): a record file is missing or empty"; status=1; \
	elif cmp -s $(1) $(2); then \
	  echo "SAME $(3): $$(wc -l < $(1)) records"; \
	else \
	  echo "DIFF $(3): first lines that differ, onset <, offset >"; \
	  diff $(1) $(2) | head -n 4 || true; status=1; \
	fi
endef

# Runs $(2) on both copies, with the logs and record files in folder $(1)
define offset_equal_runs
	for run in $(2); do \
	  for design in onset offset; do \
	    dir=$(1)/$$design; mkdir -p $$dir; rm -f $$dir/$$run.records; \
	    $(call top_run,$(OFFSET_EQUAL)/$$design/obj/Vszd_top_records +records=$$dir/$$run.records,$$run,$$dir); \
	  done; \
	  $(call offset_compare,$(1)/onset/$$run.records,$(1)/offset/$$run.records,$$run); \
	done
endef

sim-top-offset-equal-onset: $(OFFSET_EQUAL_BINS)
	@status=0; total=0; \
	$(call offset_equal_runs,$(OFFSET_EQUAL),$(OFFSET_EQUAL_RUNS)); \
	echo "all runs $$total s"; \
	exit $$status

# The comparison must pass the records of one run as they come, and fail
# once one line of the offset copy's file is changed.
OFFSET_EQUAL_FAULT     := $(OFFSET)/equal_fault
OFFSET_EQUAL_FAULT_RUN := test=hysteresis

sim-top-offset-equal-onset-fails: $(OFFSET_EQUAL_BINS)
	@rm -rf $(OFFSET_EQUAL_FAULT)
	@status=0; total=0; \
	$(call offset_equal_runs,$(OFFSET_EQUAL_FAULT),$(OFFSET_EQUAL_FAULT_RUN)); \
	[ $$status -eq 0 ] || { echo "the run itself failed, so the fault case proves nothing"; exit 1; }
	@records=$(OFFSET_EQUAL_FAULT)/offset/$(OFFSET_EQUAL_FAULT_RUN).records; \
	sed -i -e '2s/0$$/1/;t' -e '2s/.$$/0/' $$records; \
	status=0; \
	$(call offset_compare,$(OFFSET_EQUAL_FAULT)/onset/$(OFFSET_EQUAL_FAULT_RUN).records,$$records,fault) \
	  > $(OFFSET_EQUAL_FAULT)/compare.txt; \
	cat $(OFFSET_EQUAL_FAULT)/compare.txt; \
	if [ $$status -eq 0 ]; then echo "the comparison passed a record file with a changed line"; exit 1; fi; \
	grep -q "^DIFF fault" $(OFFSET_EQUAL_FAULT)/compare.txt && grep -q "^2c2" $(OFFSET_EQUAL_FAULT)/compare.txt \
	  || { echo "the changed line was not named"; exit 1; }
	@echo "the comparison rejected the changed record file, as it must"

.PHONY: sim-top-offset-equal-onset sim-top-offset-equal-onset-fails

# ------------------------------------------------------------------------------
# Directed RTL mutants
# ------------------------------------------------------------------------------

# Mutants of every term that the offset patch adds, each built with the
# clock-gate checks and run on one offset run. Every one must be caught. The
# runs first pass on the patched copy with the same checks, so that a mutant
# counts as caught only by its own change. The cases name their files from
# the root of the copy, so the script runs there, three builds at a time.
RTL_MUTANTS_OFFSET := tests/cases/rtl_mutants_offset.txt
OFFSET_MUTANT_RUNS := $(sort $(shell awk -F ' :: ' '/^top/ {print $$6}' $(RTL_MUTANTS_OFFSET)))

mutants-rtl-offset: $(RTL_MUTANTS_OFFSET) scripts/rtl_mutants.py $(OFFSET)/src.done
	$(OFFSET_SIM_MAKE) TOP_RUNS="$(OFFSET_MUTANT_RUNS)" sim-top-gates
	cd $(OFFSET_SRC) && $(PYTHON) $(CURDIR)/scripts/rtl_mutants.py --cases $(CURDIR)/$(RTL_MUTANTS_OFFSET) \
	  --out $(abspath $(OFFSET))/mutants --verilator "$(VERILATOR)" --level top --bench-top szd_top_tb \
	  --flags "$(TOP_VERILATOR_FLAGS) -DSZD_GATE_CHECKS" --jobs 3 \
	  --files "$(TOP_PKG) $(TOP_COMMON) $(TOP_RTL) $(TOP_KIT) $(TOP_MODEL) $(TOP_BENCH)"

.PHONY: mutants-rtl-offset
