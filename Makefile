# ============================================================================
# Makefile
# Simulation, flow, sign-off and hand-off targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       ?= build
LEVELS      := szd_band szd_top

export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include mk/sim.mk
include mk/sim_band.mk
include mk/flow.mk
include mk/flow_top.mk
include mk/verif.mk
include mk/floorplan_top.mk
include mk/onset.mk
include mk/top_2x2.mk
include mk/floorplan_2x2.mk
include mk/verif_2x2.mk
include mk/offset.mk
include mk/offset_sim.mk
include mk/verif_offset.mk
include mk/mask_xor.mk
include mk/grade_150.mk
include mk/verif_150.mk
include mk/handoff.mk

.PHONY: help ci ci-function ci-flow ci-gate ci-early ci-floorplan ci-verif \
        check-flow check-flow-fails signoff signoff-band signoff-top signoff-excerpts \
        signoff-excerpts-fails power-units power-units-fails lock

help:
	@echo "make ci               checks run on every landing"
	@echo "make sim-band         partition testbench"
	@echo "make sim-top          top testbench"
	@echo "make szd_band-all     partition from RTL to GDS and views"
	@echo "make szd_top-all      top from RTL to the assembled GDS"
	@echo "make verif            equivalence, scan shift, flat timing, clock figures"
	@echo "make signoff          every level from a clean checkout, then sign-off"
	@echo "make szd_top_onset-all  the onset ECO on the routed release top"
	@echo "make handoff          hand-off views in build/handoff"
	@echo "make szd_band_150-all szd_top_150-all  the 150 MHz grade to GDS"
	@echo "make verif-150        own checks of the 150 MHz grade"
	@echo "make mutants-rtl-150  directed RTL mutants on the 150 MHz grade"

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

CI := $(BUILD)/ci

# The 125 MHz checks and the 150 MHz grade's run side by side, each one
# target at a time at its pinned thread counts. The grade's output follows
# the 125 MHz checks' in the log.
ci: lock
	@mkdir -p $(CI)
	@$(MAKE) -j1 ci-150 > $(CI)/ci-150.log 2>&1 & grade=$$!; \
	status=0; $(MAKE) -j1 ci-125 || status=1; \
	grade_status=0; wait $$grade || grade_status=1; \
	cat $(CI)/ci-150.log; \
	if [ $$grade_status -ne 0 ]; then echo "ci-150 failed"; status=1; fi; \
	exit $$status
	@echo "CI PASS"

ci-125: ci-function ci-flow ci-gate ci-early ci-floorplan ci-verif ci-onset ci-2x2 ci-offset

.PHONY: ci-125

lock:
	signoff lock

# Bench, coverage and mutants of both levels, from the sources alone
ci-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI)/$$level-function; \
	done

# The flow at full size, through detailed routing, at every level
ci-flow:
	$(MAKE) szd_band-all
	$(MAKE) szd_top-all

# Unconstrained endpoints, unmatched constraints, illegal macros, open
# supplies, unrouted nets, router markers and negative slack fail here unless
# signoff/pending lists them.
ci-gate: check-flow check-flow-fails released-gds-fails

check-flow: $(foreach level,$(LEVELS),$(CI)/check-flow-$(level).log)
	@for log in $^; do \
	  if grep -E "WARNING STA-[0-9]+" $$log | grep -Eiq "not found|no match"; then \
	    grep -E "WARNING STA-[0-9]+" $$log; echo "a constraint matches nothing ($$log)"; exit 1; \
	  fi; \
	done

$(CI)/check-flow-%.log: FORCE
	@mkdir -p $(@D)
	FLOW_LEVEL=$* FLOW_RESULTS=$(BUILD)/$* FLOW_SDC=constraints/$*_func.sdc \
	  $(PNR) scripts/check_flow.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep "FLOW CHECK" $@

