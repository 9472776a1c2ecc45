# ==============================================================================
# floorplan_top.mk
# Top floorplan and scan check
# ==============================================================================

TOP_FLOORPLAN_CHECK := python3 scripts/check_floorplan_top.py --settings flow/szd_top/setup.tcl \
                       --band-lef $(BUILD)/szd_band/views/szd_band.lef

# The layout is read as it stands and is no prerequisite, so this target
# never starts the flow. A missing layout fails the check.
check-floorplan-szd_top:
	$(TOP_FLOORPLAN_CHECK) --def $(BUILD)/szd_top/placed.def

# The check must reject a small top layout with known faults, and for the
# faults planted in it rather than for a missing view.
TOP_FAULTS_REPORT := $(BUILD)/floorplan_top_faults.txt
TOP_FAULTS_FOUND  := "channel 1 is 48.16 um" "u_band2 is placed MY, not R0" \
                     "u_state0 is PLACED, not FIXED" "u_state1 pins face east, not west" \
                     "u_bpw: 1 cells in its keep-out" "acq_valid on the east edge" \
                     "det_ready on TopMetal2, above TopMetal1" "1 flops without scan" \
                     "chain 1 enters u_band3" "chain 2 enters u_band0/scan_in\[2\] after 1 top flops, without a scan_en select" \
                     "die area is 7.239 mm2"

# The same faults must fail the check of a final layout (--final), which
# leaves out only the placement's density bounds.
check-floorplan-top-fails:
	@mkdir -p $(BUILD)
	@for mode in "" --final; do \
	  if $(TOP_FLOORPLAN_CHECK) --def tests/cases/floorplan_top_faults.def $$mode > $(TOP_FAULTS_REPORT) 2>&1; then \
	    echo "check_floorplan_top $$mode passed a layout with faults"; exit 1; \
	  fi; \
	  cat $(TOP_FAULTS_REPORT); \
	  for fault in $(TOP_FAULTS_FOUND); do \
	    grep -q "^FAIL .*$$fault" $(TOP_FAULTS_REPORT) \
	      || { echo "check_floorplan_top $$mode missed: $$fault"; exit 1; }; \
	  done; \
	  echo "check_floorplan_top $$mode rejected the faulty layout, as it must"; \
	done

.PHONY: check-floorplan-szd_top check-floorplan-top-fails
