# ============================================================================
# flat_2_2.mk : flat timing of release 2.2 on its hand-off
# ============================================================================

.PHONY: check-flat-timing-2_2

# The sessions of release 2.1 read the flat netlist, each level's
# parasitics and each mode's written constraints from a hand-off folder, and
# release 2.2 keeps the FIFO, modes, corners and limits of 2.1, so they run
# here on the folder of 2.2.
FLAT_2_2_HANDOFF ?= $(HANDOFF)
FLAT_2_2_BUILD   ?= build/checks_2_2/flat_timing

check-flat-timing-2_2:
	$(MAKE) --no-print-directory check-flat-timing-2_1 FLAT_2_1_HANDOFF=$(FLAT_2_2_HANDOFF) \
	    FLAT_2_1_BUILD=$(FLAT_2_2_BUILD) FLAT_2_1_FIFO=$(TOP_2_0_FIFO)
