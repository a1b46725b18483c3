# ============================================================================
# signoff.mk : both levels to GDS, then sign-off and own checks
# ============================================================================

SIGNOFF_OUT = build/signoff

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS =

.PHONY: signoff signoff-eq_slice signoff-diveq_top

# The slice runs whole first, since the top's levels check reads its report.
# make -k signoff goes on past a failing level, so every result is seen.
signoff: signoff-eq_slice signoff-diveq_top checks

signoff-eq_slice: signoff-files-eq_slice views-eq_slice
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/eq_slice.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eq_slice_full > $(SIGNOFF_OUT)/eq_slice_full.log 2>&1 \
	    || { tail -30 $(SIGNOFF_OUT)/eq_slice_full.log; false; }
	tail -1 $(SIGNOFF_OUT)/eq_slice_full.log

signoff-diveq_top: signoff-eq_slice gds-diveq_top
	signoff run signoff/diveq_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/diveq_top > $(SIGNOFF_OUT)/diveq_top.log 2>&1 \
	    || { tail -30 $(SIGNOFF_OUT)/diveq_top.log; false; }
	tail -1 $(SIGNOFF_OUT)/diveq_top.log

# Flat timing after sign-off reads each level's final netlist and the
# parasitics that the sign-off command extracted from it.
signoff: FLAT_SLICE_NETLIST = $(SIGNOFF_OUT)/eq_slice_full/layout/final.v
signoff: FLAT_TOP_NETLIST   = $(SIGNOFF_OUT)/diveq_top/layout/final.v
signoff: FLAT_SLICE_SPEF    = $(SIGNOFF_OUT)/eq_slice_full/parasitics/CORNER.spef
signoff: FLAT_TOP_SPEF      = $(SIGNOFF_OUT)/diveq_top/parasitics/CORNER.spef

# The four-state check after sign-off reads the same final netlists, whose
# scan chains are stitched.
signoff: XSTATE_SLICE_NETLIST = $(SIGNOFF_OUT)/eq_slice_full/layout/final.v
signoff: XSTATE_TOP_NETLIST   = $(SIGNOFF_OUT)/diveq_top/layout/final.v

# So do the latency check of the loop bound and the branch latencies, and
# the scan shift simulation.
signoff: LATENCY_SLICE_NETLIST = $(SIGNOFF_OUT)/eq_slice_full/layout/final.v
signoff: LATENCY_TOP_NETLIST   = $(SIGNOFF_OUT)/diveq_top/layout/final.v
signoff: SCAN_SLICE_NETLIST    = $(SIGNOFF_OUT)/eq_slice_full/layout/final.v
signoff: SCAN_TOP_NETLIST      = $(SIGNOFF_OUT)/diveq_top/layout/final.v