# The gate must reject a database without wires and a constraint that
# matches nothing.
check-flow-fails:
	@mkdir -p $(CI)
	@if FLOW_LEVEL=szd_band FLOW_RESULTS=$(BUILD)/szd_band FLOW_SDC=constraints/szd_band_func.sdc \
	    CHECK_STAGE=cts $(PNR) scripts/check_flow.tcl > $(CI)/check-flow-fails.log 2>&1; then \
	  echo "the flow gate passed a database without wires"; exit 1; \
	fi
	@grep -q "signal nets without wire" $(CI)/check-flow-fails.log
	@echo "flow gate rejects the unrouted database"
	@FLOW_LEVEL=szd_band FLOW_RESULTS=$(BUILD)/szd_band FLOW_SDC=tests/cases/unmatched_constraint.sdc \
	  $(PNR) scripts/check_flow.tcl > $(CI)/check-flow-unmatched.log 2>&1 || true
	@if ! grep -E "WARNING STA-[0-9]+" $(CI)/check-flow-unmatched.log | grep -Eiq "not found|no match"; then \
	  echo "the flow gate missed a constraint that matches nothing"; exit 1; \
	fi
	@echo "flow gate rejects the unmatched constraint"

# Constraints and taps of each level's placed database
ci-early:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.def -j $(THREADS) \
	    --out $(CI)/$$level-early; \
	done

ci-floorplan: check-floorplan-szd_band check-floorplan-szd_band-final check-floorplan-fails \
              check-floorplan-szd_top check-floorplan-top-fails

ci-verif: equiv-band equiv-top equiv-band-fails equiv-x-fails sim-band-4state sim-top-4state \
          clock-figures-fails scan-band-protocol-fails scan-enable-arrival-fails \
          worst-paths-fails signoff-excerpts-fails handoff-check-fails mutants-rtl-fails \
          power-units-fails

# The released layouts must come out of the committed scripts byte for
# byte as in their release runs. runs/released_gds.sha256 holds, in the form
# that sha256sum -c reads with paths under the build folder, release 1.2's
# partition and top from the hand-off manifest of release 1.2's run (clean
# clone of 09c254b), the onset ECO's top from release 1.3's run (clean clone
# of 55dafbb), the 2x2 derivative's top from release 1.4's run (clean clone
# of 7cf9216) and the offset ECO's top from release 1.5's run (clean clone of
# 27381cf). release-1-2-gds is the target's earlier name.
released-gds:
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/released_gds.sha256

release-1-2-gds: released-gds

# The comparison must fail on a top GDS that differs by one byte.
released-gds-fails:
	@rm -rf $(CI)/gds_fault && mkdir -p $(CI)/gds_fault/szd_top
	@ln -s $(abspath $(BUILD))/szd_band $(CI)/gds_fault/szd_band
	@head -c -1 $(BUILD)/szd_top/final.gds > $(CI)/gds_fault/szd_top/final.gds
	@if $(MAKE) --no-print-directory released-gds BUILD=$(CI)/gds_fault \
	    > $(CI)/gds_fault.txt 2>&1; then \
	  echo "the comparison passed a top GDS one byte short"; exit 1; \
	fi
	@grep -q "szd_top/final.gds: FAILED" $(CI)/gds_fault.txt
	@grep -q "szd_band/final.gds: OK" $(CI)/gds_fault.txt
	@rm -rf $(CI)/gds_fault
	@echo "the comparison rejected the changed top GDS, as it must"

release-1-2-gds-fails: released-gds-fails

.PHONY: released-gds released-gds-fails release-1-2-gds release-1-2-gds-fails

FORCE:

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds every level from committed files, then runs the sign-off command
# on every configuration and the project's own scripts. The layouts are
# built first, one stage at a time. The sign-off runs then go two at a time
# at six threads each, the partitions first and then the longest, since a
# top-level run at six threads held up to 19 GB, so that two fit in memory
# beside each other and three do not. The own scripts find their netlists
# and parasitics among the files that exist when make starts, so they run in
# later makes once every level is built. Otherwise a clean build times
# placement estimates.
SIGNOFF_LAYOUTS := szd_band-all szd_top-all szd_top_onset-all szd_top_2x2-all szd_top_2x2_offset-all \
                   szd_band_150-all szd_top_150-all
