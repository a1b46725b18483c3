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

# ----------------------------------------------------------------------------
# Requests on one slice
# ----------------------------------------------------------------------------

# Each seed makes random SNAP and TAP_SEL requests, reads and resets on one
# slice, and judges every readback against what the core served. Twelve
# seeds of 5000 operations take about a minute in four lanes.
REQUESTS_2_4       = build/release_2_4/requests
REQUESTS_2_4_TB    = release_2_4/tb/request_check_tb.sv
REQUESTS_2_4_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12
REQUESTS_2_4_OPS   = 5000
REQUESTS_2_4_LANES = 4

# The burst run writes SNAP back to back across 128 copy starts, at every
# frame phase and every even phase of the held word's load, with the core
# at its longest period during ring writes (Specification, section 13.6).
# There a copied request's number reaches the ring latest, about 1.2 us
# after the write that replaced it. It takes a few seconds.
REQUESTS_2_4_BURST = +mode=burst +period_ns=13.3

# The slice's files of a release, from its bench list
requests_2_4_slice = $(filter-out $(1)/diveq_top.sv $(1)/top_%.sv $(1)/sram_2p_512x32.sv,$(2))
REQUESTS_2_4_RTL   = $(call requests_2_4_slice,release_2_4/rtl,$(BENCH_2_4_RTL))
REQUESTS_2_3_RTL   = $(call requests_2_4_slice,release_2_3/rtl,$(BENCH_2_3_RTL))

.PHONY: check-requests-2_4 check-requests-2_4-on-2_3

# Lanes run at once, so each simulation takes one thread.
check-requests-2_4 check-requests-2_4-on-2_3: CHECK_THREADS = 1

# $(call requests_2_4_runs,FILE LIST,NAME) runs every seed, the lanes taking
# the seeds in turn, and closes each log with the simulator's exit status.
requests_2_4_runs = \
	rm -f $(REQUESTS_2_4)/$(2)_*.log; \
	pids=""; \
	for lane in $$(seq 1 $(REQUESTS_2_4_LANES)); do \
	    seeds=$$(printf '%s\n' $(REQUESTS_2_4_SEEDS) | \
	        awk -v lane=$$lane 'NR % $(REQUESTS_2_4_LANES) == lane % $(REQUESTS_2_4_LANES)'); \
	    for seed in $$seeds; do \
	        $(call check_simulate,$(1),request_check_tb) +seed=$$seed +ops=$(REQUESTS_2_4_OPS) \
	            > $(REQUESTS_2_4)/$(2)_$$seed.log 2>&1; \
	        echo "exit status $$?" >> $(REQUESTS_2_4)/$(2)_$$seed.log; \
	    done & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done

# $(call requests_2_4_burst,FILE LIST,LOG) runs the burst and closes its log
# with the simulator's exit status.
requests_2_4_burst = \
	$(call check_simulate,$(1),request_check_tb) $(REQUESTS_2_4_BURST) > $(2) 2>&1; \
	echo "exit status $$?" >> $(2)

# $(call requests_2_4_figures,NAME) adds up the figures of every seed.
requests_2_4_figures = \
	cat $(REQUESTS_2_4)/$(1)_*.log | awk '/^FIGURE requests seed/ { \
	    seeds++; operations += $$5; checks += $$7; snap += $$10; snap_served += $$12; snap_skips += $$14; \
	    tap += $$17; tap_served += $$19; tap_skips += $$21; ring += $$23; core += $$26 } \
	    END { printf "%d seeds, %d operations, %d checks, SNAP %d requests %d served %d skips, TAP %d requests %d served %d skips, %d ring resets, %d core resets\n", \
	          seeds, operations, checks, snap, snap_served, snap_skips, tap, tap_served, tap_skips, ring, core }'

