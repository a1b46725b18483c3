# ============================================================================
# bench.mk : vector files and bench runs of release 2.4
# ============================================================================

BENCH_2_4       = build/release_2_4/bench
BENCH_2_4_CASES = tests/cases_2_4
BENCH_2_4_MODEL = release_2_4/model

# The package comes first, ahead of the modules that import it.
BENCH_2_4_RTL = release_2_4/rtl/diveq_top.sv $(sort $(wildcard release_2_4/rtl/top_*.sv)) \
                release_2_4/rtl/sram_2p_512x32.sv release_2_4/rtl/slice_pkg.sv \
                release_2_4/rtl/eq_slice.sv \
                $(filter-out release_2_4/rtl/slice_pkg.sv,$(sort $(wildcard release_2_4/rtl/slice_*.sv))) \
                release_2_4/rtl/sram_1p_64x64.sv release_2_4/rtl/clock_gate.sv \
                release_2_4/rtl/sync_cell.sv

BENCH_2_4_TB     = release_2_4/tb/diveq_tb.sv
BENCH_2_4_CHECKS = release_2_4/tb/fifo_check.sv release_2_4/tb/rtl_checks.sv \
                   release_2_4/tb/overrun_check.sv release_2_4/tb/access_check.sv \
                   release_2_4/tb/copy_timing_check.sv release_2_4/tb/hold_check.sv \
                   release_2_4/tb/restart_check.sv

# Every run of release 2.3 and the new runs, all from one folder, with the
# check kinds of release 2.3.
BENCH_2_4_NEW_RUNS    = snap_unreported tap_unreported
BENCH_2_4_RUNS        = $(BENCH_2_3_RUNS) $(BENCH_2_4_NEW_RUNS)
BENCH_2_4_CHECK_KINDS = $(BENCH_2_3_CHECK_KINDS)

# The new runs also go through the padded view, whose slices take longer to
# close the loop while the ring nodes are unchanged.
BENCH_2_4_PADDED = $(BENCH_2_0_PADDED) $(BENCH_2_4_NEW_RUNS)

# The model writes the runs in four processes, which take the runs in turn.
BENCH_2_4_GROUPS = 4

.PHONY: cases-2_4-check bench-2_4 bench-2_4-on-2_3 bench-2_4-netlists

# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

# The 2.4 model writes every run again, and each must equal its folder in
# tests/cases_2_4, which must hold no other run.
cases-2_4-check:
	rm -rf $(BENCH_2_4)/cases && mkdir -p $(BENCH_2_4)/cases
	@cd $(BENCH_2_4_MODEL) && pids=""; \
	    for group in $$(seq 1 $(BENCH_2_4_GROUPS)); do \
	        runs=$$(printf '%s\n' $(BENCH_2_4_RUNS) | awk -v group=$$group 'NR % $(BENCH_2_4_GROUPS) == group % $(BENCH_2_4_GROUPS)'); \
	        python3 gen_cases.py --out $(PROJECT_ROOT)/$(BENCH_2_4)/cases $$runs \
	            > $(PROJECT_ROOT)/$(BENCH_2_4)/cases_$$group.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	    tail -q -n 1 $(PROJECT_ROOT)/$(BENCH_2_4)/cases_*.log; \
	    test $$failed -eq 0
	@diff -r -x README.rst $(BENCH_2_4_CASES) $(BENCH_2_4)/cases > $(BENCH_2_4)/cases.diff; \
	    status=$$?; head -20 $(BENCH_2_4)/cases.diff; \
	    if [ $$status -eq 0 ]; then echo "$(words $(BENCH_2_4_RUNS)) runs as in $(BENCH_2_4_CASES)"; \
	    else echo "vector files differ from $(BENCH_2_4_CASES)"; exit 1; fi

# ----------------------------------------------------------------------------
# Bench runs on the RTL
# ----------------------------------------------------------------------------

