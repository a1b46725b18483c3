# ============================================================================
# bench.mk : vector files and bench runs of release 2.0
# ============================================================================

BENCH_2_0       = build/release_2_0/bench
BENCH_2_0_CASES = tests/cases_2_0

# The package comes first, ahead of the modules that import it.
BENCH_2_0_RTL = release_2_0/rtl/diveq_top.sv $(sort $(wildcard release_2_0/rtl/top_*.sv)) \
                release_2_0/rtl/sram_2p_512x32.sv release_2_0/rtl/slice_pkg.sv \
                release_2_0/rtl/eq_slice.sv \
                $(filter-out release_2_0/rtl/slice_pkg.sv,$(sort $(wildcard release_2_0/rtl/slice_*.sv))) \
                release_2_0/rtl/sram_1p_64x64.sv release_2_0/rtl/clock_gate.sv \
                release_2_0/rtl/sync_cell.sv

BENCH_2_0_FIFO   = RM_IHPSG13_2P_512x32_c2_bm_bist
BENCH_2_0_MODELS = $(filter-out %/$(TOP_FIFO).v,$(CHECK_MODELS)) \
                   $(CHECK_KIT)/sg13g2_sram/verilog/$(BENCH_2_0_FIFO).v

BENCH_2_0_TB     = release_2_0/tb/diveq_tb.sv
BENCH_2_0_CHECKS = release_2_0/tb/fifo_check.sv release_2_0/tb/rtl_checks.sv \
                   release_2_0/tb/overrun_check.sv release_2_0/tb/access_check.sv

BENCH_2_0_RUNS = workload core_reset ring_reset snapshots force_reset limits slip deskew_change \
                 switch_counts revert lockout ident qam deskew ring_hold dead_branch deskew_deep \
                 overrun qam_fade mse_restart

# The decision bus padded to the loop limit must give the unpadded outputs.
# The slices take no parameter from the top, so the padded view also builds
# them with the longer loop.
BENCH_2_0_PAD        = 6
BENCH_2_0_PAD_LOOP   = $(shell echo $$((7 + $(BENCH_2_0_PAD))))
BENCH_2_0_PADDED     = workload snapshots
BENCH_2_0_PERIOD     = 6.666
BENCH_2_0_CHECK_KINDS = fifo read_load apply config sign bank overrun access

.PHONY: cases-2_0-check bench-2_0

# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

cases-2_0-check:
	rm -rf $(BENCH_2_0)/cases && mkdir -p $(BENCH_2_0)/cases
	cd release_2_0/model && python3 gen_cases.py --out $(PROJECT_ROOT)/$(BENCH_2_0)/cases \
	    > $(PROJECT_ROOT)/$(BENCH_2_0)/cases.log 2>&1; \
	    status=$$?; tail -1 $(PROJECT_ROOT)/$(BENCH_2_0)/cases.log; test $$status -eq 0
	diff -r -x README.rst $(BENCH_2_0_CASES) $(BENCH_2_0)/cases > $(BENCH_2_0)/cases.diff; \
	    status=$$?; head -20 $(BENCH_2_0)/cases.diff; \
	    if [ $$status -eq 0 ]; then echo "vector files as committed"; \
	    else echo "vector files differ from $(BENCH_2_0_CASES)"; exit 1; fi

# ----------------------------------------------------------------------------
# Bench runs on the RTL
# ----------------------------------------------------------------------------

# $(call bench_2_0_verdict,LOG) passes on the bench's own verdict, no check
# error, and a passing check of every kind.
bench_2_0_verdict = { $(call bench_passed,$(1),BENCH); } > /dev/null && \
                    ! grep -q '^CHECK \(FAIL\|ERROR\)' $(1) && \
                    for kind in $(BENCH_2_0_CHECK_KINDS); do \
                        grep -qx "CHECK PASS $$kind" $(1) || { echo "no $$kind check ran"; exit 1; }; \
                    done