# Only the 2.4 ring node holds the reported numbers. A one-line source file
# ahead of the slice defines REPORTED_NUMBERS for the 2.4 runs, whose logs
# must then carry the COVER line.
check-requests-2_4:
	@mkdir -p $(REQUESTS_2_4)
	@$(call require,$(BENCH_2_0_MODELS) $(REQUESTS_2_4_RTL) $(REQUESTS_2_4_TB))
	@printf '%s\n' '`define REPORTED_NUMBERS' > $(REQUESTS_2_4)/reported.sv
	@printf '%s\n' $(BENCH_2_0_MODELS) $(REQUESTS_2_4)/reported.sv $(REQUESTS_2_4_RTL) $(REQUESTS_2_4_TB) \
	    > $(REQUESTS_2_4)/rtl_2_4.f
	@start=$$(date +%s); \
	$(call requests_2_4_runs,$(REQUESTS_2_4)/rtl_2_4.f,rtl_2_4); \
	passed=0; failed=0; \
	for seed in $(REQUESTS_2_4_SEEDS); do \
	    log=$(REQUESTS_2_4)/rtl_2_4_$$seed.log; \
	    if grep -qx 'CHECK PASS requests' $$log && ! grep -q '^CHECK \(FAIL\|ERROR\)' $$log && \
	        grep -qx 'exit status 0' $$log && grep -q '^COVER requests:' $$log; then \
	        passed=$$((passed + 1)); \
	        echo "seed $$seed passed: $$(sed -n 's/^FIGURE requests seed [0-9]*: //p' $$log)"; \
	        sed -n 's/^COVER requests: /    /p' $$log; \
	    else \
	        failed=$$((failed + 1)); echo "seed $$seed FAILED"; \
	        grep -q '^COVER requests:' $$log || echo "no COVER line, so REPORTED_NUMBERS was not defined"; \
	        grep -m 2 '^CHECK ERROR' $$log | cut -c 1-150; grep '^CHECK FAIL' $$log || tail -3 $$log; \
	    fi; \
	done; \
	$(call requests_2_4_figures,rtl_2_4); \
	log=$(REQUESTS_2_4)/burst_rtl_2_4.log; \
	$(call requests_2_4_burst,$(REQUESTS_2_4)/rtl_2_4.f,$$log); \
	if grep -qx 'CHECK PASS requests' $$log && ! grep -q '^CHECK \(FAIL\|ERROR\)' $$log && \
	    grep -qx 'exit status 0' $$log; then \
	    passed=$$((passed + 1)); echo "burst passed:"; \
	    sed -n 's/^FIGURE requests burst: /    /p' $$log; \
	else \
	    failed=$$((failed + 1)); echo "burst FAILED"; \
	    grep -m 2 '^CHECK ERROR' $$log | cut -c 1-150; grep '^CHECK FAIL' $$log || tail -3 $$log; \
	fi; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# On the 2.3 RTL every seed must finish and fail, with a SNAP that reads done
# or a TAP_STATUS that reads ready before the core served the request. A run
# that ends early, or fails only for a stuck readback or an empty run, is a
# fault of the target. The burst run must fail there as well, since the
# fifteenth write after a copy takes the number that the copy reported.
check-requests-2_4-on-2_3:
	@mkdir -p $(REQUESTS_2_4)
	@$(call require,$(BENCH_2_0_MODELS) $(REQUESTS_2_3_RTL) $(REQUESTS_2_4_TB))
	@printf '%s\n' $(BENCH_2_0_MODELS) $(REQUESTS_2_3_RTL) $(REQUESTS_2_4_TB) > $(REQUESTS_2_4)/rtl_2_3.f
	@start=$$(date +%s); \
	$(call requests_2_4_runs,$(REQUESTS_2_4)/rtl_2_3.f,on_2_3); \
	passed=0; failed=0; \
	for seed in $(REQUESTS_2_4_SEEDS); do \
	    log=$(REQUESTS_2_4)/on_2_3_$$seed.log; \
	    set -- $$(sed -n 's/^RESULT requests: false_done \([0-9]*\) false_ready \([0-9]*\) .*/\1 \2/p' $$log); \
	    done_count=$${1:-0}; ready_count=$${2:-0}; \
	    if grep -qx 'CHECK PASS requests' $$log; then \
	        failed=$$((failed + 1)); echo "seed $$seed passed on the 2.3 RTL and so does not see the change"; \
	    elif grep -q '^CHECK FAIL requests: false_done' $$log && ! grep -qx 'exit status 0' $$log && \
	        [ $$((done_count + ready_count)) -gt 0 ]; then \
	        passed=$$((passed + 1)); \
	        echo "seed $$seed fails on the 2.3 RTL as it must: false_done $$done_count, false_ready $$ready_count"; \
	    else \
	        failed=$$((failed + 1)); echo "seed $$seed did not run to a false readback on the 2.3 RTL"; \
	        grep -m 2 '^CHECK ERROR' $$log | cut -c 1-150; grep '^CHECK FAIL' $$log || tail -3 $$log; \
	    fi; \
	done; \
	$(call requests_2_4_figures,on_2_3); \
	log=$(REQUESTS_2_4)/burst_on_2_3.log; \
	$(call requests_2_4_burst,$(REQUESTS_2_4)/rtl_2_3.f,$$log); \
	set -- $$(sed -n 's/^RESULT requests: false_done \([0-9]*\) .*/\1/p' $$log); done_count=$${1:-0}; \
	if grep -qx 'CHECK PASS requests' $$log; then \
	    failed=$$((failed + 1)); echo "burst passed on the 2.3 RTL and so does not see the change"; \
	elif grep -q '^CHECK FAIL requests: false_done' $$log && ! grep -qx 'exit status 0' $$log && \
	    [ $$done_count -gt 0 ]; then \
	    passed=$$((passed + 1)); echo "burst fails on the 2.3 RTL as it must: false_done $$done_count"; \
	else \
	    failed=$$((failed + 1)); echo "burst did not run to a false SNAP readback on the 2.3 RTL"; \
	    grep -m 2 '^CHECK ERROR' $$log | cut -c 1-150; grep '^CHECK FAIL' $$log || tail -3 $$log; \
	fi; \
	echo "$$passed of $(words $(REQUESTS_2_4_SEEDS) burst) runs fail on the 2.3 RTL as they must, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
