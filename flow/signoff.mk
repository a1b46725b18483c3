# ============================================================================
# signoff.mk : both levels to GDS, then sign-off and own checks
# ============================================================================

SIGNOFF_OUT = build/signoff

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS =

.PHONY: signoff signoff-eq_slice signoff-diveq_top signoff-eco checks-eco \
        signoff-slice-1_2 signoff-top-1_2 checks-1_2

# The slice runs whole first, since the top's levels check reads its report.
# The ECO of release 1.1 follows the released top, and release 1.2 follows
# with its own slice and top, and release 1.3 with its own, one run at a
# time. make -k signoff goes on past
# a failing level, so every result is seen.
signoff: signoff-eq_slice signoff-diveq_top signoff-eco signoff-slice-1_2 signoff-top-1_2 \
         signoff-slice-1_3 signoff-top-1_3 \
         checks checks-eco checks-1_2 checks-1_3 spare-report spare-report-faults eco-bench bench-1_2 check-lockstep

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

# ----------------------------------------------------------------------------
# ECO of release 1.1
# ----------------------------------------------------------------------------

ECO_SIGNOFF = diveq_top_$(ECO_NAME)

signoff-eco: signoff-eq_slice eco-gds
	signoff run signoff/$(ECO_SIGNOFF).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(ECO_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(ECO_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(ECO_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(ECO_SIGNOFF).log

# The same own checks on the patched top: four-state on its RTL and routed
# netlist, latency, flat timing on the sign-off's parasitics, and scan shift
# through the chains as the ECO left them. The slice is that of release 1.0.
ECO_FINAL = $(SIGNOFF_OUT)/$(ECO_SIGNOFF)/layout/final.v

checks-eco: eco-source
	$(MAKE) --no-print-directory check-xstate check-latency check-flat-timing check-scan-shift \
	    CHECK_BUILD=build/checks_eco CHECK_DESIGN=designs/$(ECO_SIGNOFF).json \
	    XSTATE_SLICE_NETLIST=$(SIGNOFF_OUT)/eq_slice_full/layout/final.v XSTATE_TOP_NETLIST=$(ECO_FINAL) \
	    LATENCY_SLICE_NETLIST=$(SIGNOFF_OUT)/eq_slice_full/layout/final.v LATENCY_TOP_NETLIST=$(ECO_FINAL) \
	    FLAT_SLICE_NETLIST=$(SIGNOFF_OUT)/eq_slice_full/layout/final.v FLAT_TOP_NETLIST=$(ECO_FINAL) \
	    FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/eq_slice_full/parasitics/CORNER.spef \
	    FLAT_TOP_SPEF=$(SIGNOFF_OUT)/$(ECO_SIGNOFF)/parasitics/CORNER.spef \
	    SCAN_SLICE_NETLIST=$(SIGNOFF_OUT)/eq_slice_full/layout/final.v SCAN_TOP_NETLIST=$(ECO_FINAL) \
	    SCAN_TOP_CHAINS=$(ECO_BUILD)/scan_chains.txt

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------

REC_SLICE_SIGNOFF = eq_slice_1_2
REC_TOP_SIGNOFF   = diveq_top_1_2

signoff-slice-1_2: signoff-files-slice-1_2
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(REC_SLICE_SIGNOFF).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(REC_SLICE_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(REC_SLICE_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(REC_SLICE_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(REC_SLICE_SIGNOFF).log

signoff-top-1_2: signoff-slice-1_2 top-1_2
	signoff run signoff/$(REC_TOP_SIGNOFF).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(REC_TOP_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(REC_TOP_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(REC_TOP_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(REC_TOP_SIGNOFF).log

# The own checks on the top of release 1.2 and its slice: four-state on the
# RTL and the routed netlists, latency, utilization at the start, flat timing
# on the sign-off's parasitics, and scan shift through every chain.
REC_SLICE_FINAL = $(SIGNOFF_OUT)/$(REC_SLICE_SIGNOFF)/layout/final.v
REC_TOP_FINAL   = $(SIGNOFF_OUT)/$(REC_TOP_SIGNOFF)/layout/final.v

checks-1_2: recovery-source
	$(MAKE) --no-print-directory check-xstate check-latency check-utilization check-flat-timing check-scan-shift \
	    CHECK_BUILD=build/checks_1_2 CHECK_DESIGN=designs/$(REC_TOP_SIGNOFF).json \
	    SLICE_BUILD=$(REC_SLICE_BUILD) TOP_BUILD=$(REC_TOP_BUILD) SLICE_ABSTRACT=$(REC_SLICE_BUILD)/abstract \
	    XSTATE_SLICE_NETLIST=$(REC_SLICE_FINAL) XSTATE_TOP_NETLIST=$(REC_TOP_FINAL) \
	    LATENCY_SLICE_NETLIST=$(REC_SLICE_FINAL) LATENCY_TOP_NETLIST=$(REC_TOP_FINAL) \
	    FLAT_SLICE_NETLIST=$(REC_SLICE_FINAL) FLAT_TOP_NETLIST=$(REC_TOP_FINAL) \
	    FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/$(REC_SLICE_SIGNOFF)/parasitics/CORNER.spef \
	    FLAT_TOP_SPEF=$(SIGNOFF_OUT)/$(REC_TOP_SIGNOFF)/parasitics/CORNER.spef \
	    SCAN_SLICE_NETLIST=$(REC_SLICE_FINAL) SCAN_TOP_NETLIST=$(REC_TOP_FINAL)

