# ============================================================================
# bench.mk : vector files and bench runs of release 2.3
# ============================================================================

BENCH_2_3       = build/release_2_3/bench
BENCH_2_3_CASES = tests/cases_2_3
BENCH_2_3_MODEL = release_2_3/model

# The package comes first, ahead of the modules that import it.
BENCH_2_3_RTL = release_2_3/rtl/diveq_top.sv $(sort $(wildcard release_2_3/rtl/top_*.sv)) \
                release_2_3/rtl/sram_2p_512x32.sv release_2_3/rtl/slice_pkg.sv \
                release_2_3/rtl/eq_slice.sv \
                $(filter-out release_2_3/rtl/slice_pkg.sv,$(sort $(wildcard release_2_3/rtl/slice_*.sv))) \
                release_2_3/rtl/sram_1p_64x64.sv release_2_3/rtl/clock_gate.sv \
                release_2_3/rtl/sync_cell.sv

BENCH_2_3_TB     = release_2_3/tb/diveq_tb.sv
BENCH_2_3_CHECKS = release_2_3/tb/fifo_check.sv release_2_3/tb/rtl_checks.sv \
                   release_2_3/tb/overrun_check.sv release_2_3/tb/access_check.sv \
                   release_2_3/tb/copy_timing_check.sv release_2_3/tb/hold_check.sv \
                   release_2_3/tb/restart_check.sv

# Every run of release 2.2 and the new runs, all from one folder. Every run
# checks dec_hold of every decision and every restart of an MSE average
# against the evaluations and crossfades of its carrier.
BENCH_2_3_NEW_RUNS    = target_fade dead_standby delay_at_start
BENCH_2_3_RUNS        = $(BENCH_2_2_RUNS) $(BENCH_2_3_NEW_RUNS)
BENCH_2_3_CHECK_KINDS = $(BENCH_2_2_CHECK_KINDS) hold restart

# The model writes the runs in four processes, which take the runs in turn.
BENCH_2_3_GROUPS = 4

.PHONY: cases-2_3-check bench-2_3 bench-2_3-on-2_2 bench-2_3-netlists

# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

# The 2.3 model writes every run again, and each must equal its folder in
# tests/cases_2_3, which must hold no other run.
cases-2_3-check:
	rm -rf $(BENCH_2_3)/cases && mkdir -p $(BENCH_2_3)/cases
	@cd $(BENCH_2_3_MODEL) && pids=""; \
	    for group in $$(seq 1 $(BENCH_2_3_GROUPS)); do \
	        runs=$$(printf '%s\n' $(BENCH_2_3_RUNS) | awk -v group=$$group 'NR % $(BENCH_2_3_GROUPS) == group % $(BENCH_2_3_GROUPS)'); \
	        python3 gen_cases.py --out $(PROJECT_ROOT)/$(BENCH_2_3)/cases $$runs \
	            > $(PROJECT_ROOT)/$(BENCH_2_3)/cases_$$group.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	    tail -q -n 1 $(PROJECT_ROOT)/$(BENCH_2_3)/cases_*.log; \
	    test $$failed -eq 0
	@diff -r -x README.rst $(BENCH_2_3_CASES) $(BENCH_2_3)/cases > $(BENCH_2_3)/cases.diff; \
	    status=$$?; head -20 $(BENCH_2_3)/cases.diff; \
	    if [ $$status -eq 0 ]; then echo "$(words $(BENCH_2_3_RUNS)) runs as in $(BENCH_2_3_CASES)"; \
	    else echo "vector files differ from $(BENCH_2_3_CASES)"; exit 1; fi

# ----------------------------------------------------------------------------
# Bench runs on the RTL
# ----------------------------------------------------------------------------

