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
RELEASE_2_1_PATCHES = $(RELEASE_2_1_DIR)/rtl.patch $(RELEASE_2_1_BENCH_PATCHES)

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
