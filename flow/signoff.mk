# ============================================================================
# signoff.mk : both levels to GDS, then sign-off and own checks
# ============================================================================

SIGNOFF_OUT = build/signoff

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS =

.PHONY: signoff signoff-all signoff-eq_slice signoff-diveq_top

# ----------------------------------------------------------------------------
# Current release and every release
# ----------------------------------------------------------------------------

# The targets of this section run one job at a time and take no -j. Their
# own checks, benches and reports, and the top layouts that read slice
# views, follow the sign-offs and slices by their place in the lists rather
# than by a prerequisite. make -k goes on past a failing level, so every
# result is seen.

# The current release is 2.4, both levels laid out anew. signoff-2_4
# signs off its slice first, since the top's levels check reads its report
# and its views come from the slice's sign-off, then its top, then runs the
# own checks, benches and reports.
signoff: signoff-2_4

# Every configuration of the build, one run at a time and each slice ahead
# of its top: both levels of release 1.0 with their own checks, then both
# of release 2.0 and both of release 2.2 with theirs, then the top of
# release 2.3 and both levels of release 2.4 with their own. The ECO of
# release 1.1 and the releases that build on it (1.2 to 1.4), and the
# metal-only change of release 2.1, are built and signed off at commit
# 9ec6afd.
signoff-all: signoff-eq_slice signoff-diveq_top checks signoff-2_0 signoff-2_2 signoff-2_3 signoff-2_4

signoff-eq_slice: signoff-files-eq_slice views-eq_slice
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/eq_slice.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eq_slice_full > $(SIGNOFF_OUT)/eq_slice_full.log 2>&1 \
	    || { tail -30 $(SIGNOFF_OUT)/eq_slice_full.log; false; }
	tail -1 $(SIGNOFF_OUT)/eq_slice_full.log

signoff-diveq_top: signoff-eq_slice gds-diveq_top
	signoff run signoff/diveq_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/diveq_top > $(SIGNOFF_OUT)/diveq_top.log 2>&1 \
	    || { tail -30 $(SIGNOFF_OUT)/diveq_top.log; false; }
	tail -1 $(SIGNOFF_OUT)/diveq_top.log

# Flat timing of release 1.0 after sign-off reads each level's final netlist
# and the parasitics that the sign-off command extracted from it. These
# variables reach every prerequisite of signoff-all, those of releases 2.0,
# 2.2, 2.3 and 2.4 too. Their checks run in a make of their own that gets its
# netlists and parasitics on its command line, where they take precedence.
signoff-all: FLAT_SLICE_NETLIST = $(SIGNOFF_OUT)/eq_slice_full/layout/final.v
signoff-all: FLAT_TOP_NETLIST   = $(SIGNOFF_OUT)/diveq_top/layout/final.v
signoff-all: FLAT_SLICE_SPEF    = $(SIGNOFF_OUT)/eq_slice_full/parasitics/CORNER.spef
signoff-all: FLAT_TOP_SPEF      = $(SIGNOFF_OUT)/diveq_top/parasitics/CORNER.spef

# The four-state check after sign-off reads the same final netlists, whose
# scan chains are stitched.
signoff-all: XSTATE_SLICE_NETLIST = $(SIGNOFF_OUT)/eq_slice_full/layout/final.v
signoff-all: XSTATE_TOP_NETLIST   = $(SIGNOFF_OUT)/diveq_top/layout/final.v

# So do the latency check of the loop bound and the branch latencies, and
# the scan shift simulation.
signoff-all: LATENCY_SLICE_NETLIST = $(SIGNOFF_OUT)/eq_slice_full/layout/final.v
signoff-all: LATENCY_TOP_NETLIST   = $(SIGNOFF_OUT)/diveq_top/layout/final.v
signoff-all: SCAN_SLICE_NETLIST    = $(SIGNOFF_OUT)/eq_slice_full/layout/final.v
signoff-all: SCAN_TOP_NETLIST      = $(SIGNOFF_OUT)/diveq_top/layout/final.v
