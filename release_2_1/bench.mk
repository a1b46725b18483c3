# ============================================================================
# bench.mk : vector files and bench runs of release 2.1
# ============================================================================

# Bench and model patches on the sources of release 2.0, applied after the
# RTL patch
RELEASE_2_1_BENCH_PATCHES = eco/metal/refresh/model.patch eco/metal/refresh/bench.patch

# The patched copy is made by source-2_1 (release_2_1.mk, read after this
# file), so its folder is named here for the prerequisites.
BENCH_2_1_SOURCE = build/release_2_1/source
BENCH_2_1        = build/release_2_1/bench
BENCH_2_1_CASES  = tests/cases_2_1

BENCH_2_1_RTL    = $(patsubst release_2_0/%,$(BENCH_2_1_SOURCE)/%,$(BENCH_2_0_RTL))
BENCH_2_1_TB     = $(patsubst release_2_0/%,$(BENCH_2_1_SOURCE)/%,$(BENCH_2_0_TB))
BENCH_2_1_CHECKS = $(patsubst release_2_0/%,$(BENCH_2_1_SOURCE)/%,$(BENCH_2_0_CHECKS))

# Runs whose vector files the 2.1 model writes into tests/cases_2_1: the new
# runs, and the two runs of release 2.0 that read ID. The bench reads every
# other run from tests/cases_2_0, which the 2.1 model writes alike.
BENCH_2_1_NEW_RUNS  = clock_stop stop_force stop_twice stop_ring_reset stop_core_reset stop_commands
BENCH_2_1_CASE_RUNS = ident limits $(BENCH_2_1_NEW_RUNS)
BENCH_2_1_SAME_RUNS = $(filter-out $(BENCH_2_1_CASE_RUNS),$(BENCH_2_0_RUNS))
BENCH_2_1_RUNS      = $(BENCH_2_0_RUNS) $(BENCH_2_1_NEW_RUNS)

.PHONY: cases-2_1-check bench-2_1 bench-2_1-on-2_0 bench-2_1-netlists

# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

# The 2.1 model writes every run again, in two processes. Its own runs must
# equal tests/cases_2_1, and the others tests/cases_2_0.
cases-2_1-check: $(BENCH_2_1_SOURCE)/applied
	rm -rf $(BENCH_2_1)/cases && mkdir -p $(BENCH_2_1)/cases/2_1 $(BENCH_2_1)/cases/2_0
	cd $(BENCH_2_1_SOURCE)/model && \
	    { python3 gen_cases.py --out $(PROJECT_ROOT)/$(BENCH_2_1)/cases/2_1 $(BENCH_2_1_CASE_RUNS) \
	          > $(PROJECT_ROOT)/$(BENCH_2_1)/cases_2_1.log 2>&1 & \
	      python3 gen_cases.py --out $(PROJECT_ROOT)/$(BENCH_2_1)/cases/2_0 $(BENCH_2_1_SAME_RUNS) \
	          > $(PROJECT_ROOT)/$(BENCH_2_1)/cases_2_0.log 2>&1; \
	      same=$$?; wait $$!; own=$$?; }; \
	    tail -q -n 1 $(PROJECT_ROOT)/$(BENCH_2_1)/cases_2_1.log $(PROJECT_ROOT)/$(BENCH_2_1)/cases_2_0.log; \
	    test $$own -eq 0 -a $$same -eq 0
	@failed=0; \
	diff -r -x README.rst $(BENCH_2_1_CASES) $(BENCH_2_1)/cases/2_1 > $(BENCH_2_1)/cases_2_1.diff || failed=1; \
	diff -r -x README.rst $(addprefix -x ,$(filter $(BENCH_2_0_RUNS),$(BENCH_2_1_CASE_RUNS))) \
	    $(BENCH_2_0_CASES) $(BENCH_2_1)/cases/2_0 > $(BENCH_2_1)/cases_2_0.diff || failed=1; \
	head -20 $(BENCH_2_1)/cases_2_1.diff $(BENCH_2_1)/cases_2_0.diff; \
	if [ $$failed -eq 0 ]; then \
	    echo "$(words $(BENCH_2_1_CASE_RUNS)) runs as in $(BENCH_2_1_CASES), $(words $(BENCH_2_1_SAME_RUNS)) as in $(BENCH_2_0_CASES)"; \
	else \
	    echo "vector files differ from $(BENCH_2_1_CASES) or $(BENCH_2_0_CASES)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bench runs on the RTL
