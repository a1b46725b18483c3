# ============================================================================
# lockstep_2_1.mk : release 2.1 RTL in lockstep with release 2.0
# ============================================================================

LOCKSTEP_2_1_BUILD  = build/lockstep_2_1
LOCKSTEP_2_1_PREFIX = r20_
LOCKSTEP_2_1_CASES  = $(LOCKSTEP_2_1_BUILD)/cases

# Patched RTL under test. A mutant copy takes its place in
# check-lockstep-2_1-mutant.
LOCKSTEP_2_1_NEW_RTL = $(RELEASE_2_1_RTL)

# Runs of the 2.0 bench, all of BENCH_2_0_RUNS when empty
LOCKSTEP_2_1_RUNS ?=

# The top's ID, read at address 0x00 of ring node 0. Release 2.0 is
# simulated with the ID of release 2.1, and the bench's reads of it expect
# that value, so that only the ID's own difference is set aside. Leaving out
# the words of the top's ID reads would not do, because the top's node keeps
# the ID's low byte in read_low after every frame at address 0x00, a slice's
# as well, until the next frame.
LOCKSTEP_2_1_ID_NODE    = 0
LOCKSTEP_2_1_ID_ADDRESS = 00
LOCKSTEP_2_1_ID_2_0     = d200
LOCKSTEP_2_1_ID_2_1     = d201
LOCKSTEP_2_1_ID_FILE    = top_ring_node.sv

# Clock gates are compared by their latched enables. Only the copy's gate
# may open more often in release 2.1, and only with the synchronized busy
# flag low.
LOCKSTEP_2_1_GATE_CELL    = sg13g2_slgcp_1
LOCKSTEP_2_1_GATE_PINS    = GATE SCE
LOCKSTEP_2_1_REFRESH_GATE = u_core_bridge.u_config_gate.u_cell
LOCKSTEP_2_1_REFRESH_FLAG = u_core_bridge.u_config_busy_sync.stage2

# Liberty of the cells and macros, which the reference keeps as boxes
LOCKSTEP_2_1_LIBS = $(SLICE_LIBS) $(SRAM_VIEWS)/lib/$(BENCH_2_0_FIFO)_slow_1p08V_125C.lib

.PHONY: check-lockstep-2_1 check-lockstep-2_1-mutant

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

# lockstep_2_0_edit comes from lockstep_2_0.mk.

# $(call lockstep_2_1_reference,FOLDER,NAME,FILES) writes the word-level
# reference of the top from FILES to FOLDER/reference/NAME.v.
lockstep_2_1_reference = $(call reference,diveq_top,$(3),$(1)/reference/$(2).v,$(LOCKSTEP_2_1_LIBS),) \
    > $(1)/reference/$(2).log 2>&1 || { tail -20 $(1)/reference/$(2).log; exit 1; }

# The 2.0 vectors with the reads of the top's ID expecting release 2.1's
define lockstep_2_1_cases
	@$(call require,checks/lockstep_2_1.py $(BENCH_2_0_CASES)/README.rst)
	@python3 checks/lockstep_2_1.py cases --source $(BENCH_2_0_CASES) --out $(LOCKSTEP_2_1_CASES) \
	    --node $(LOCKSTEP_2_1_ID_NODE) --address $(LOCKSTEP_2_1_ID_ADDRESS) \
	    --old-id $(LOCKSTEP_2_1_ID_2_0) --new-id $(LOCKSTEP_2_1_ID_2_1)
endef

