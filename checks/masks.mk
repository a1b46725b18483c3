# ============================================================================
# masks.mk : masks that a metal-only change makes again
# ============================================================================

# The released stream of the top against that of the change. The list fails
# on any difference outside the metal and via layers.
MASK_OLD     = $(SPARE_TOP_BUILD)/diveq_top.gds
MASK_NEW     = $(METAL_GDS)
MASK_TOP     = diveq_top
MASK_BUILD   = build/masks
MASK_TIMEOUT = 900

mask_list = timeout $(MASK_TIMEOUT) python3 checks/mask_list.py --old $(1) --new $(2) --top $(MASK_TOP) \
            --out $(3).txt --json $(3).json

.PHONY: mask-list mask-list-fault

mask-list: metal-gds
	@mkdir -p $(MASK_BUILD)
	$(call mask_list,$(MASK_OLD),$(MASK_NEW),$(MASK_BUILD)/masks)

# ----------------------------------------------------------------------------
# Failure on the base layers
# ----------------------------------------------------------------------------

# A copy of the new stream with one box on Activ and one on GatPoly in the
# middle of the top must fail with status 1 and name both masks.
define mask_fault_copy
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[3])
centre = top.bbox().center()
top.shapes(layout.layer(1, 0)).insert(db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 500))
top.shapes(layout.layer(5, 0)).insert(db.Box(centre.x + 200, centre.y - 200, centre.x + 330, centre.y + 700))
layout.write(sys.argv[2])
endef
export mask_fault_copy

MASK_FAULT = $(MASK_BUILD)/fault

mask-list-fault: metal-gds
	rm -rf $(MASK_FAULT) && mkdir -p $(MASK_FAULT)
	python3 -c "$$mask_fault_copy" $(MASK_NEW) $(MASK_FAULT)/base_shapes.gds $(MASK_TOP)
	status=0; $(call mask_list,$(MASK_OLD),$(MASK_FAULT)/base_shapes.gds,$(MASK_FAULT)/masks) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "mask list: base_shapes.gds gave status $$status, not 1"; exit 1; fi
	grep -q '^FAULT Activ 1/0' $(MASK_FAULT)/masks.txt && grep -q '^FAULT GatPoly 5/0' $(MASK_FAULT)/masks.txt
	@echo "mask list fails as it must on base_shapes.gds"
	rm -f $(MASK_FAULT)/base_shapes.gds
