# ==============================================================================
# verif_offset.mk
# Project checks and figures of the offset ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# Checks on the ECO layout
# ------------------------------------------------------------------------------

# As for the 2x2, the release's checks run on a folder that shows the ECO
# top as szd_top beside release 1.2's partition, here with the offset
# design's patched sources as the top's RTL.
OFFSET_VERIF_BUILD := $(BUILD)/verif_offset
OFFSET_LINKS       := final.odb final.def final.v final.spef synth.v views
OFFSET_WATCHED      = $(addprefix $(OFFSET_SYNTH)/,$(OFFSET_LINKS)) \
                      $(addprefix $(BUILD)/szd_band/,final.odb synth.v views)
OFFSET_VERIF_OLD   := $(foreach file,szd_top/final.odb szd_top/synth.v szd_band/final.odb szd_band/synth.v \
                        $(foreach corner,slow typ fast,szd_band/views/szd_band_$(corner).lib) szd_band/views/szd_band.lef, \
                        -o $(OFFSET_VERIF_BUILD)/$(file))
OFFSET_VERIF_MAKE   = $(MAKE) BUILD=$(OFFSET_VERIF_BUILD) STAGE_szd_top=final STAGE_szd_band=final \
                        SOURCES_szd_top="$(SOURCES_szd_top_offset)" OFFSET_CHANGES_JSON=$(abspath $(OFFSET_SYNTH))/changes.json \
                        $(OFFSET_VERIF_OLD)

verif-offset-build:
	@for file in $(OFFSET_WATCHED); do \
	  [ -e $$file ] || { echo "missing $$file"; exit 1; }; \
	done
	@if [ ! -e $(OFFSET_VERIF_BUILD)/ready ] || \
	    [ -n "$$(find -L $(OFFSET_WATCHED) -newer $(OFFSET_VERIF_BUILD)/ready -print -quit)" ]; then \
	  rm -rf $(OFFSET_VERIF_BUILD) && mkdir -p $(OFFSET_VERIF_BUILD)/szd_top; \
	  ln -s $(abspath $(BUILD)/szd_band) $(OFFSET_VERIF_BUILD)/szd_band; \
	  for file in $(OFFSET_LINKS); do \
	    ln -s $(abspath $(OFFSET_SYNTH))/$$file $(OFFSET_VERIF_BUILD)/szd_top/$$file; \
	  done; \
	  touch $(OFFSET_VERIF_BUILD)/ready; \
	fi

verif-offset: verif-offset-build | $(OFFSET)/src.done
	$(OFFSET_VERIF_MAKE) equiv-top-offset scan-top flat-timing clock-figures scan-enable-arrival-szd_top

equiv-offset: verif-offset-build | $(OFFSET)/src.done
	$(OFFSET_VERIF_MAKE) equiv-top-offset

equiv-offset-fails: verif-offset-build | $(OFFSET)/src.done
	$(OFFSET_VERIF_MAKE) equiv-top-offset-fails

.PHONY: verif-offset-build verif-offset equiv-offset equiv-offset-fails

# ------------------------------------------------------------------------------
# Equivalence with used and unused spare cells
# ------------------------------------------------------------------------------

# These targets run in the offset folder, through OFFSET_VERIF_MAKE. The
# spares of the change list stay, their flops under the names of the
# registers that they implement, and the rest are tied off as for the 2x2.
OFFSET_EQUIV_NETLIST := $(VERIF)/szd_top/spares_used/szd_top_equiv.v

$(OFFSET_EQUIV_NETLIST): $(call stage_dir,szd_top)/szd_top_equiv.v scripts/offset_equiv_netlist.py
	@mkdir -p $(@D)
	@python3 scripts/offset_equiv_netlist.py --netlist $< --changes $(OFFSET_CHANGES_JSON) \
	  --synth $(BUILD)/szd_top/synth.v --out $@

