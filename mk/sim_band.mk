# ============================================================================
# sim_band.mk
# Band partition testbench runs on Verilator
# ============================================================================

VERILATOR ?= verilator
PDK_ROOT  ?= /opt/pdk

BAND_SIM_DIR := build/sim/band

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

BAND_PKG       := rtl/common/szd_pkg.sv
BAND_COMMON    := rtl/common/szd_clock_gate.sv \
                  rtl/common/szd_sram_256x64.sv \
                  rtl/common/szd_sram_512x64.sv
BAND_RTL       := $(wildcard rtl/band/*_pkg.sv) \
                  $(filter-out %_pkg.sv,$(wildcard rtl/band/*.sv))
BAND_MODEL     := model/szd_model_pkg.sv
BAND_BENCH     := tb/band/band_tb_pkg.sv tb/band/szd_band_tb.sv

SG13_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SG13_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BAND_KIT       := $(SG13_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SG13_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(SG13_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(SG13_CELLS)/sg13g2_udp.v \
                  $(SG13_CELLS)/sg13g2_stdcell.v

# The bench is built the way sign-off builds it, with three compile jobs.
BAND_VERILATOR_FLAGS ?= --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
                        -DFUNCTIONAL --top-module szd_band_tb

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One plusargs entry each, written with commas for spaces
BAND_RUNS ?= test=workload \
             test=config,band=1,seed=11 \
             test=config,band=3,seed=12 \
             test=config,band=2,seed=17 \
             test=reset,band=2,seed=13 \
             test=reset,band=1,seed=14,held=1 \
             test=saturate,band=1,seed=15 \
             test=edges,band=3,seed=16

BAND_PERIOD := +period_ns=8

BAND_LANES     ?= 3 10
BAND_LANES_RUN ?= test=workload

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

BAND_SIM_BIN := $(BAND_SIM_DIR)/obj/Vszd_band_tb

$(BAND_SIM_BIN): $(BAND_PKG) $(BAND_COMMON) $(BAND_RTL) $(BAND_MODEL) $(BAND_BENCH)
	mkdir -p $(BAND_SIM_DIR)
	$(VERILATOR) $(BAND_VERILATOR_FLAGS) --Mdir $(BAND_SIM_DIR)/obj \
	  $(BAND_PKG) $(BAND_COMMON) $(BAND_RTL) $(BAND_KIT) $(BAND_MODEL) $(BAND_BENCH) \
	  > $(BAND_SIM_DIR)/build.log 2>&1 || { tail -n 40 $(BAND_SIM_DIR)/build.log; exit 1; }

# A copy of the shared package with another lane count, built apart
$(BAND_SIM_DIR)/lanes%/szd_pkg.sv: $(BAND_PKG)
	mkdir -p $(@D)
	sed -E 's/(localparam int LANES *= *)[0-9]+/\1$*/' $< > $@
	grep -Eq 'localparam int LANES *= *$*;' $@

$(BAND_SIM_DIR)/lanes%/obj/Vszd_band_tb: $(BAND_SIM_DIR)/lanes%/szd_pkg.sv $(BAND_COMMON) $(BAND_RTL) $(BAND_MODEL) $(BAND_BENCH)
	$(VERILATOR) $(BAND_VERILATOR_FLAGS) --Mdir $(BAND_SIM_DIR)/lanes$*/obj \
	  $< $(BAND_COMMON) $(BAND_RTL) $(BAND_KIT) $(BAND_MODEL) $(BAND_BENCH) \
	  > $(BAND_SIM_DIR)/lanes$*/build.log 2>&1 || { tail -n 40 $(BAND_SIM_DIR)/lanes$*/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------------

# A run passes when its last line, past the simulator's own closing lines
# that start with "- ", is BENCH PASS and no line reports BENCH FAIL.
define band_run
	args="+$$(echo $(2) | sed 's/,/ +/g') $(BAND_PERIOD)"; \
	log=$(3)/$(2).log; \
	begin=$$(date +%s.%N); \
	$(1) $$args > $$log 2>&1 || true; \
	seconds=$$(echo "$$(date +%s.%N) $$begin" | awk '{printf "%.2f", $$1 - $$2}'); \
	cycles=$$(awk '/^FIGURE cycles/ {print $$3}' $$log || true); \
	sweep=$$(awk '/^FIGURE sweep_cycles/ {print $$3}' $$log || true); \
	last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; status=1; grep -m 5 'BENCH FAIL' $$log || true; \
	fi; \
	total=$$(echo "$$total $$seconds" | awk '{printf "%.2f", $$1 + $$2}'); \
	printf '%-4s %-32s %9s cycles  sweep %6s  %6s s\n' $$verdict $(2) "$$cycles" "$$sweep" $$seconds
endef

.PHONY: sim-band sim-band-gates sim-band-lanes
.PRECIOUS: $(BAND_SIM_DIR)/lanes%/szd_pkg.sv

sim-band: $(BAND_SIM_BIN)
	@status=0; total=0; \
	for run in $(BAND_RUNS); do \
	  $(call band_run,$(BAND_SIM_BIN),$$run,$(BAND_SIM_DIR)); \
	done; \
	echo "all runs $$total s"; \
	exit $$status

# The bench itself holds the sweep to 32 G(LANES) plus its pipeline allowance,
# and the figure is checked here once more against G.
# The bench with its clock-gate checks, which read the RTL's gated clocks
$(BAND_SIM_DIR)/gates/obj/Vszd_band_tb: $(BAND_PKG) $(BAND_COMMON) $(BAND_RTL) $(BAND_MODEL) $(BAND_BENCH)
	mkdir -p $(BAND_SIM_DIR)/gates
	$(VERILATOR) $(BAND_VERILATOR_FLAGS) -DSZD_GATE_CHECKS --Mdir $(BAND_SIM_DIR)/gates/obj \
	  $(BAND_PKG) $(BAND_COMMON) $(BAND_RTL) $(BAND_KIT) $(BAND_MODEL) $(BAND_BENCH) \
	  > $(BAND_SIM_DIR)/gates/build.log 2>&1 || { tail -n 40 $(BAND_SIM_DIR)/gates/build.log; exit 1; }

sim-band-gates: $(BAND_SIM_DIR)/gates/obj/Vszd_band_tb
	@status=0; total=0; \
	for run in $(BAND_RUNS); do \
	  $(call band_run,$<,$$run,$(BAND_SIM_DIR)/gates); \
	done; \
	echo "all runs $$total s"; \
	exit $$status

sim-band-lanes: $(foreach lanes,$(BAND_LANES),$(BAND_SIM_DIR)/lanes$(lanes)/obj/Vszd_band_tb)
	@status=0; total=0; \
	for lanes in $(BAND_LANES); do \
	  dir=$(BAND_SIM_DIR)/lanes$$lanes; \
	  $(call band_run,$$dir/obj/Vszd_band_tb,$(BAND_LANES_RUN),$$dir); \
	  groups=$$(awk -v l=$$lanes 'BEGIN {for (n = 1; n < 128; n++) g += int((n + l - 1) / l); print g}'); \
	  if [ -z "$$sweep" ] || [ $$sweep -lt $$((32 * groups)) ] || [ $$sweep -gt $$((32 * groups + 64)) ]; then \
	    echo "LANES $$lanes: sweep of '$$sweep' cycles is outside 32 G = $$((32 * groups)) plus 64"; status=1; \
	  else \
	    echo "LANES $$lanes: sweep $$sweep cycles, 32 G = $$((32 * groups)), pipeline $$((sweep - 32 * groups))"; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------------

# A reset run of the partition in four states: the bench fails on any
# unknown valid, or unknown data beside a valid, once reset has acted.
BAND_4STATE_DIR   := $(BAND_SIM_DIR)/4state
BAND_4STATE_FILES := $(BAND_4STATE_DIR)/files.f
BAND_4STATE_RUN   := +test=reset +band=2 +seed=13 $(BAND_PERIOD)

$(BAND_4STATE_FILES): $(BAND_PKG) $(BAND_COMMON) $(BAND_RTL) $(BAND_MODEL) $(BAND_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(BAND_PKG) $(BAND_COMMON) $(BAND_RTL) $(BAND_KIT) $(BAND_MODEL) $(BAND_BENCH) > $@

.PHONY: sim-band-4state
sim-band-4state: SIM4_FILES = $(BAND_4STATE_FILES)
sim-band-4state: SIM4_TOP = szd_band_tb
sim-band-4state: $(BAND_4STATE_FILES)
	@test -n '$(SIM4)' || { echo "SIM4 is not defined"; exit 1; }
	@log=$(BAND_4STATE_DIR)/reset.log; rc=0; \
	$(SIM4) $(BAND_4STATE_RUN) > $$log 2>&1 || rc=$$?; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "PASS four-state partition reset run"; \
	else \
	  tail -n 5 $$log; echo "FAIL four-state partition reset run"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Directed RTL mutants
# ----------------------------------------------------------------------------

# Mutants that sign-off's draw leaves alive, built with the clock-gate checks,
# and then those of the offset design's patched configuration and combiner.
# Every one must be caught, and a case that changes nothing must fail.
RTL_MUTANTS       := tests/cases/rtl_mutants.txt
RTL_MUTANTS_NOOP  := tests/cases/rtl_mutants_noop.txt
RTL_MUTANTS_DIR   := build/sim/mutants

.PHONY: mutants-rtl mutants-rtl-fails
mutants-rtl: $(RTL_MUTANTS) scripts/rtl_mutants.py
	$(PYTHON) scripts/rtl_mutants.py --cases $< --out $(RTL_MUTANTS_DIR)/band --verilator "$(VERILATOR)" \
	  --level band --bench-top szd_band_tb --flags "$(BAND_VERILATOR_FLAGS) -DSZD_GATE_CHECKS" \
	  --files "$(BAND_PKG) $(BAND_COMMON) $(BAND_RTL) $(BAND_KIT) $(BAND_MODEL) $(BAND_BENCH)"
	$(PYTHON) scripts/rtl_mutants.py --cases $< --out $(RTL_MUTANTS_DIR)/top --verilator "$(VERILATOR)" \
	  --level top --bench-top szd_top_tb --flags "$(TOP_VERILATOR_FLAGS) -DSZD_GATE_CHECKS" --jobs 3 \
	  --files "$(TOP_PKG) $(TOP_COMMON) $(TOP_RTL) $(TOP_KIT) $(TOP_MODEL) $(TOP_BENCH)"
	$(MAKE) mutants-rtl-offset

mutants-rtl-fails: $(RTL_MUTANTS_NOOP) scripts/rtl_mutants.py
	@if $(PYTHON) scripts/rtl_mutants.py --cases $< --out $(RTL_MUTANTS_DIR)/noop --verilator "$(VERILATOR)" \
	    --level top --bench-top szd_top_tb --flags "$(TOP_VERILATOR_FLAGS) -DSZD_GATE_CHECKS" \
	    --files "$(TOP_PKG) $(TOP_COMMON) $(TOP_RTL) $(TOP_KIT) $(TOP_MODEL) $(TOP_BENCH)"; then \
	  echo "a mutant that changes nothing was reported caught"; exit 1; \
	fi
	@echo "the mutant check failed on a mutant that changes nothing, as it must"
