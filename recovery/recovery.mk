# ============================================================================
# recovery.mk : release 1.2, power recovery of release 1.1
# ============================================================================

# The released RTL, bench and model stay as they are. The patches of release
# 1.1 and of this release are applied to a copy, and both levels are built
# from it through the whole flow, each in a folder of its own. The builds of
# releases 1.0 and 1.1 are not touched.
REC_BUILD   = build/recovery
REC_SOURCE  = $(REC_BUILD)/source
REC_PATCHES = eco/switch_counts/rtl.patch eco/switch_counts/bench.patch recovery/rtl.patch

REC_SLICE_RTL = $(patsubst rtl/%,$(REC_SOURCE)/rtl/%,$(SLICE_RTL))
REC_TOP_RTL   = $(patsubst rtl/%,$(REC_SOURCE)/rtl/%,$(TOP_RTL))

REC_SLICE_BUILD = build/eq_slice_1_2
REC_TOP_BUILD   = build/diveq_top_1_2

# Each level runs the targets of its flow with its own folder, sources and
# settings. The top reads the views and the stream of this slice.
REC_SLICE = $(MAKE) --no-print-directory SLICE_BUILD=$(REC_SLICE_BUILD) CTS_HOOK=$(CTS_HOOK_1_2) \
            SLICE_CONFIG=flow/eq_slice/config_1_2.mk SLICE_RTL='$(REC_SLICE_RTL)'
REC_TOP   = $(MAKE) --no-print-directory TOP_BUILD=$(REC_TOP_BUILD) TOP_RTL='$(REC_TOP_RTL)' \
            SLICE_ABSTRACT=$(REC_SLICE_BUILD)/abstract TOP_SLICE_GDS=$(REC_SLICE_BUILD)/eq_slice.gds

.PHONY: recovery-source slice-1_2 top-1_2 signoff-files-slice-1_2

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

recovery-source: $(REC_SOURCE)/applied

$(REC_BUILD)/source.stamp: FORCE
	$(call write_stamp,$(wildcard rtl/*.sv tb/*.sv model/*.py model/diveq/*.py) $(REC_PATCHES),1.2)

# Each patch must apply exactly, or the copy is not made.
$(REC_SOURCE)/applied: $(REC_BUILD)/source.stamp
	rm -rf $(REC_SOURCE) && mkdir -p $(REC_SOURCE)
	cp -r rtl tb model $(REC_SOURCE)/
	find $(REC_SOURCE)/model -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(REC_PATCHES); do \
	    patch -p1 --forward --batch --no-backup-if-mismatch -s -d $(REC_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

slice-1_2: recovery-source
	$(REC_SLICE) final-eq_slice views-eq_slice

top-1_2: slice-1_2
	$(REC_TOP) gds-diveq_top

signoff-files-slice-1_2: slice-1_2
	$(REC_SLICE) signoff-files-eq_slice