# $(call bench_2_3_runs,FILE LIST,VIEW,RUNS) runs the bench and counts the
# runs that pass on the verdict of every check kind.
bench_2_3_runs = \
	for run in $(3); do \
	    log=$(BENCH_2_3)/$(2)_$$run.log; \
	    start=$$(date +%s); \
	    $(call check_simulate,$(1),diveq_tb) +test=$$run +cases=$(BENCH_2_3_CASES) \
	        +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if ( $(call bench_2_3_verdict,$$log) ); then \
	        passed=$$((passed + 1)); \
	        echo "$$run on $(2) passed in $$seconds s $$(grep -h '^FIGURE \(kbaud_min\|switch_cycles_max\|latency_max\)' $$log | tr '\n' ' ')"; \
	    else \
	        failed=$$((failed + 1)); echo "$$run on $(2) FAILED"; \
	        grep -m 3 '^ERROR\|^CHECK ERROR\|^CHECK FAIL' $$log; tail -3 $$log; \
	    fi; \
	done

bench_2_3_verdict = { $(call bench_passed,$(1),BENCH); } > /dev/null && \
                    ! grep -q '^CHECK \(FAIL\|ERROR\)' $(1) && \
                    for kind in $(BENCH_2_3_CHECK_KINDS); do \
                        grep -qx "CHECK PASS $$kind" $(1) || { echo "no $$kind check ran"; exit 1; }; \
                    done

bench-2_3:
	@mkdir -p $(BENCH_2_3)/padded
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_3_RTL) $(BENCH_2_3_TB) $(BENCH_2_3_CHECKS) \
	    $(BENCH_2_3_CASES)/README.rst)
	@sed 's/\(parameter int DECISION_PAD *= *\)0\b/\1$(BENCH_2_0_PAD)/' release_2_3/rtl/diveq_top.sv \
	    > $(BENCH_2_3)/padded/diveq_top.sv
	@! cmp -s release_2_3/rtl/diveq_top.sv $(BENCH_2_3)/padded/diveq_top.sv || \
	    { echo "DECISION_PAD could not be set in a copy of diveq_top.sv"; exit 1; }
	@sed 's/\(parameter int LOOP_LATENCY *= *\)7\b/\1$(BENCH_2_0_PAD_LOOP)/' release_2_3/rtl/eq_slice.sv \
	    > $(BENCH_2_3)/padded/eq_slice.sv
	@! cmp -s release_2_3/rtl/eq_slice.sv $(BENCH_2_3)/padded/eq_slice.sv || \
	    { echo "LOOP_LATENCY could not be set in a copy of eq_slice.sv"; exit 1; }
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_3_RTL) $(BENCH_2_3_TB) $(BENCH_2_3_CHECKS) > $(BENCH_2_3)/rtl.f
	@sed -e 's#^release_2_3/rtl/diveq_top.sv$$#$(BENCH_2_3)/padded/diveq_top.sv#' \
	    -e 's#^release_2_3/rtl/eq_slice.sv$$#$(BENCH_2_3)/padded/eq_slice.sv#' $(BENCH_2_3)/rtl.f \
	    > $(BENCH_2_3)/padded.f
	@passed=0; failed=0; total=$$(date +%s); \
	$(call bench_2_3_runs,$(BENCH_2_3)/rtl.f,rtl,$(BENCH_2_3_RUNS)); \
	$(call bench_2_3_runs,$(BENCH_2_3)/padded.f,padded,$(BENCH_2_0_PADDED)); \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - total )) s"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# New runs on the RTL of release 2.2
# ----------------------------------------------------------------------------

# The 2.3 bench on the 2.2 RTL must fail ident, the new runs, dead_branch
# and mse_restart. The soft symbols and reads of dead_branch are those of
# release 2.2 and its dec_hold differs in four symbols around its swap, so
# the hold check alone fails it. The 2.2 feeder applies two of the delays of
# mse_restart at an edge of an evaluation, which only the restart check
# sees. A run that stops before its vectors are read counts as a fault of
# the target, not as a failure. Runs whose vectors and holds release 2.3
# leaves as they were must pass there with every check.
BENCH_2_3_ON_2_2_RUNS = ident $(BENCH_2_3_NEW_RUNS) dead_branch mse_restart
BENCH_2_3_ON_2_2_SAME = qam deskew_deep clock_stop snap_wrap

