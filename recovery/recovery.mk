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
# settings. The top reads the views and the stream of this slice. The slice
# is mapped with a longer search: the gated accumulator banks add about
# 6,000 um2 of selection logic, which left the default mapping at 53.0%
# starting utilization in the outline of release 1.1, and this one at 52.7%.
REC_SLICE = $(MAKE) --no-print-directory SLICE_BUILD=$(REC_SLICE_BUILD) CTS_HOOK=$(CTS_HOOK_1_2) \
            SYNTH_EFFORT=high SLICE_CONFIG=flow/eq_slice/config_1_2.mk SLICE_RTL='$(REC_SLICE_RTL)'
REC_TOP   = $(MAKE) --no-print-directory TOP_BUILD=$(REC_TOP_BUILD) TOP_RTL='$(REC_TOP_RTL)' \
            SLICE_ABSTRACT=$(REC_SLICE_BUILD)/abstract TOP_SLICE_GDS=$(REC_SLICE_BUILD)/eq_slice.gds \
            TOP_KEEP_PINS=$(ECO_BUILD)/routed.def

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

# The top keeps the pins of the top of release 1.1, whose routed DEF the
# ECO writes.
top-1_2: slice-1_2 eco-layout
	$(REC_TOP) gds-diveq_top

signoff-files-slice-1_2: slice-1_2
	$(REC_SLICE) signoff-files-eq_slice

# ----------------------------------------------------------------------------
# Bench runs on the netlists of release 1.2
# ----------------------------------------------------------------------------

# The sign-off runs the twelve runs of the bench on the RTL and on the
# synthesized and final netlists of each level. qam is an extra bench there,
# for coverage and mutants only, so this check runs it on the RTL and on the
# synthesized and final netlists of both levels together.
REC_BENCH      = $(REC_BUILD)/bench
REC_BENCH_RUNS = qam
REC_BENCH_TB   = $(REC_SOURCE)/tb/diveq_tb.sv

REC_BENCH_SYNTH = $(REC_TOP_BUILD)/synth/diveq_top.v $(REC_SLICE_BUILD)/synth/eq_slice.v
REC_BENCH_FINAL = $(SIGNOFF_OUT)/$(REC_TOP_SIGNOFF)/layout/final.v $(SIGNOFF_OUT)/$(REC_SLICE_SIGNOFF)/layout/final.v

.PHONY: bench-1_2

# On the RTL, a probe bound into each slice's LMS also requires every gradient
# accumulator to read 0 while the core is in reset, in the run core_reset,
# which resets the core in traffic. The bench does not see an accumulator
# bank that keeps its value through a reset in a standby slice (a survivor
# of the sign-off's mutant check).
REC_PROBE_RUN = core_reset

bench-1_2: CHECK_DESIGN = designs/$(REC_TOP_SIGNOFF).json
bench-1_2: recovery-source
	@mkdir -p $(REC_BENCH)
	@$(call require,$(CHECK_MODELS) $(REC_BENCH_SYNTH) $(REC_BENCH_FINAL))
	@$(call design_files,$(REC_BENCH)/design.f)
	@{ printf '%s\n' $(CHECK_MODELS); cat $(REC_BENCH)/design.f; printf '%s\n' $(REC_BENCH_TB); } > $(REC_BENCH)/rtl.f
	@{ cat $(REC_BENCH)/rtl.f; echo checks/reset_probe.sv; } > $(REC_BENCH)/probe.f
	@printf '%s\n' $(CHECK_MODELS) $(REC_BENCH_SYNTH) $(REC_BENCH_TB) > $(REC_BENCH)/synth.f
	@printf '%s\n' $(CHECK_MODELS) $(REC_BENCH_FINAL) $(REC_BENCH_TB) > $(REC_BENCH)/final.f
	@passed=0; failed=0; \
	for view in probe rtl synth final; do \
	    runs="$(REC_BENCH_RUNS)"; \
	    if [ $$view = probe ]; then runs="$(REC_PROBE_RUN)"; fi; \
	    for run in $$runs; do \
	        log=$(REC_BENCH)/$${view}_$$run.log; \
	        $(call check_simulate,$(REC_BENCH)/$$view.f,diveq_tb) +test=$$run > $$log 2>&1; \
	        { $(call bench_passed,$$log,BENCH); } > /dev/null; status=$$?; \
	        if [ $$view = probe ]; then \
	            grep '^RESET PROBE .* edges in reset' $$log; \
	            [ "$$(grep -cx 'RESET PROBE PASS' $$log)" = 4 ] && ! grep -q 'RESET PROBE FAIL' $$log || status=1; \
	        fi; \
	        if [ $$status -eq 0 ]; then \
	            passed=$$((passed + 1)); echo "$$run on $$view passed"; \
	        else \
	            failed=$$((failed + 1)); echo "$$run on $$view FAILED"; tail -5 $$log; \
	        fi; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The probe on a copy of the 1.2 RTL whose accumulator banks keep their Q