# ----------------------------------------------------------------------------

# Without +cases the bench takes each run from tests/cases_2_1, or else from
# tests/cases_2_0.
bench-2_1: $(BENCH_2_1_SOURCE)/applied
	@mkdir -p $(BENCH_2_1)/padded
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_1_RTL) $(BENCH_2_1_TB) $(BENCH_2_1_CHECKS) \
	    $(BENCH_2_1_CASES)/README.rst $(BENCH_2_0_CASES)/README.rst)
	@sed 's/\(parameter int DECISION_PAD *= *\)0\b/\1$(BENCH_2_0_PAD)/' $(BENCH_2_1_SOURCE)/rtl/diveq_top.sv \
	    > $(BENCH_2_1)/padded/diveq_top.sv
	@! cmp -s $(BENCH_2_1_SOURCE)/rtl/diveq_top.sv $(BENCH_2_1)/padded/diveq_top.sv || \
	    { echo "DECISION_PAD could not be set in a copy of diveq_top.sv"; exit 1; }
	@sed 's/\(parameter int LOOP_LATENCY *= *\)7\b/\1$(BENCH_2_0_PAD_LOOP)/' $(BENCH_2_1_SOURCE)/rtl/eq_slice.sv \
	    > $(BENCH_2_1)/padded/eq_slice.sv
	@! cmp -s $(BENCH_2_1_SOURCE)/rtl/eq_slice.sv $(BENCH_2_1)/padded/eq_slice.sv || \
	    { echo "LOOP_LATENCY could not be set in a copy of eq_slice.sv"; exit 1; }
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_1_RTL) $(BENCH_2_1_TB) $(BENCH_2_1_CHECKS) \
	    > $(BENCH_2_1)/rtl.f
	@sed -e 's#^$(BENCH_2_1_SOURCE)/rtl/diveq_top.sv$$#$(BENCH_2_1)/padded/diveq_top.sv#' \
	    -e 's#^$(BENCH_2_1_SOURCE)/rtl/eq_slice.sv$$#$(BENCH_2_1)/padded/eq_slice.sv#' $(BENCH_2_1)/rtl.f \
	    > $(BENCH_2_1)/padded.f
	@passed=0; failed=0; total=$$(date +%s); \
	for view in rtl padded; do \
	    runs="$(BENCH_2_1_RUNS)"; \
	    if [ $$view = padded ]; then runs="$(BENCH_2_0_PADDED)"; fi; \
	    for run in $$runs; do \
	        log=$(BENCH_2_1)/$${view}_$$run.log; \
	        start=$$(date +%s); \
	        $(call check_simulate,$(BENCH_2_1)/$$view.f,diveq_tb) +test=$$run \
	            +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
	        seconds=$$(( $$(date +%s) - start )); \
	        if ( $(call bench_2_0_verdict,$$log) ); then \
	            passed=$$((passed + 1)); \
	            echo "$$run on $$view passed in $$seconds s $$(grep -h '^FIGURE kbaud_min' $$log)"; \
	        else \
	            failed=$$((failed + 1)); echo "$$run on $$view FAILED"; \
	            grep -m 3 '^ERROR\|^CHECK ERROR\|^CHECK FAIL' $$log; tail -3 $$log; \
	        fi; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - total )) s"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# New runs on the RTL of release 2.0
# ----------------------------------------------------------------------------

# The 2.1 bench on the 2.0 RTL must fail ident and every new run in which
# release 2.0 takes the copy otherwise, either in its own checks or in the
# configuration copy check. A run that stops before its vectors are read
# counts as a fault of the target, not as a failure. The commands and the
# core reset with the clock stopped act in release 2.0 as in 2.1, so those
# runs must pass there with every check.
BENCH_2_1_ON_2_0_RUNS = ident clock_stop stop_force stop_twice stop_ring_reset
BENCH_2_1_ON_2_0_SAME = stop_core_reset stop_commands

