# ============================================================================
# bench_macs2.mk : testbench runs of the design with two MACs
# ============================================================================

MACS2_BUILD  = build/macs2
MACS2_TOP    = $(MACS2_BUILD)/diveq_top.sv

# Sources of the runs: those of release 1.0 unless a release's copy is named
MACS2_SOURCE = rtl/diveq_top.sv
MACS2_BENCH  = tb/diveq_tb.sv
MACS2_RUNS  = workload snapshots core_reset ring_reset
MACS2_CASES = tests/cases

# Two MACs take nine steps a symbol, so the workload can reach 133.33 MHz / 9
# = 14,815 kbaud. The bound keeps the margin that 22,200 kbaud keeps at three.
MACS2_STEPS      = 9
MACS2_KBAUD_MIN  = 14800
MACS2_SWITCH_MAX = 50000

.PHONY: bench-macs2

# The released top fixes MACS = 3 and leaves the slices at their default, and
# rtl/ stays as released. The recipe applies a patch to a copy of the top in
# the build folder instead: MACS becomes 2, which also sets STEPS and
# FORCE_TIMEOUT, and each slice instance takes MACS from it. A probe bound
# into eq_slice prints the MACS of every instance, and each run must show
# four slices at 2. The vector files come from the model with --macs 2.
bench-macs2:
	rm -rf $(MACS2_BUILD) && mkdir -p $(MACS2_BUILD)

	sed -e 's/^\(    localparam int MACS *= \)3;/\12;/' \
	    -e 's/^\(    eq_slice\) \(u_slice[0-3] (\)$$/\1 #(.MACS(MACS)) \2/' $(MACS2_SOURCE) > $(MACS2_TOP)
	@test "$$(grep -c '^    localparam int MACS *= 2;' $(MACS2_TOP))" = 1 && \
	    test "$$(grep -c '^    eq_slice #(.MACS(MACS)) u_slice[0-3] ($$' $(MACS2_TOP))" = 4 || \
	    { echo "the MACS patch no longer applies to $(MACS2_SOURCE)"; exit 1; }

	printf '%s\n' 'module macs_probe #(parameter int MACS = 0) ();' \
	    '  initial $$display("slice %m: MACS %0d", MACS);' 'endmodule' \
	    'bind eq_slice macs_probe #(.MACS(MACS)) macs_probe ();' > $(MACS2_BUILD)/macs_probe.sv
	$(call design_files,$(MACS2_BUILD)/rtl.f)
	{ printf '%s\n' $(CHECK_MODELS); sed 's#^$(MACS2_SOURCE)$$#$(MACS2_TOP)#' $(MACS2_BUILD)/rtl.f; \
	    printf '%s\n' $(MACS2_BENCH) $(MACS2_BUILD)/macs_probe.sv; } > $(MACS2_BUILD)/files.f

	@passed=0; failed=0; \
	for run in $(MACS2_RUNS); do \
	    log=$(MACS2_BUILD)/$$run.log; \
	    echo "== macs2_$$run"; \
	    $(call check_simulate,$(MACS2_BUILD)/files.f,diveq_tb) +cases=$(MACS2_CASES) +test=macs2_$$run \
	        +steps=$(MACS2_STEPS) > $$log 2>&1; \
	    $(call bench_passed,$$log,BENCH); status=$$?; \
	    if [ "$$(grep -c '^slice .*: MACS 2$$' $$log)" != 4 ] || \
	       [ "$$(grep -c '^slice .*: MACS' $$log)" != 4 ]; then \
	        echo "the slices were not all built with MACS = 2"; status=1; \
	    fi; \
	    if [ $$run = workload ] && ! awk -v low=$(MACS2_KBAUD_MIN) -v high=$(MACS2_SWITCH_MAX) \
	        '$$1 == "FIGURE" && $$2 == "kbaud_min" { rate = $$3 } \
	         $$1 == "FIGURE" && $$2 == "switch_cycles_max" { cycles = $$3 } \
	         END { exit !(rate != "" && rate + 0 >= low && cycles != "" && cycles + 0 <= high) }' $$log; then \
	        echo "kbaud_min below $(MACS2_KBAUD_MIN), or switch_cycles_max above $(MACS2_SWITCH_MAX), or either missing"; \
	        status=1; \
	    fi; \
	    if [ $$status -eq 0 ]; then \
	        passed=$$((passed + 1)); echo "macs2_$$run passed"; \
	    else \
	        failed=$$((failed + 1)); echo "macs2_$$run FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