# entries through a reset must fail, and the slices run in two states from
# zero, as the sign-off's mutant runs do, so that only a reset in traffic
# shows the fault.
REC_PROBE_MUTANT = $(REC_BUILD)/probe_mutant

.PHONY: bench-1_2-probe-mutant

bench-1_2-probe-mutant: CHECK_DESIGN = designs/$(REC_TOP_SIGNOFF).json
bench-1_2-probe-mutant: recovery-source
	rm -rf $(REC_PROBE_MUTANT) && mkdir -p $(REC_PROBE_MUTANT)/rtl
	cp $(REC_SOURCE)/rtl/*.sv $(REC_PROBE_MUTANT)/rtl/
	sed -i "/^ *entry_q\[l\]\[e\] <= '0;$$/d" $(REC_PROBE_MUTANT)/rtl/slice_lms.sv
	@! cmp -s $(REC_SOURCE)/rtl/slice_lms.sv $(REC_PROBE_MUTANT)/rtl/slice_lms.sv || \
	    { echo "the mutant edit no longer applies to slice_lms.sv"; exit 1; }
	@$(call design_files,$(REC_PROBE_MUTANT)/design.f)
	@{ printf '%s\n' $(CHECK_MODELS); sed 's#^$(REC_SOURCE)/rtl/#$(REC_PROBE_MUTANT)/rtl/#' $(REC_PROBE_MUTANT)/design.f; \
	    printf '%s\n' $(REC_BENCH_TB) checks/reset_probe.sv; } > $(REC_PROBE_MUTANT)/probe.f
	@$(call check_simulate,$(REC_PROBE_MUTANT)/probe.f,diveq_tb) --two-state=0 --two-state-module eq_slice \
	    +test=$(REC_PROBE_RUN) > $(REC_PROBE_MUTANT)/probe.log 2>&1; \
	grep '^RESET PROBE .* edges in reset' $(REC_PROBE_MUTANT)/probe.log; \
	if grep -q 'RESET PROBE FAIL' $(REC_PROBE_MUTANT)/probe.log; then \
	    echo "the probe fails on the mutant, as it must"; \
	else \
	    echo "the probe passed on the mutant"; exit 1; \
	fi

# The runs with two MACs on the RTL of release 1.2
.PHONY: bench-macs2-1_2

bench-macs2-1_2: recovery-source
	$(MAKE) --no-print-directory bench-macs2 MACS2_BUILD=$(REC_BUILD)/macs2 CHECK_DESIGN=designs/$(REC_TOP_SIGNOFF).json \
	    MACS2_SOURCE=$(REC_SOURCE)/rtl/diveq_top.sv MACS2_BENCH=$(REC_BENCH_TB)

# ----------------------------------------------------------------------------
# Picture of the routed top of release 1.2 for the README, committed with
# this rule as its generator
# ----------------------------------------------------------------------------

doc/layout_1_2.png: $(REC_TOP_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_NETS=all PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(REC_SLICE_BUILD)/abstract/eq_slice.lef \
	    SLICE_SLOW_LIB= SLICE_FAST_LIB= openroad -no_splash -exit $(TOP_FLOW)/picture.tcl \
	    > $(REC_TOP_BUILD)/picture.log 2>&1 || { tail -20 $(REC_TOP_BUILD)/picture.log; false; }
