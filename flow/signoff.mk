# ============================================================================
# signoff.mk : both levels to GDS, then sign-off and own checks
# ============================================================================

SIGNOFF_OUT = build/signoff

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS =

.PHONY: signoff signoff-1_4 signoff-all signoff-eq_slice signoff-diveq_top signoff-eco checks-eco \
        signoff-slice-1_2 signoff-top-1_2 checks-1_2 signoff-top-1_4 checks-1_4 bench-1_4

# ----------------------------------------------------------------------------
# Current release and every release
# ----------------------------------------------------------------------------

# The targets of this section run one job at a time and take no -j. Their
# own checks, benches and reports, and the top layouts that read slice
# views, follow the sign-offs and slices by their place in the lists rather
# than by a prerequisite. make -k goes on past a failing level, so every
# result is seen.

# The current release is 2.1: the slice of release 2.0 and the changed top,
# the slice first since the top's levels check reads its report and its
# views come from the slice's sign-off, then the own checks, benches and the
# checks of the change.
signoff: signoff-2_1

# Release 1.4 alone, as make signoff ran it while 1.4 was current: the 1.3
# slice whole, the top of the change (the 1.3 top is built as its start but
# not signed off again), and the checks and reports of the change.
signoff-1_4: signoff-slice-1_3 signoff-top-1_4 \
             checks-1_4 bench-1_4 spare-report spare-report-1_4 spare-report-faults mask-list mask-list-fault \
             check-held-wires check-held-wires-fault check-lockstep-1_4 check-lockstep-1_4-mutant \
             metal-change-list

# Every configuration of every release, one run at a time and each slice
# ahead of its top: the eight configurations of releases 1.0 to 1.4 with
# their own checks, the two of release 2.0 with theirs, then the top of
# release 2.1 with its own, on the slice that release 2.0 signed off in the
# same run.
signoff-all: signoff-eq_slice signoff-diveq_top signoff-eco signoff-slice-1_2 signoff-top-1_2 \
             signoff-slice-1_3 signoff-top-1_3 signoff-top-1_4 \
             checks checks-eco checks-1_2 checks-1_3 checks-1_4 \
             spare-report spare-report-1_4 spare-report-faults mask-list mask-list-fault \
             check-held-wires check-held-wires-fault eco-bench bench-1_2 bench-1_4 check-lockstep check-lockstep-1_4 check-lockstep-1_4-mutant \
             metal-change-list \
             signoff-2_0 signoff-2_1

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
# variables reach every prerequisite of signoff-all, those of release 2.0
# too. The checks of the later releases run in a make of their own that
# gets all of them on its command line, where they take precedence.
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


# ----------------------------------------------------------------------------
# Release 1.4
# ----------------------------------------------------------------------------

METAL_TOP_SIGNOFF = diveq_top_1_4
METAL_TOP_FINAL   = $(SIGNOFF_OUT)/$(METAL_TOP_SIGNOFF)/layout/final.v
METAL_TOP_SPEF    = $(SIGNOFF_OUT)/$(METAL_TOP_SIGNOFF)/parasitics/CORNER.spef

# METAL_SIGNOFF_ARGS=--record records the figures of the 1.4 top alone.
METAL_SIGNOFF_ARGS = $(SIGNOFF_ARGS)

signoff-top-1_4: signoff-slice-1_3 eco-1_4
	signoff run signoff/$(METAL_TOP_SIGNOFF).toml $(METAL_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(METAL_TOP_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(METAL_TOP_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(METAL_TOP_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(METAL_TOP_SIGNOFF).log

# The own checks on the changed top and the 1.3 slice: four-state on the RTL
# and the routed netlists, latency, flat timing on the sign-off's parasitics,
# and scan shift through every chain. The change keeps the placement and the
# scan chains of the 1.3 top, so utilization is not checked again and the
# chains are read from the 1.3 builds.
checks-1_4: metal-source
	$(MAKE) --no-print-directory check-xstate check-latency check-flat-timing check-scan-shift \
	    CHECK_BUILD=build/checks_1_4 CHECK_DESIGN=designs/$(METAL_TOP_SIGNOFF).json \
	    SLICE_BUILD=$(SPARE_SLICE_BUILD) TOP_BUILD=$(SPARE_TOP_BUILD) SLICE_ABSTRACT=$(SPARE_SLICE_BUILD)/abstract \
	    XSTATE_SLICE_NETLIST=$(SPARE_SLICE_FINAL) XSTATE_TOP_NETLIST=$(METAL_TOP_FINAL) \
	    LATENCY_SLICE_NETLIST=$(SPARE_SLICE_FINAL) LATENCY_TOP_NETLIST=$(METAL_TOP_FINAL) \
	    FLAT_SLICE_NETLIST=$(SPARE_SLICE_FINAL) FLAT_TOP_NETLIST=$(METAL_TOP_FINAL) \
	    FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/$(SPARE_SLICE_SIGNOFF)/parasitics/CORNER.spef FLAT_TOP_SPEF=$(METAL_TOP_SPEF) \
	    SCAN_SLICE_NETLIST=$(SPARE_SLICE_FINAL) SCAN_TOP_NETLIST=$(METAL_TOP_FINAL)

# The sign-off's extra runs on the 1.4 RTL and on the synthesized and final
# netlists of the changed top with the 1.3 slice, and the reset probe of
# release 1.2 on the 1.4 RTL, whose slice is unchanged.
METAL_BENCH_RUNS  = qam deskew ring_hold dead_branch
METAL_BENCH_SYNTH = $(METAL_REFERENCE) $(SPARE_SLICE_BUILD)/synth/eq_slice.v
METAL_BENCH_FINAL = $(METAL_TOP_FINAL) $(SPARE_SLICE_FINAL)

bench-1_4: metal-source
	$(MAKE) --no-print-directory bench-1_2 CHECK_DESIGN=designs/$(METAL_TOP_SIGNOFF).json \
	    REC_BENCH=build/release_1_4/bench REC_BENCH_RUNS='$(METAL_BENCH_RUNS)' REC_BENCH_TB=$(METAL_SOURCE)/tb/diveq_tb.sv \
	    REC_BENCH_SYNTH='$(METAL_BENCH_SYNTH)' REC_BENCH_FINAL='$(METAL_BENCH_FINAL)'