equiv-top-offset: $(OFFSET_EQUIV_NETLIST) $(VERIF)/szd_top/synth/szd_top_equiv.v $(VERIF)/szd_top/hints/synth.v \
                  tools/equiv.sh
	@echo "szd_top: equivalence of the $(STAGE_szd_top) netlist, unused spare cells tied, with the RTL"
	@start=$$(date +%s); status=0; \
	$(call equiv_run,szd_top,$(VERIF)/equiv/szd_top,$<,szd_band) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	  echo "EQUIV szd_top PASS, $$seconds s"; \
	else \
	  echo "EQUIV szd_top FAIL, $$seconds s"; exit 1; \
	fi

# One used spare gate's input moves to a wrong net: the run count's
# multiplexer takes the onset condition's inverse in place of THR_OFF's
# term. The proof must fail.
OFFSET_FAULT := $(VERIF)/equiv_offset_fault

equiv-top-offset-fails: $(OFFSET_EQUIV_NETLIST) $(VERIF)/szd_top/synth/szd_top_equiv.v \
                        $(VERIF)/szd_top/hints/synth.v tools/equiv.sh
	@mkdir -p $(OFFSET_FAULT)
	@spare=$$(python3 -c "import json; print(json.load(open('$(OFFSET_CHANGES_JSON)'))['spares']['run_next'])"); \
	sed "/ $$spare (/,/;/s/\.A0(eco_run_low)/.A0(eco_run_valid)/" $< > $(OFFSET_FAULT)/wrong_net.v; \
	test "$$(diff $< $(OFFSET_FAULT)/wrong_net.v | grep -c '^>')" -eq 1 || { echo "no pin was moved"; exit 1; }
	@{ diff $< $(OFFSET_FAULT)/wrong_net.v || true; } | grep "^>"
	@start=$$(date +%s); status=0; \
	$(call equiv_run,szd_top,$(OFFSET_FAULT)/work,$(OFFSET_FAULT)/wrong_net.v,szd_band) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 1 ]; then \
	  echo "EQUIV szd_top-offset-fault FAIL as it must, $$seconds s"; \
	else \
	  echo "the equivalence check did not find the spare on the wrong net (status $$status)"; exit 1; \
	fi

.PHONY: equiv-top-offset equiv-top-offset-fails

# ------------------------------------------------------------------------------
# Floorplan and spare cells
# ------------------------------------------------------------------------------

# The 2x2 check on the ECO's final layout, with the spares that the change
# list uses listed by group
check-floorplan-offset:
	$(CHECK_2X2) --def $(OFFSET_SYNTH)/final.def --final --changes $(OFFSET_SYNTH)/changes.json

# A change list that names an unused spare in place of a used one must fail
# on both.
check-floorplan-offset-fails:
	@mkdir -p $(OFFSET)
	@python3 -c "import json; d = json.load(open('$(OFFSET_SYNTH)/changes.json')); \
	  s = d['spares']; used = s.pop('run_next'); s['fault'] = 'spare_g00_0'; \
	  json.dump(d, open('$(OFFSET)/changes_fault.json', 'w')); print(used)" > $(OFFSET)/changes_fault.txt
	@if $(CHECK_2X2) --def $(OFFSET_SYNTH)/final.def --final --changes $(OFFSET)/changes_fault.json \
	    > $(OFFSET)/floorplan_fault.txt 2>&1; then \
	  echo "check_floorplan_2x2 passed a change list with a wrong spare"; exit 1; \
	fi
	@grep "^FAIL" $(OFFSET)/floorplan_fault.txt
	@grep -q "spare_g00_0 is in the change list, but .* still on a tie" $(OFFSET)/floorplan_fault.txt \
	  && grep -q "$$(cat $(OFFSET)/changes_fault.txt) is not in the change list, but .* left its tie" \
	       $(OFFSET)/floorplan_fault.txt \
	  || { echo "check_floorplan_2x2 missed a wrong spare"; exit 1; }
	@echo "check_floorplan_2x2 rejected the change list with a wrong spare, as it must"

.PHONY: check-floorplan-offset check-floorplan-offset-fails
