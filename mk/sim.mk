# ============================================================================
# sim.mk
# Top testbench runs in two-state and four-state simulation
# ============================================================================

VERILATOR ?= verilator
PDK_ROOT  ?= /opt/pdk

TOP_SIM_DIR := build/sim/top

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

TOP_PKG    := rtl/common/szd_pkg.sv
TOP_COMMON := $(filter-out $(TOP_PKG),$(wildcard rtl/common/*.sv))
TOP_RTL    := $(wildcard rtl/band/*_pkg.sv rtl/top/*_pkg.sv) \
              $(filter-out %_pkg.sv,$(wildcard rtl/band/*.sv rtl/top/*.sv))
TOP_MODEL  := model/szd_model_pkg.sv
TOP_BENCH  := tb/top/szd_top_tb_pkg.sv tb/top/szd_top_tb.sv

TOP_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOP_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TOP_KIT         := $(TOP_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(TOP_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                   $(TOP_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(TOP_SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                   $(TOP_CELL_MODELS)/sg13g2_udp.v \
                   $(TOP_CELL_MODELS)/sg13g2_stdcell.v

# Built as sign-off builds the bench, with three compile jobs
TOP_VERILATOR_FLAGS ?= --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
                       -DFUNCTIONAL --top-module szd_top_tb

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One plusargs entry each, written with commas for spaces
TOP_RUNS ?= test=workload \
            test=reset_traffic \
            test=reset_packet \
            test=short_reset \
            test=reads \
            test=backpressure \
            test=ordering \
            test=wrap \
            test=random,seed=1 \
            test=saturate \
            test=hysteresis

TOP_PERIOD      := +period_ns=8
TOP_LANES       := 3 10
TOP_LANES_RUN   := test=workload
TOP_4STATE_RUN  := test=xcheck
TOP_LATENCY_MAX := 95000

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

TOP_SIM_BIN := $(TOP_SIM_DIR)/obj/Vszd_top_tb

$(TOP_SIM_BIN): $(TOP_PKG) $(TOP_COMMON) $(TOP_RTL) $(TOP_MODEL) $(TOP_BENCH)
	mkdir -p $(TOP_SIM_DIR)
	$(VERILATOR) $(TOP_VERILATOR_FLAGS) --Mdir $(TOP_SIM_DIR)/obj \
	  $(TOP_PKG) $(TOP_COMMON) $(TOP_RTL) $(TOP_KIT) $(TOP_MODEL) $(TOP_BENCH) \
	  > $(TOP_SIM_DIR)/build.log 2>&1 || { tail -n 40 $(TOP_SIM_DIR)/build.log; exit 1; }

# The shared package with another lane count, in a folder of its own
$(TOP_SIM_DIR)/lanes%/szd_pkg.sv: $(TOP_PKG)
	mkdir -p $(@D)
	sed -E 's/(localparam int LANES *= *)[0-9]+/\1$*/' $< > $@
	grep -Eq 'localparam int LANES *= *$*;' $@

$(TOP_SIM_DIR)/lanes%/obj/Vszd_top_tb: $(TOP_SIM_DIR)/lanes%/szd_pkg.sv $(TOP_COMMON) $(TOP_RTL) $(TOP_MODEL) $(TOP_BENCH)
	$(VERILATOR) $(TOP_VERILATOR_FLAGS) --Mdir $(TOP_SIM_DIR)/lanes$*/obj \
	  $< $(TOP_COMMON) $(TOP_RTL) $(TOP_KIT) $(TOP_MODEL) $(TOP_BENCH) \
	  > $(TOP_SIM_DIR)/lanes$*/build.log 2>&1 || { tail -n 40 $(TOP_SIM_DIR)/lanes$*/build.log; exit 1; }

# The bench with its clock-gate checks, which read the RTL's gated clocks
$(TOP_SIM_DIR)/gates/obj/Vszd_top_tb: $(TOP_PKG) $(TOP_COMMON) $(TOP_RTL) $(TOP_MODEL) $(TOP_BENCH)
	mkdir -p $(TOP_SIM_DIR)/gates
	$(VERILATOR) $(TOP_VERILATOR_FLAGS) -DSZD_GATE_CHECKS --Mdir $(TOP_SIM_DIR)/gates/obj \
	  $(TOP_PKG) $(TOP_COMMON) $(TOP_RTL) $(TOP_KIT) $(TOP_MODEL) $(TOP_BENCH) \
	  > $(TOP_SIM_DIR)/gates/build.log 2>&1 || { tail -n 40 $(TOP_SIM_DIR)/gates/build.log; exit 1; }

# File list of the four-state run, one path a line
SIM4_FILES := $(TOP_SIM_DIR)/4state/files.f
SIM4_TOP   := szd_top_tb

$(SIM4_FILES): $(TOP_PKG) $(TOP_COMMON) $(TOP_RTL) $(TOP_MODEL) $(TOP_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_PKG) $(TOP_COMMON) $(TOP_RTL) $(TOP_KIT) $(TOP_MODEL) $(TOP_BENCH) > $@

# ----------------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------------

# A run passes when the simulator exits with 0, its last line past the
# simulator's own closing lines that start with "- " is BENCH PASS, and no
# line reports BENCH FAIL.
define top_run
	args="+$$(echo $(2) | sed 's/,/ +/g') $(TOP_PERIOD)"; \
	log=$(3)/$(2).log; \
	begin=$$(date +%s.%N); \
	rc=0; $(1) $$args > $$log 2>&1 || rc=$$?; \
	seconds=$$(echo "$$(date +%s.%N) $$begin" | awk '{printf "%.2f", $$1 - $$2}'); \
	cycles=$$(awk '/^FIGURE cycles/ {print $$3}' $$log); \
	latency=$$(awk '/^FIGURE detect_latency/ {print $$3}' $$log); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  verdict=PASS; \
	else \
	  verdict=FAIL; status=1; grep -m 5 -E '^ERROR|BENCH FAIL' $$log || tail -n 5 $$log; \
	fi; \
	total=$$(echo "$$total $$seconds" | awk '{printf "%.2f", $$1 + $$2}'); \
	printf '%-4s %-24s %9s cycles  latency %6s  %6s s\n' $$verdict $(2) "$$cycles" "$${latency:--}" $$seconds
endef

.PHONY: sim-top sim-top-gates sim-top-lanes sim-top-4state
.PRECIOUS: $(TOP_SIM_DIR)/lanes%/szd_pkg.sv

sim-top: $(TOP_SIM_BIN)
	@status=0; total=0; \
	for run in $(TOP_RUNS); do \
	  $(call top_run,$(TOP_SIM_BIN),$$run,$(TOP_SIM_DIR)); \
	done; \
	echo "all runs $$total s"; \
	exit $$status

sim-top-gates: $(TOP_SIM_DIR)/gates/obj/Vszd_top_tb
	@status=0; total=0; \
	for run in $(TOP_RUNS); do \
	  $(call top_run,$<,$$run,$(TOP_SIM_DIR)/gates); \
	done; \
	echo "all runs $$total s"; \
	exit $$status

sim-top-lanes: $(foreach lanes,$(TOP_LANES),$(TOP_SIM_DIR)/lanes$(lanes)/obj/Vszd_top_tb)
	@status=0; total=0; \
	for lanes in $(TOP_LANES); do \
	  dir=$(TOP_SIM_DIR)/lanes$$lanes; \
	  $(call top_run,$$dir/obj/Vszd_top_tb,$(TOP_LANES_RUN),$$dir); \
	  if [ -z "$$latency" ] || [ $$latency -gt $(TOP_LATENCY_MAX) ]; then \
	    echo "LANES $$lanes: detect_latency '$$latency' exceeds $(TOP_LATENCY_MAX) cycles"; status=1; \
	  else \
	    echo "LANES $$lanes: detect_latency $$latency cycles, limit $(TOP_LATENCY_MAX)"; \
	  fi; \
	done; \
	exit $$status

# The four-state simulator's command line comes from tools/tools.mk as SIM4,
# which reads SIM4_FILES and SIM4_TOP.
sim-top-4state: $(SIM4_FILES)
	@test -n '$(SIM4)' || { echo "SIM4 is not defined"; exit 1; }
	@status=0; total=0; \
	$(call top_run,$(SIM4),$(TOP_4STATE_RUN),$(TOP_SIM_DIR)/4state); \
	exit $$status