# $(call lockstep_2_1_sources,FOLDER,RTL FOLDER) writes the renamed copy of
# release 2.0, the lists of compared signals and the file list of a bench
# simulation of the RTL in RTL FOLDER with that copy bound beside it. The
# lists hold every output, every register of the top and of its slices and
# every clock gate, read from word-level references of both releases, which
# must hold the same ones. The bench's own checks stay out, since the FIFO
# check binds to the macro, which both designs share.
define lockstep_2_1_sources
	@rm -rf $(1)/r20 $(1)/reference && mkdir -p $(1)/reference
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_0_RTL) $(BENCH_2_0_TB) $(LOCKSTEP_2_1_LIBS) \
	    checks/lockstep_2_1.sv checks/lockstep_2_1.py checks/prefix_modules.py)
	@ls $(RELEASE_2_0_RTL) > $(1)/files_2_0.txt && ls $(2) > $(1)/files_2_1.txt
	@cmp -s $(1)/files_2_0.txt $(1)/files_2_1.txt || \
	    { echo "$(2) and $(RELEASE_2_0_RTL) hold different files"; diff $(1)/files_2_0.txt $(1)/files_2_1.txt; exit 1; }
	@printf '%s\n' $(patsubst $(RELEASE_2_0_RTL)/%,$(2)/%,$(BENCH_2_0_RTL)) > $(1)/new_design.f
	@$(call require,$$(cat $(1)/new_design.f))
	@python3 checks/prefix_modules.py --prefix $(LOCKSTEP_2_1_PREFIX) --out $(1)/r20 --list $(1)/r20.f \
	    $(BENCH_2_0_RTL)
	@$(call lockstep_2_0_edit,$(1)/r20/$(LOCKSTEP_2_1_ID_FILE),DESIGN_ID = 16'h$(LOCKSTEP_2_1_ID_2_0);,DESIGN_ID = 16'h$(LOCKSTEP_2_1_ID_2_1);)
	@grep -q "DESIGN_ID = 16'h$(LOCKSTEP_2_1_ID_2_1);" $(2)/$(LOCKSTEP_2_1_ID_FILE) || \
	    { echo "$(2)/$(LOCKSTEP_2_1_ID_FILE) does not hold the ID $(LOCKSTEP_2_1_ID_2_1)"; exit 1; }
	@$(call lockstep_2_1_reference,$(1),release_2_0,$(BENCH_2_0_RTL))
	@$(call lockstep_2_1_reference,$(1),release_2_1,$$(cat $(1)/new_design.f))
	@python3 checks/lockstep_2_1.py lists --old $(1)/reference/release_2_0.v --new $(1)/reference/release_2_1.v \
	    --top diveq_top \
	    --gate-cell $(LOCKSTEP_2_1_GATE_CELL) --gate-pins $(LOCKSTEP_2_1_GATE_PINS) \
	    --refresh-gate $(LOCKSTEP_2_1_REFRESH_GATE) --refresh-flag $(LOCKSTEP_2_1_REFRESH_FLAG) \
	    --out $(1)/lockstep_2_1_lists.svh
	@{ printf '%s\n' $(BENCH_2_0_MODELS); cat $(1)/new_design.f $(1)/r20.f; \
	    printf '%s\n' $(BENCH_2_0_TB) +incdir+$(1) checks/lockstep_2_1.sv; } > $(1)/lockstep.f
	@printf '%s\n' $(or $(LOCKSTEP_2_1_RUNS),$(BENCH_2_0_RUNS)) > $(1)/runs.txt
endef

# $(call lockstep_2_1_runs,FOLDER) runs each run of FOLDER/runs.txt, which
# passes only on the bench's closing PASS line, LOCKSTEP PASS and compared
# edges at both clocks.
lockstep_2_1_runs = passed=0; failed=0; core_edges=0; ring_edges=0; \
    for run in $$(cat $(1)/runs.txt); do \
        log=$(1)/$$run.log; \
        start=$$(date +%s); \
        $(call check_simulate,$(1)/lockstep.f,diveq_tb) +test=$$run +cases=$(LOCKSTEP_2_1_CASES) \
            +period_ns=$(BENCH_2_0_PERIOD) > $$log 2>&1; \
        seconds=$$(( $$(date +%s) - start )); \
        core=$$(sed -n 's/^LOCKSTEP core_clk: \([0-9]*\) edges compared.*/\1/p' $$log); \
        ring=$$(sed -n 's/^LOCKSTEP ring_clk: \([0-9]*\) edges compared.*/\1/p' $$log); \
        if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && \
           grep -qx 'LOCKSTEP PASS' $$log && ! grep -q 'LOCKSTEP FAIL' $$log && \
           [ $${core:-0} -gt 0 ] && [ $${ring:-0} -gt 0 ]; then \
            passed=$$((passed + 1)); \
            core_edges=$$((core_edges + core)); ring_edges=$$((ring_edges + ring)); \
            echo "$$run passed in $$seconds s: $$(grep -m1 '^FIGURE cycles' $$log)"; \
            grep -E '^LOCKSTEP (.* edges compared|refresh)' $$log | sed 's/^/    /'; \
        else \
            failed=$$((failed + 1)); \
            echo "$$run FAILED in $$seconds s"; \
            grep -E '^(LOCKSTEP|BENCH|ERROR)' $$log | head -40 | sed 's/^/    /'; \
            grep -iE 'error|fatal' $$log | grep -vE '^(LOCKSTEP|ERROR at cycle)' | head -10 | sed 's/^/    /'; \
            grep -qE '^LOCKSTEP (PASS|FAIL)$$' $$log || tail -5 $$log | sed 's/^/    /'; \
        fi; \
    done; \
    echo "$$core_edges core_clk and $$ring_edges ring_clk edges compared in the passing runs"; \
    echo "$$passed passed, $$failed failed"; \
    test $$failed -eq 0 -a $$passed -gt 0

# ----------------------------------------------------------------------------
# Every 2.0 run on the patched RTL
# ----------------------------------------------------------------------------

check-lockstep-2_1: source-2_1
	$(call lockstep_2_1_cases)
	$(call lockstep_2_1_sources,$(LOCKSTEP_2_1_BUILD),$(LOCKSTEP_2_1_NEW_RTL))
	@$(call lockstep_2_1_runs,$(LOCKSTEP_2_1_BUILD))