# $(call bench_2_4_runs,FILE LIST,VIEW,RUNS) runs the bench and counts the
# runs that pass on the verdict of every check kind.
bench_2_4_runs = \
	for run in $(3); do \
	    log=$(BENCH_2_4)/$(2)_$$run.log; \
	    start=$$(date +%s); \
	    $(call check_simulate,$(1),diveq_tb) +test=$$run +cases=$(BENCH_2_4_CASES) \
	        +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if ( $(call bench_2_4_verdict,$$log) ); then \
	        passed=$$((passed + 1)); \
	        echo "$$run on $(2) passed in $$seconds s $$(grep -h '^FIGURE \(kbaud_min\|switch_cycles_max\|latency_max\)' $$log | tr '\n' ' ')"; \
	    else \
	        failed=$$((failed + 1)); echo "$$run on $(2) FAILED"; \
	        grep -m 3 '^ERROR\|^CHECK ERROR\|^CHECK FAIL' $$log; tail -3 $$log; \
	    fi; \
	done

bench_2_4_verdict = { $(call bench_passed,$(1),BENCH); } > /dev/null && \
                    ! grep -q '^CHECK \(FAIL\|ERROR\)' $(1) && \
                    for kind in $(BENCH_2_4_CHECK_KINDS); do \
                        grep -qx "CHECK PASS $$kind" $(1) || { echo "no $$kind check ran"; exit 1; }; \
                    done

bench-2_4:
	@mkdir -p $(BENCH_2_4)/padded
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_4_RTL) $(BENCH_2_4_TB) $(BENCH_2_4_CHECKS) \
	    $(BENCH_2_4_CASES)/README.rst)
	@sed 's/\(parameter int DECISION_PAD *= *\)0\b/\1$(BENCH_2_0_PAD)/' release_2_4/rtl/diveq_top.sv \
	    > $(BENCH_2_4)/padded/diveq_top.sv
	@! cmp -s release_2_4/rtl/diveq_top.sv $(BENCH_2_4)/padded/diveq_top.sv || \
	    { echo "DECISION_PAD could not be set in a copy of diveq_top.sv"; exit 1; }
	@sed 's/\(parameter int LOOP_LATENCY *= *\)7\b/\1$(BENCH_2_0_PAD_LOOP)/' release_2_4/rtl/eq_slice.sv \
	    > $(BENCH_2_4)/padded/eq_slice.sv
	@! cmp -s release_2_4/rtl/eq_slice.sv $(BENCH_2_4)/padded/eq_slice.sv || \
	    { echo "LOOP_LATENCY could not be set in a copy of eq_slice.sv"; exit 1; }
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_4_RTL) $(BENCH_2_4_TB) $(BENCH_2_4_CHECKS) > $(BENCH_2_4)/rtl.f
	@sed -e 's#^release_2_4/rtl/diveq_top.sv$$#$(BENCH_2_4)/padded/diveq_top.sv#' \
	    -e 's#^release_2_4/rtl/eq_slice.sv$$#$(BENCH_2_4)/padded/eq_slice.sv#' $(BENCH_2_4)/rtl.f \
	    > $(BENCH_2_4)/padded.f
	@passed=0; failed=0; total=$$(date +%s); \
	$(call bench_2_4_runs,$(BENCH_2_4)/rtl.f,rtl,$(BENCH_2_4_RUNS)); \
	$(call bench_2_4_runs,$(BENCH_2_4)/padded.f,padded,$(BENCH_2_4_PADDED)); \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - total )) s"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# New runs on the RTL of release 2.3
# ----------------------------------------------------------------------------

# The 2.4 bench on the 2.3 RTL must fail ident, on the top's ID, ring_reset,
# on the ID of slice 3, and the new runs, in which the fifteenth request
# reads done at once. A run that stops before its vectors are read counts as
# a fault of the target, not as a failure. Runs whose vectors release 2.4
# leaves as they were must pass there with every check.
BENCH_2_4_ON_2_3_RUNS = ident ring_reset $(BENCH_2_4_NEW_RUNS)
BENCH_2_4_ON_2_3_SAME = qam snapshots tap_ring_reset snap_wrap