bench-2_0:
	@mkdir -p $(BENCH_2_0)/padded
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_0_RTL) $(BENCH_2_0_TB) $(BENCH_2_0_CHECKS))
	@sed 's/\(parameter int DECISION_PAD *= *\)0\b/\1$(BENCH_2_0_PAD)/' release_2_0/rtl/diveq_top.sv \
	    > $(BENCH_2_0)/padded/diveq_top.sv
	@! cmp -s release_2_0/rtl/diveq_top.sv $(BENCH_2_0)/padded/diveq_top.sv || \
	    { echo "DECISION_PAD could not be set in a copy of diveq_top.sv"; exit 1; }
	@sed 's/\(parameter int LOOP_LATENCY *= *\)7\b/\1$(BENCH_2_0_PAD_LOOP)/' release_2_0/rtl/eq_slice.sv \
	    > $(BENCH_2_0)/padded/eq_slice.sv
	@! cmp -s release_2_0/rtl/eq_slice.sv $(BENCH_2_0)/padded/eq_slice.sv || \
	    { echo "LOOP_LATENCY could not be set in a copy of eq_slice.sv"; exit 1; }
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_0_RTL) $(BENCH_2_0_TB) $(BENCH_2_0_CHECKS) \
	    > $(BENCH_2_0)/rtl.f
	@sed -e 's#^release_2_0/rtl/diveq_top.sv$$#$(BENCH_2_0)/padded/diveq_top.sv#' \
	    -e 's#^release_2_0/rtl/eq_slice.sv$$#$(BENCH_2_0)/padded/eq_slice.sv#' $(BENCH_2_0)/rtl.f \
	    > $(BENCH_2_0)/padded.f
	@passed=0; failed=0; \
	for view in rtl padded; do \
	    runs="$(BENCH_2_0_RUNS)"; \
	    if [ $$view = padded ]; then runs="$(BENCH_2_0_PADDED)"; fi; \
	    for run in $$runs; do \
	        log=$(BENCH_2_0)/$${view}_$$run.log; \
	        $(call check_simulate,$(BENCH_2_0)/$$view.f,diveq_tb) +test=$$run \
	            +cases=$(BENCH_2_0_CASES) +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
	        if ( $(call bench_2_0_verdict,$$log) ); then \
	            passed=$$((passed + 1)); echo "$$run on $$view passed $$(grep -h '^FIGURE kbaud_min' $$log)"; \
	        else \
	            failed=$$((failed + 1)); echo "$$run on $$view FAILED"; \
	            grep -m 3 '^ERROR\|^CHECK ERROR\|^CHECK FAIL' $$log; tail -3 $$log; \
	        fi; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bench runs on the netlists
# ----------------------------------------------------------------------------

# The sign-off runs the twelve runs of its bench on the synthesized and final
# netlists. The extra runs run here on both, with the FIFO check, which is
# bound to the macro's model and so stands in a netlist too. The other
# checks watch RTL signals only.
BENCH_2_0_NETLIST_RUNS  = qam deskew ring_hold dead_branch deskew_deep overrun qam_fade mse_restart
BENCH_2_0_SYNTH         = build/diveq_top_2_0/synth/diveq_top.v build/eq_slice_2_0/synth/eq_slice.v
BENCH_2_0_FINAL         = $(SIGNOFF_OUT)/diveq_top_2_0/layout/final.v $(SIGNOFF_OUT)/eq_slice_2_0/layout/final.v

.PHONY: bench-2_0-netlists

bench-2_0-netlists:
	@mkdir -p $(BENCH_2_0)
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_0_SYNTH) $(BENCH_2_0_FINAL) $(BENCH_2_0_TB) $(BENCH_2_0_CHECKS))
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_0_SYNTH) $(BENCH_2_0_TB) release_2_0/tb/fifo_check.sv > $(BENCH_2_0)/synth.f
	@printf '%s\n' $(BENCH_2_0_MODELS) $(BENCH_2_0_FINAL) $(BENCH_2_0_TB) release_2_0/tb/fifo_check.sv > $(BENCH_2_0)/final.f
	@passed=0; failed=0; \
	for view in synth final; do \
	    for run in $(BENCH_2_0_NETLIST_RUNS); do \
	        log=$(BENCH_2_0)/$${view}_$$run.log; \
	        $(call check_simulate,$(BENCH_2_0)/$$view.f,diveq_tb) +test=$$run \
	            +cases=$(BENCH_2_0_CASES) +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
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
