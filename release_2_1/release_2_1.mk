# ============================================================================
# release_2_1.mk : release 2.1, the copy with a stopped core clock
# ============================================================================

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The sources of release 2.0 stay as released. Release 2.1 applies its RTL,
# model and bench patches to a copy of them, in this order.
RELEASE_2_1_BUILD   = build/release_2_1
RELEASE_2_1_SOURCE  = $(RELEASE_2_1_BUILD)/source
RELEASE_2_1_DIR     = eco/metal/refresh
RELEASE_2_1_PATCHES = $(RELEASE_2_1_DIR)/rtl.patch $(RELEASE_2_1_BENCH_PATCHES) $(RELEASE_2_1_DIR)/period.patch

# The copy does not exist yet when make reads this, so its files are named
# after those of release 2.0.
RELEASE_2_1_RTL = $(RELEASE_2_1_SOURCE)/rtl
TOP_2_1_RTL     = $(patsubst $(RELEASE_2_0_RTL)/%,$(RELEASE_2_1_RTL)/%,$(TOP_2_0_RTL))

.PHONY: source-2_1

source-2_1: $(RELEASE_2_1_SOURCE)/applied

$(RELEASE_2_1_BUILD)/source.stamp: FORCE
	$(call write_stamp,$(sort $(wildcard release_2_0/rtl/*.sv release_2_0/tb/*.sv release_2_0/model/*.py \
	    release_2_0/model/diveq/*.py)) $(RELEASE_2_1_PATCHES),$(RELEASE_2_1_PATCHES))

# Each patch must apply exactly, or the copy is not made.
$(RELEASE_2_1_SOURCE)/applied: $(RELEASE_2_1_BUILD)/source.stamp
	rm -rf $(RELEASE_2_1_SOURCE) && mkdir -p $(RELEASE_2_1_SOURCE)
	cp -r release_2_0/rtl release_2_0/tb release_2_0/model $(RELEASE_2_1_SOURCE)/
	find $(RELEASE_2_1_SOURCE)/model -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(RELEASE_2_1_PATCHES); do \
	    patch -p1 --forward --batch --no-backup-if-mismatch -s -d $(RELEASE_2_1_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

TOP_2_1_SIGNOFF = diveq_top_2_1
TOP_2_1_FINAL   = $(SIGNOFF_OUT)/$(TOP_2_1_SIGNOFF)/layout/final.v

.PHONY: signoff-2_1 signoff-top-2_1 checks-2_1 checks-change-2_1 flat-views-2_1 flat-timing-2_1

# Release 2.1: the slice of release 2.0 and the changed top, then the own
# checks, benches and reports. make -k goes on past a failing level.
signoff-2_1: signoff-slice-2_0 signoff-top-2_1 checks-2_1 checks-change-2_1 bench-2_1 bench-2_1-netlists \
             bench-2_1-period bench-2_1-torn bench-2_1-capture check-survivors check-survivors-fault

# The changed top reads the slice's views written from the slice's sign-off,
# so the slice is signed off first.
signoff-top-2_1: signoff-slice-2_0 eco-2_1
	signoff run signoff/$(TOP_2_1_SIGNOFF).toml $(SIGNOFF_2_0_ARGS) --out $(SIGNOFF_OUT)/$(TOP_2_1_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(TOP_2_1_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(TOP_2_1_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(TOP_2_1_SIGNOFF).log

# The checks of the change: the spares it used and left, the wires it kept,
# the masks it makes again, and its lockstep with release 2.0
checks-change-2_1: spare-report-2_1 check-held-wires-2_1 check-held-wires-2_1-fault mask-list-2_1 mask-list-2_1-fault \
                   metal-change-list-2_1 check-lockstep-2_1 check-lockstep-2_1-mutant

# Four-state on the RTL and the final netlists, loop bound and branch
# latencies, utilization at the start, and scan shift through every chain,
# as for release 2.0, on the 2.1 top. The chains and the placement are those
# of the routed 2.0 top, which the change keeps.
checks-2_1: flat-timing-2_1
	$(MAKE) --no-print-directory check-xstate check-latency check-utilization check-scan-shift \
	    CHECK_BUILD=build/checks_2_1 CHECK_DESIGN=designs/$(TOP_2_1_SIGNOFF).json TOP_FIFO=$(TOP_2_0_FIFO) \
	    SLICE_BUILD=$(SLICE_2_0_BUILD) TOP_BUILD=$(TOP_2_0_BUILD) SLICE_ABSTRACT=$(TOP_2_0_VIEWS) \
	    XSTATE_SLICE_NETLIST=$(SLICE_2_0_FINAL) XSTATE_TOP_NETLIST=$(TOP_2_1_FINAL) \
	    LATENCY_SLICE_NETLIST=$(SLICE_2_0_FINAL) LATENCY_TOP_NETLIST=$(TOP_2_1_FINAL) \
	    SCAN_SLICE_NETLIST=$(SLICE_2_0_FINAL) SCAN_TOP_NETLIST=$(TOP_2_1_FINAL)

# Flat timing reads what the hand-off gives the integrator: the flat
# netlist, the parasitics and the written constraints of each mode (finding
# F18). They are written here by the hand-off's own rules from the signed-off
# levels, without the hand-off's demand for a clean commit.
FLAT_2_1_VIEWS = build/checks_2_1/handoff
FLAT_2_1_FILES = diveq_top_flat.v diveq_top_func.sdc diveq_top_shift.sdc \
                 $(foreach corner,slow fast,eq_slice_$(corner).spef diveq_top_$(corner).spef)

flat-views-2_1: metal-change-list-2_1 mask-list-2_1
	$(MAKE) --no-print-directory HANDOFF_RELEASE=2.1 HANDOFF_CLEAN= HANDOFF=$(FLAT_2_1_VIEWS) \
	    HANDOFF_WORK=$(FLAT_2_1_VIEWS)_work $(addprefix $(FLAT_2_1_VIEWS)/,$(FLAT_2_1_FILES))

flat-timing-2_1: flat-views-2_1
	$(MAKE) --no-print-directory check-flat-timing-2_1 FLAT_2_1_HANDOFF=$(FLAT_2_1_VIEWS)
