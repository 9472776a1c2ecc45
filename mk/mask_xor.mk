# ==============================================================================
# mask_xor.mk
# Layer XOR of a released GDS against an ECO's
# ==============================================================================

# Every layer of the top cell is compared flat, in tiles, on 4 threads. A
# changed front-end layer always fails, and --allowed names the back-end
# layers that may change.
MASK_XOR    = python3 scripts/mask_xor.py --threads 4
MASK_FAULT := $(BUILD)/mask_fault

.PHONY: mask-xor-fails

# The released derivative with spare_g00_0 shifted by one site must fail on
# the inverter's front-end layers. The grep on the closing line keeps a file
# that could not be read from counting as the expected failure.
mask-xor-fails:
	@rm -rf $(MASK_FAULT) && mkdir -p $(MASK_FAULT)
	@python3 scripts/gds_move_cell.py --gds $(BUILD)/szd_top_2x2/final.gds \
	  --def $(BUILD)/szd_top_2x2/final.def --instance spare_g00_0 --out $(MASK_FAULT)/final.gds
	@start=$$(date +%s); \
	if $(MASK_XOR) --allowed Metal1..Metal4,Via1..Via3 --json $(MASK_FAULT)/mask_xor.json \
	    $(BUILD)/szd_top_2x2/final.gds $(MASK_FAULT)/final.gds > $(MASK_FAULT)/mask_xor.txt 2>&1; then \
	  echo "the mask XOR passed a moved cell"; exit 1; \
	fi; \
	echo "mask XOR $$(( $$(date +%s) - start )) s"
	@grep "^MASK XOR FAIL front-end:" $(MASK_FAULT)/mask_xor.txt \
	  || { tail -5 $(MASK_FAULT)/mask_xor.txt; echo "the mask XOR failed for another reason"; exit 1; }
	@for layer in Activ.drawing GatPoly.drawing Cont.drawing; do \
	  grep -q "^MASK XOR FAIL front-end:.* $$layer\b" $(MASK_FAULT)/mask_xor.txt \
	    || { echo "the mask XOR did not name $$layer"; exit 1; }; \
	done
	@rm -f $(MASK_FAULT)/final.gds
	@echo "the mask XOR rejected the moved cell, as it must"