bench-2_1-on-2_0: $(BENCH_2_1_SOURCE)/applied
	@mkdir -p $(BENCH_2_1)
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_0_RTL) $(BENCH_2_1_TB) $(BENCH_2_1_CHECKS))
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_0_RTL) $(BENCH_2_1_TB) $(BENCH_2_1_CHECKS) \
	    > $(BENCH_2_1)/on_2_0.f
	@passed=0; failed=0; \
	for run in $(BENCH_2_1_ON_2_0_RUNS) $(BENCH_2_1_ON_2_0_SAME); do \
	    log=$(BENCH_2_1)/on_2_0_$$run.log; \
	    start=$$(date +%s); \
	    $(call check_simulate,$(BENCH_2_1)/on_2_0.f,diveq_tb) +test=$$run \
	        +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
	    seconds=$$(( $$(date +%s) - start )); \
	    case " $(BENCH_2_1_ON_2_0_SAME) " in *" $$run "*) same=1;; *) same=0;; esac; \
	    if ( $(call bench_2_0_verdict,$$log) ); then \
	        if [ $$same -eq 1 ]; then \
	            passed=$$((passed + 1)); echo "$$run passes on the 2.0 RTL as it must ($$seconds s)"; \
	        else \
	            failed=$$((failed + 1)); echo "$$run passed on the 2.0 RTL and so does not see the change"; \
	        fi; \
	    elif [ $$same -eq 1 ]; then \
	        failed=$$((failed + 1)); echo "$$run FAILED on the 2.0 RTL, which acts alike there"; \
	        grep -m 3 '^ERROR\|^CHECK ERROR\|^CHECK FAIL' $$log; tail -3 $$log; \
	    elif grep -q "^run $$run:" $$log && { grep -q '^BENCH FAIL' $$log || grep -qx 'CHECK FAIL config' $$log; }; then \
	        passed=$$((passed + 1)); echo "$$run fails on the 2.0 RTL as it must ($$seconds s)"; \
	        { grep -m 1 '^ERROR' $$log; grep -m 1 '^CHECK ERROR config' $$log; } | cut -c 1-150; \
	    else \
	        failed=$$((failed + 1)); echo "$$run did not run on the 2.0 RTL"; tail -3 $$log; \
	    fi; \
	done; \
	echo "$$passed of $(words $(BENCH_2_1_ON_2_0_RUNS) $(BENCH_2_1_ON_2_0_SAME)) runs end on the 2.0 RTL as they must"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bench runs on the netlists
# ----------------------------------------------------------------------------

# The extra runs of release 2.0, ident and the new runs on the synthesized
# and final netlists of the 2.1 top, with the slices of release 2.0. Only
# the FIFO check stands in a netlist.
BENCH_2_1_NETLIST_RUNS = $(BENCH_2_0_NETLIST_RUNS) ident $(BENCH_2_1_NEW_RUNS)
BENCH_2_1_SYNTH        = build/diveq_top_2_1/synth/diveq_top.v build/eq_slice_2_0/synth/eq_slice.v
BENCH_2_1_FINAL        = $(SIGNOFF_OUT)/diveq_top_2_1/layout/final.v $(SIGNOFF_OUT)/eq_slice_2_0/layout/final.v

bench-2_1-netlists: $(BENCH_2_1_SOURCE)/applied
	@mkdir -p $(BENCH_2_1)
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_1_SYNTH) $(BENCH_2_1_FINAL) $(BENCH_2_1_TB) $(BENCH_2_1_CHECKS))
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_1_SYNTH) $(BENCH_2_1_TB) $(BENCH_2_1_SOURCE)/tb/fifo_check.sv \
	    > $(BENCH_2_1)/synth.f
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_1_FINAL) $(BENCH_2_1_TB) $(BENCH_2_1_SOURCE)/tb/fifo_check.sv \
	    > $(BENCH_2_1)/final.f
	@passed=0; failed=0; \
	for view in synth final; do \
	    for run in $(BENCH_2_1_NETLIST_RUNS); do \
	        log=$(BENCH_2_1)/$${view}_$$run.log; \
	        $(call check_simulate,$(BENCH_2_1)/$$view.f,diveq_tb) +test=$$run \
	            +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
	        if { $(call bench_passed,$$log,BENCH); } > /dev/null && grep -qx 'CHECK PASS fifo' $$log \
	            && ! grep -q '^CHECK \(FAIL\|ERROR\)' $$log; then \
	            passed=$$((passed + 1)); echo "$$run on $$view passed"; \
	        else \
	            failed=$$((failed + 1)); echo "$$run on $$view FAILED"; \
	            grep -m 3 '^ERROR\|^CHECK ERROR\|^CHECK FAIL' $$log; tail -3 $$log; \
	        fi; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