bench-2_4-on-2_3:
	@mkdir -p $(BENCH_2_4)
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_3_RTL) $(BENCH_2_4_TB) $(BENCH_2_4_CHECKS))
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_3_RTL) $(BENCH_2_4_TB) $(BENCH_2_4_CHECKS) \
	    > $(BENCH_2_4)/on_2_3.f
	@passed=0; failed=0; \
	for run in $(BENCH_2_4_ON_2_3_RUNS) $(BENCH_2_4_ON_2_3_SAME); do \
	    log=$(BENCH_2_4)/on_2_3_$$run.log; \
	    start=$$(date +%s); \
	    $(call check_simulate,$(BENCH_2_4)/on_2_3.f,diveq_tb) +test=$$run \
	        +cases=$(BENCH_2_4_CASES) +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
	    seconds=$$(( $$(date +%s) - start )); \
	    case " $(BENCH_2_4_ON_2_3_SAME) " in *" $$run "*) same=1;; *) same=0;; esac; \
	    if ( $(call bench_2_4_verdict,$$log) ); then \
	        if [ $$same -eq 1 ]; then \
	            passed=$$((passed + 1)); echo "$$run passes on the 2.3 RTL as it must ($$seconds s)"; \
	        else \
	            failed=$$((failed + 1)); echo "$$run passed on the 2.3 RTL and so does not see the change"; \
	        fi; \
	    elif [ $$same -eq 1 ]; then \
	        failed=$$((failed + 1)); echo "$$run FAILED on the 2.3 RTL, which acts alike there"; \
	        grep -m 3 '^ERROR\|^CHECK ERROR\|^CHECK FAIL' $$log; tail -3 $$log; \
	    elif grep -q "^run $$run:" $$log && grep -q '^BENCH FAIL\|^CHECK \(FAIL\|ERROR\)' $$log; then \
	        passed=$$((passed + 1)); echo "$$run fails on the 2.3 RTL as it must ($$seconds s)"; \
	        { grep -m 1 '^ERROR' $$log; grep -m 2 '^CHECK ERROR' $$log; } | cut -c 1-150; \
	    else \
	        failed=$$((failed + 1)); echo "$$run did not run on the 2.3 RTL"; tail -3 $$log; \
	    fi; \
	done; \
	echo "$$passed of $(words $(BENCH_2_4_ON_2_3_RUNS) $(BENCH_2_4_ON_2_3_SAME)) runs end on the 2.3 RTL as they must"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bench runs on the netlists
# ----------------------------------------------------------------------------

# The netlist runs of release 2.3 and the new runs on the synthesized and
# final netlists of both levels of release 2.4. Only the FIFO check stands
# in a netlist.
BENCH_2_4_NETLIST_RUNS = $(BENCH_2_3_NETLIST_RUNS) $(BENCH_2_4_NEW_RUNS)
BENCH_2_4_SYNTH        = build/diveq_top_2_4/synth/diveq_top.v build/eq_slice_2_4/synth/eq_slice.v
BENCH_2_4_FINAL        = $(SIGNOFF_OUT)/diveq_top_2_4/layout/final.v $(SIGNOFF_OUT)/eq_slice_2_4/layout/final.v

bench-2_4-netlists:
	@mkdir -p $(BENCH_2_4)
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_4_SYNTH) $(BENCH_2_4_FINAL) $(BENCH_2_4_TB) \
	    release_2_4/tb/fifo_check.sv)
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_4_SYNTH) $(BENCH_2_4_TB) release_2_4/tb/fifo_check.sv \
	    > $(BENCH_2_4)/synth.f
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_4_FINAL) $(BENCH_2_4_TB) release_2_4/tb/fifo_check.sv \
	    > $(BENCH_2_4)/final.f
	@passed=0; failed=0; \
	for view in synth final; do \
	    for run in $(BENCH_2_4_NETLIST_RUNS); do \
	        log=$(BENCH_2_4)/$${view}_$$run.log; \
	        $(call check_simulate,$(BENCH_2_4)/$$view.f,diveq_tb) +test=$$run \
	            +cases=$(BENCH_2_4_CASES) +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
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
