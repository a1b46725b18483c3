# ============================================================================
# flat_2_1.mk : flat timing of release 2.1 on its hand-off
# ============================================================================

.PHONY: check-flat-timing-2_1

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# The check reads what the integrator gets: the flat netlist, each level's
# parasitics and each mode's written constraints. Release 2.1 keeps the
# slice of release 2.0 under its own top. CORNER in a parasitics path stands
# for the hand-off's corner name, and FLAT_2_1_SDC_STEM_<mode>.sdc is read.
FLAT_2_1_HANDOFF    ?= $(HANDOFF)
FLAT_2_1_NETLIST    ?= $(FLAT_2_1_HANDOFF)/diveq_top_flat.v
FLAT_2_1_SLICE_SPEF ?= $(FLAT_2_1_HANDOFF)/eq_slice_CORNER.spef
FLAT_2_1_TOP_SPEF   ?= $(FLAT_2_1_HANDOFF)/diveq_top_CORNER.spef
FLAT_2_1_SDC_STEM   ?= $(FLAT_2_1_HANDOFF)/diveq_top
FLAT_2_1_FIFO       ?= $(TOP_2_0_FIFO)

FLAT_2_1_BUILD   ?= build/checks_2_1/flat_timing
FLAT_2_1_SLICES   = u_slice0 u_slice1 u_slice2 u_slice3
FLAT_2_1_MODES    = func shift
FLAT_2_1_CORNERS  = slow fast

# Cells and SRAMs by the hand-off's corner names, the FIFO's fast view at -55 C
flat_2_1_libs = $(call handoff_cells,$(1)) $(call handoff_sram,$(SLICE_SRAM),$(1)) \
                $(call handoff_sram,$(FLAT_2_1_FIFO),$(1))

FLAT_2_1_INPUTS = $(FLAT_2_1_NETLIST) \
                  $(foreach corner,$(FLAT_2_1_CORNERS),$(call flat_2_1_libs,$(corner)) \
                      $(subst CORNER,$(corner),$(FLAT_2_1_SLICE_SPEF) $(FLAT_2_1_TOP_SPEF))) \
                  $(foreach mode,$(FLAT_2_1_MODES),$(FLAT_2_1_SDC_STEM)_$(mode).sdc)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# $(call flat_2_1_session,MODE,CORNER) times one mode at one corner and shows
# the summary, or the end of the log if the session broke off.
flat_2_1_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SLICES='$(FLAT_2_1_SLICES)' \
                   FLAT_LIBS='$(call flat_2_1_libs,$(2))' FLAT_NETLIST=$(FLAT_2_1_NETLIST) \
                   FLAT_SLICE_SPEF=$(subst CORNER,$(2),$(FLAT_2_1_SLICE_SPEF)) \
                   FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_2_1_TOP_SPEF)) \
                   FLAT_SDC=$(FLAT_2_1_SDC_STEM)_$(1).sdc FLAT_REPORT=$(abspath $(FLAT_2_1_BUILD))/$(1)_$(2).rpt \
                   $(check_layout) checks/flat_timing_2_1.tcl > $(FLAT_2_1_BUILD)/$(1)_$(2).log 2>&1; \
                   if grep -q '^Flat timing' $(FLAT_2_1_BUILD)/$(1)_$(2).log; then \
                       sed -n '/^Flat timing/,$$p' $(FLAT_2_1_BUILD)/$(1)_$(2).log; \
                   else \
                       tail -20 $(FLAT_2_1_BUILD)/$(1)_$(2).log; \
                   fi; \
                   grep -qx 'FLAT TIMING PASS' $(FLAT_2_1_BUILD)/$(1)_$(2).log || failed=1;

check-flat-timing-2_1:
	@mkdir -p $(FLAT_2_1_BUILD)
	@$(call require,$(FLAT_2_1_INPUTS))
	@failed=0; \
	$(foreach mode,$(FLAT_2_1_MODES),$(foreach corner,$(FLAT_2_1_CORNERS),$(call flat_2_1_session,$(mode),$(corner)))) \
	test $$failed -eq 0