SIGNOFF_CONFIGS := szd_band szd_band_150 szd_top_2x2 szd_top_2x2_offset szd_top_onset szd_top_150 szd_top
SIGNOFF_SLOTS   := 2
SIGNOFF_THREADS := 6

signoff:
	$(MAKE) $(SIGNOFF_LAYOUTS) $(HANDOFF_SMALL) onset-frozen-list-check
	$(MAKE) -k -j $(SIGNOFF_SLOTS) $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
	$(MAKE) released-gds verif scan-enable-arrival sim-top-lanes sim-band-lanes sim-top-4state \
	  sim-band-4state sim-band-gates sim-top-gates
	$(MAKE) verif-onset sim-top-onset sim-top-onset-4state
	$(MAKE) verif-2x2 sim-top-2x2-4state check-floorplan-2x2 check-floorplan-2x2-final power-units-2x2
	$(MAKE) verif-offset sim-top-offset sim-top-offset-4state sim-top-offset-equal-onset mutants-rtl \
	  check-floorplan-offset mask-xor-offset power-units-offset
	$(MAKE) verif-150 lef-compare-150 check-floorplan-band-150 check-floorplan-band-150-final

# A top's run finds its partition's GDS judged by the partition's own run,
# and then takes the partition as a black box, so the partitions go first.
$(foreach top,szd_top_2x2 szd_top_2x2_offset szd_top_onset szd_top,$(eval signoff-run-$(top): signoff-run-szd_band))
signoff-run-szd_top_150: signoff-run-szd_band_150

# One sign-off run on layouts that already exist, its log beside its folder
signoff-run-%:
	@mkdir -p $(BUILD)/signoff
	@echo "signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)"
	@start=$$(date +%s); status=0; \
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* \
	  > $(BUILD)/signoff/$*.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|ERROR) ' $(BUILD)/signoff/$*.log || true; \
	tail -n 1 $(BUILD)/signoff/$*.log; \
	echo "$*: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=

signoff-band: szd_band-all
	signoff run signoff/szd_band.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/szd_band

signoff-top: szd_top-all signoff-band
	signoff run signoff/szd_top.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/szd_top

# Short records of the last whole runs, with every goal and its figure, for
# runs/. SIGNOFF_RUN names the run in each record.
SIGNOFF_RUN ?= whole sign-off run in $(BUILD)

signoff-excerpts:
	for level in $(LEVELS); do \
	  python3 scripts/signoff_excerpt.py --report $(BUILD)/signoff/$$level/report.json \
	    --run "$(SIGNOFF_RUN)" --out $(BUILD)/signoff/$$level.excerpt.json; \
	done

# Power of each level and of the onset ECO's top by group and by unit, from
# the last whole runs
power-units:
	python3 scripts/power_units.py --level szd_band=$(BUILD)/signoff/szd_band \
	  --level szd_top=$(BUILD)/signoff/szd_top --level szd_top_onset=$(BUILD)/signoff/szd_top_onset \
	  --block szd_band=$(BUILD)/signoff/szd_band

# The unit sums must refuse an instance table that misses part of the power.
power-units-fails:
	@mkdir -p $(CI)
	@if python3 scripts/power_units.py --level szd_band=tests/cases/power_units_short \
	      > $(CI)/power_units_fault.txt 2>&1; then \
	  echo "power_units passed a table that misses part of the power"; exit 1; \
	fi
	@grep -q "instances add up to 1.9000 mW, the report gives 2.0000 mW" $(CI)/power_units_fault.txt
	@echo "power_units rejected the short table, as it must"

# The record must refuse a goal whose figure the report lacks.
signoff-excerpts-fails:
	@mkdir -p $(CI)
	@if python3 scripts/signoff_excerpt.py --report tests/cases/report_goal_without_figure.json \
	      --run fault --out $(CI)/excerpt_fault.json > $(CI)/excerpt_fault.txt 2>&1; then \
	  echo "signoff_excerpt passed a goal without its figure"; exit 1; \
	fi
	@grep -q "goal figures missing from the report: bench_max_detect_latency" $(CI)/excerpt_fault.txt
	@echo "signoff_excerpt rejected the goal without its figure, as it must"
