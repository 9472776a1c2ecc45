# ==============================================================================
# floorplan_2x2.mk
# 2x2 derivative floorplan and scan check
# ==============================================================================

CHECK_2X2 = python3 scripts/check_floorplan_2x2.py \
            --settings flow/szd_top/setup.tcl --settings flow/szd_top_2x2/settings.tcl \
            --band-lef $(BAND_LEF)

# The layouts are read as they stand and are no prerequisites, so these
# targets never start the flow. A missing layout fails the check.
check-floorplan-2x2:
	$(CHECK_2X2) --def $(BUILD)/szd_top_2x2/placed.def

check-floorplan-2x2-final:
	$(CHECK_2X2) --def $(BUILD)/szd_top_2x2/final.def --final

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# One message for each fault planted in the small layout. The outline
# carries two of them, its area and its aspect.
FAULTS_2X2_DEF   := tests/cases/floorplan_2x2_faults.def
FAULTS_2X2_FOUND := "die area is 8.028 mm2" "die aspect height/width is 1.440" \
                    "u_band2 is placed R0, not R180" "row channel u_band3 to u_band0 is 45.00 um" \
                    "column channel u_band0 to u_band1 is 60.00 um" "u_state0 is PLACED, not FIXED" \
                    "u_state1 pins face west, not east" "u_bpw: 1 cells in its keep-out" \
                    "acq_valid on the east edge, not the west" "det_ready at y = 1060.00 um, outside" \
                    "det_valid on TopMetal2, above TopMetal1" "spare_g01 holds 0 sg13g2_xor2_1, not 1" \
                    "beyond 700 um of a spare group, farthest u_combiner.far" \
                    "spare_g00_12 is on no scan chain" "1 flops without scan, such as u_receiver.plain" \
                    "chain 1 enters u_band1/scan_in\[1\] after 1 top flops"

# Both modes must reject every planted fault, and with the check's own
# verdict rather than a crash.
check-floorplan-2x2-fails:
	@mkdir -p $(BUILD)
	@for mode in placed final; do \
	  log=$(BUILD)/floorplan_2x2_faults_$$mode.txt; \
	  option=$$(test $$mode = placed || echo --final); \
	  if $(CHECK_2X2) --def $(FAULTS_2X2_DEF) $$option > $$log 2>&1; then \
	    echo "check_floorplan_2x2 passed the faulty layout as $$mode"; exit 1; \
	  fi; \
	  cat $$log; \
	  tail -1 $$log | grep -qx "FLOORPLAN 2X2 FAIL" || { echo "check_floorplan_2x2 gave no verdict as $$mode"; exit 1; }; \
	  missed=0; \
	  for fault in $(FAULTS_2X2_FOUND); do \
	    grep -q "^FAIL .*$$fault" $$log || { echo "check_floorplan_2x2 missed as $$mode: $$fault"; missed=1; }; \
	  done; \
	  test $$missed = 0 || exit 1; \
	  echo "check_floorplan_2x2 rejected every planted fault as $$mode"; \
	done

.PHONY: check-floorplan-2x2 check-floorplan-2x2-final check-floorplan-2x2-fails