# ----------------------------------------------------------------------------
# Broken copies of the patched RTL must fail
# ----------------------------------------------------------------------------

# The first two mutants drop the busy flag from one refresh term each, so
# that the copy's gate also opens at phase 24 or at an arriving toggle while
# the ring writes. The copy keeps its value while the flag is high, so the
# outputs and registers stay equal and only the gate comparison sees them.
# The third loads the ring node's read_low only for frames of the top, which
# changes that register in frames of the slices while the ring output, which
# takes it only in the top's own reads, stays equal.
LOCKSTEP_2_1_MUTANT      = $(LOCKSTEP_2_1_BUILD)/mutant
LOCKSTEP_2_1_MUTANT_RUNS = workload

LOCKSTEP_2_1_REFRESH_FILE = top_core_bridge.sv
LOCKSTEP_2_1_REFRESH_TERM = assign config_refresh = !config_busy_sync && ((phase == SNAPSHOT) || (toggle_sync != toggle_late));

LOCKSTEP_2_1_MUTANT_PHASE_TO  = assign config_refresh = (phase == SNAPSHOT) || (!config_busy_sync && (toggle_sync != toggle_late));
LOCKSTEP_2_1_MUTANT_TOGGLE_TO = assign config_refresh = (!config_busy_sync && (phase == SNAPSHOT)) || (toggle_sync != toggle_late);

LOCKSTEP_2_1_MUTANT_READ_FILE = top_ring_node.sv
LOCKSTEP_2_1_MUTANT_READ_FROM = read_low  <= read_value[7:0];
LOCKSTEP_2_1_MUTANT_READ_TO   = read_low  <= mine ? read_value[7:0] : read_low;

# $(call lockstep_2_1_mutant,NAME,FILE,OLD,NEW,KIND) runs the check on a copy
# of the patched RTL with one edit, and passes only if it fails with a
# mismatch of KIND (output, register or gate). A register mutant must also
# pass the bench and leave every output equal.
define lockstep_2_1_mutant
	@rm -rf $(LOCKSTEP_2_1_MUTANT)/$(1) && mkdir -p $(LOCKSTEP_2_1_MUTANT)/$(1) && \
	    cp -r $(LOCKSTEP_2_1_NEW_RTL) $(LOCKSTEP_2_1_MUTANT)/$(1)/rtl
	@$(call lockstep_2_0_edit,$(LOCKSTEP_2_1_MUTANT)/$(1)/rtl/$(2),$(3),$(4))
	@diff $(LOCKSTEP_2_1_NEW_RTL)/$(2) $(LOCKSTEP_2_1_MUTANT)/$(1)/rtl/$(2) || true
	$(call lockstep_2_1_sources,$(LOCKSTEP_2_1_MUTANT)/$(1),$(LOCKSTEP_2_1_MUTANT)/$(1)/rtl)
	@printf '%s\n' $(LOCKSTEP_2_1_MUTANT_RUNS) > $(LOCKSTEP_2_1_MUTANT)/$(1)/runs.txt
	@if ( $(call lockstep_2_1_runs,$(LOCKSTEP_2_1_MUTANT)/$(1)) ); then \
	    echo "the $(1) mutant passed the lockstep check"; false; \
	else \
	    logs="$(foreach run,$(LOCKSTEP_2_1_MUTANT_RUNS),$(LOCKSTEP_2_1_MUTANT)/$(1)/$(run).log)"; \
	    grep -qx 'LOCKSTEP FAIL' $$logs && grep -q '^LOCKSTEP MISMATCH .* edge: $(5) ' $$logs \
	        || { echo "the $(1) mutant failed without a $(5) mismatch"; exit 1; }; \
	    if [ $(5) = register ]; then \
	        grep -qx 'BENCH PASS' $$logs && ! grep -q 'BENCH FAIL' $$logs && \
	            grep -qx 'LOCKSTEP output mismatches: 0' $$logs \
	            || { echo "the $(1) mutant is not seen by the register comparison alone"; exit 1; }; \
	    fi; \
	    echo "the $(1) mutant was caught by the $(5) comparison"; \
	fi
endef

check-lockstep-2_1-mutant: source-2_1
	$(call lockstep_2_1_cases)
	$(call lockstep_2_1_mutant,phase,$(LOCKSTEP_2_1_REFRESH_FILE),$(LOCKSTEP_2_1_REFRESH_TERM),$(LOCKSTEP_2_1_MUTANT_PHASE_TO),gate)
	$(call lockstep_2_1_mutant,toggle,$(LOCKSTEP_2_1_REFRESH_FILE),$(LOCKSTEP_2_1_REFRESH_TERM),$(LOCKSTEP_2_1_MUTANT_TOGGLE_TO),gate)
	$(call lockstep_2_1_mutant,read,$(LOCKSTEP_2_1_MUTANT_READ_FILE),$(LOCKSTEP_2_1_MUTANT_READ_FROM),$(LOCKSTEP_2_1_MUTANT_READ_TO),register)