bench-2_3-on-2_2:
	@mkdir -p $(BENCH_2_3)
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_2_RTL) $(BENCH_2_3_TB) $(BENCH_2_3_CHECKS))
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_2_RTL) $(BENCH_2_3_TB) $(BENCH_2_3_CHECKS) \
	    > $(BENCH_2_3)/on_2_2.f
	@passed=0; failed=0; \
	for run in $(BENCH_2_3_ON_2_2_RUNS) $(BENCH_2_3_ON_2_2_SAME); do \
	    log=$(BENCH_2_3)/on_2_2_$$run.log; \
	    start=$$(date +%s); \
	    $(call check_simulate,$(BENCH_2_3)/on_2_2.f,diveq_tb) +test=$$run \
	        +cases=$(BENCH_2_3_CASES) +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
	    seconds=$$(( $$(date +%s) - start )); \
	    case " $(BENCH_2_3_ON_2_2_SAME) " in *" $$run "*) same=1;; *) same=0;; esac; \
	    if ( $(call bench_2_3_verdict,$$log) ); then \
	        if [ $$same -eq 1 ]; then \
	            passed=$$((passed + 1)); echo "$$run passes on the 2.2 RTL as it must ($$seconds s)"; \
	        else \
	            failed=$$((failed + 1)); echo "$$run passed on the 2.2 RTL and so does not see the change"; \
	        fi; \
	    elif [ $$same -eq 1 ]; then \
	        failed=$$((failed + 1)); echo "$$run FAILED on the 2.2 RTL, which acts alike there"; \
	        grep -m 3 '^ERROR\|^CHECK ERROR\|^CHECK FAIL' $$log; tail -3 $$log; \
	    elif grep -q "^run $$run:" $$log && grep -q '^BENCH FAIL\|^CHECK \(FAIL\|ERROR\)' $$log; then \
	        passed=$$((passed + 1)); echo "$$run fails on the 2.2 RTL as it must ($$seconds s)"; \
	        { grep -m 1 '^ERROR' $$log; grep -m 2 '^CHECK ERROR' $$log; } | cut -c 1-150; \
	    else \
	        failed=$$((failed + 1)); echo "$$run did not run on the 2.2 RTL"; tail -3 $$log; \
	    fi; \
	done; \
	echo "$$passed of $(words $(BENCH_2_3_ON_2_2_RUNS) $(BENCH_2_3_ON_2_2_SAME)) runs end on the 2.2 RTL as they must"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bench runs on the netlists
# ----------------------------------------------------------------------------

# The extra runs of release 2.0, ident and the runs of releases 2.1 to 2.3
# on the synthesized and final netlists of the 2.3 top, with the slice of
# release 2.2, which release 2.3 keeps. Only the FIFO check stands in a
# netlist.
BENCH_2_3_NETLIST_RUNS = $(BENCH_2_2_NETLIST_RUNS) $(BENCH_2_3_NEW_RUNS)
BENCH_2_3_SYNTH        = build/diveq_top_2_3/synth/diveq_top.v build/eq_slice_2_2/synth/eq_slice.v
BENCH_2_3_FINAL        = $(SIGNOFF_OUT)/diveq_top_2_3/layout/final.v $(SIGNOFF_OUT)/eq_slice_2_2/layout/final.v

bench-2_3-netlists:
	@mkdir -p $(BENCH_2_3)
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_3_SYNTH) $(BENCH_2_3_FINAL) $(BENCH_2_3_TB) \
	    release_2_3/tb/fifo_check.sv)
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_3_SYNTH) $(BENCH_2_3_TB) release_2_3/tb/fifo_check.sv \
	    > $(BENCH_2_3)/synth.f
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_3_FINAL) $(BENCH_2_3_TB) release_2_3/tb/fifo_check.sv \
	    > $(BENCH_2_3)/final.f
	@passed=0; failed=0; \
	for view in synth final; do \
	    for run in $(BENCH_2_3_NETLIST_RUNS); do \
	        log=$(BENCH_2_3)/$${view}_$$run.log; \
	        $(call check_simulate,$(BENCH_2_3)/$$view.f,diveq_tb) +test=$$run \
	            +cases=$(BENCH_2_3_CASES) +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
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
