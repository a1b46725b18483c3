# ============================================================================
# lockstep_2_0.mk : release 2.0 top in lockstep with its frozen RTL
# ============================================================================

LOCKSTEP_2_0_BUILD  = build/lockstep_2_0
LOCKSTEP_2_0_PREFIX = r20_

# Commit of the RTL freeze of release 2.0, read with git, and the folder of
# the RTL in the repository
LOCKSTEP_2_0_FREEZE = 2c76893
LOCKSTEP_2_0_RTL    = release_2_0/rtl

# Runs of the bench, all of BENCH_2_0_RUNS when empty. The scan runs repeat
# runs with scan_en pulses, which the bench never drives.
LOCKSTEP_2_0_RUNS      ?=
LOCKSTEP_2_0_SCAN_RUNS ?= workload snapshots core_reset ring_reset

# A scan run holds scan_en high for 1 to 8 cycles after gaps of 1 to 200
# cycles, drawn from the simulator's fixed seed. The pulses start after
# LOCKSTEP_2_0_SCAN_START core cycles and go on for LOCKSTEP_2_0_SCAN_LENGTH,
# so a scan run must be longer than both together.
LOCKSTEP_2_0_SCAN_START  = 5000
LOCKSTEP_2_0_SCAN_LENGTH = 12000

.PHONY: check-lockstep-2_0 check-lockstep-2_0-mutant

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

# lockstep_quote comes from checks.mk.

# $(call lockstep_2_0_edit,FILE,OLD,NEW) replaces the text OLD, which must
# appear exactly once, in FILE.
lockstep_2_0_edit = python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
    assert text.count(old) == 1, f"{path}: the edit must match exactly once"; \
    open(path, "w").write(text.replace(old, new))' $(1) $(call lockstep_quote,$(2)) $(call lockstep_quote,$(3))

# $(call lockstep_2_0_frozen,FOLDER) writes the RTL of the freeze into
# FOLDER, and stops if git or the commit is missing.
lockstep_2_0_frozen = command -v git > /dev/null || { echo "git is needed to read the frozen RTL"; exit 1; }; \
    git rev-parse --verify --quiet '$(LOCKSTEP_2_0_FREEZE)^{commit}' > /dev/null \
        || { echo "commit $(LOCKSTEP_2_0_FREEZE) of the RTL freeze is not in this repository"; exit 1; }; \
    rm -rf $(1) && mkdir -p $(1); \
    files=$$(git ls-tree --name-only $(LOCKSTEP_2_0_FREEZE) $(LOCKSTEP_2_0_RTL)/); \
    test -n "$$files" || { echo "no RTL under $(LOCKSTEP_2_0_RTL) at $(LOCKSTEP_2_0_FREEZE)"; exit 1; }; \
    for file in $$files; do \
        git show $(LOCKSTEP_2_0_FREEZE):$$file > $(1)/$$(basename $$file) || exit 1; \
    done

# $(call lockstep_2_0_order,FOLDER) lists the RTL files of FOLDER in the
# order of BENCH_2_0_RTL, the package ahead of the modules that import it.
lockstep_2_0_order = names=$$(cd $(1) && ls diveq_top.sv top_*.sv sram_2p_512x32.sv slice_pkg.sv eq_slice.sv \
    $$(ls slice_*.sv | grep -vx slice_pkg.sv) sram_1p_64x64.sv clock_gate.sv sync_cell.sv) \
    || { echo "the frozen RTL lacks a file of the bench's list"; exit 1; }; \
    printf '$(1)/%s\n' $$names

# $(call lockstep_2_0_retarget,FILE) turns a copy of lockstep.sv into a
# comparison of the top alone with the frozen RTL at every edge. The slices
# are unchanged since the freeze, so their checkers are left out, and edges
# in scan or test mode are compared and counted.
lockstep_2_0_retarget = python3 -c 'import functools, sys; path = sys.argv[1]; text = open(path).read(); \
    banner = "// " + "=" * 76 + "\n// Slice\n"; \
    assert text.count(banner) == 1 and text.count("`undef LOCKSTEP_PORT\n") == 1, f"{path}: no slice section"; \
    text = text[:text.index(banner)] + "`undef LOCKSTEP_PORT\n\nbind diveq_top lockstep_top u_lockstep (.*);\n"; \
    edits = (("release 1.2 outputs against a release 1.1 shadow", \
              "release 2.0 top against its frozen RTL, written by checks/lockstep_2_0.mk"), \
             ("r11_", "r20_"), ("u_release_1_1", "u_frozen"), \
             ("in release 1.2, %s in release 1.1", "in release 2.0, %s in the frozen RTL"), \
             ("    // The top and its four slices\n    localparam int CHECKERS = 5;", "    localparam int CHECKERS = 1;"), \
             ("            lockstep_pkg::skipped[{scope, \" \", clock}]++;\n            return;\n", \
              "            lockstep_pkg::skipped[{scope, \" \", clock}]++;\n")); \
    missing = [old for old, _ in edits if text.count(old) != 1]; \
    assert not missing, f"{path}: not found once: {missing}"; \
    open(path, "w").write(functools.reduce(lambda text, edit: text.replace(*edit), edits, text))' $(1)

# Scan pulses on the top's scan_en port, which the bench ties low. Both
# designs see the forced port, since the comparison is bound to it.
define LOCKSTEP_2_0_SCAN_DRIVER
// ============================================================================
// scan_pulses.sv : scan_en pulses, written by checks/lockstep_2_0.mk
// ============================================================================

module lockstep_scan_pulses;

    int unsigned start;
    int unsigned length;
    bit          pulsed;

    initial begin
        pulsed = $$value$$plusargs("lockstep_scan_start=%d", start) &&
                 $$value$$plusargs("lockstep_scan_length=%d", length);
    end

    // Pulses
    initial begin
        #1;
        if (pulsed) begin
            repeat (start) @(negedge diveq_tb.core_clk);
            forever begin
                force diveq_tb.dut.scan_en = 1'b1;
                repeat (1 + $$urandom % 8) @(negedge diveq_tb.core_clk);
                release diveq_tb.dut.scan_en;
                repeat (1 + $$urandom % 200) @(negedge diveq_tb.core_clk);
            end
        end
    end

    // The pulses soon make both designs leave the bench's model, and the
    // bench stops at its first wrong symbol. Its verdict is therefore set
    // aside at the first pulse, and the run ends after the pulses.
    initial begin
        #1;
        if (pulsed) begin
            repeat (start) @(negedge diveq_tb.core_clk);
            diveq_tb.finished = 1'b1;
            repeat (length) @(negedge diveq_tb.core_clk);
            $$display("LOCKSTEP SCAN END after %0d cycles with pulses", length);
            $$finish;
        end
    end

endmodule

bind diveq_tb lockstep_scan_pulses u_lockstep_scan_pulses ();
endef
export LOCKSTEP_2_0_SCAN_DRIVER

# $(call lockstep_2_0_sources,FOLDER,RTL FOLDER) writes the renamed frozen
# RTL and the file list of a bench simulation of the RTL in RTL FOLDER with
# the frozen shadow bound into it, and the comparison of the changed
# registers beside it. The bench's own checks stay out, since the FIFO check
# binds to the macro, which the shadow shares.
LOCKSTEP_2_0_INTERNAL = checks/lockstep_2_0_internal.sv

define lockstep_2_0_sources
	@mkdir -p $(1)
	@$(call require,$(BENCH_2_0_MODELS) $(BENCH_2_0_TB) checks/lockstep.sv checks/prefix_modules.py \
	    $(LOCKSTEP_2_0_INTERNAL))
	@$(call lockstep_2_0_frozen,$(1)/frozen)
	@$(call lockstep_2_0_order,$(1)/frozen) > $(1)/frozen.f
	@python3 checks/prefix_modules.py --prefix $(LOCKSTEP_2_0_PREFIX) --out $(1)/r20 --list $(1)/r20.f \
	    $$(cat $(1)/frozen.f)
	@cp checks/lockstep.sv $(1)/lockstep.sv
	@$(call lockstep_2_0_retarget,$(1)/lockstep.sv)
	@printf '%s\n' "$$LOCKSTEP_2_0_SCAN_DRIVER" > $(1)/scan_pulses.sv
	@printf '%s\n' $(patsubst $(LOCKSTEP_2_0_RTL)/%,$(2)/%,$(BENCH_2_0_RTL)) > $(1)/new_design.f
	@$(call require,$$(cat $(1)/new_design.f))
	@{ printf '%s\n' $(BENCH_2_0_MODELS); cat $(1)/new_design.f $(1)/r20.f; \
	    printf '%s\n' $(BENCH_2_0_TB) $(1)/lockstep.sv $(1)/scan_pulses.sv $(LOCKSTEP_2_0_INTERNAL); } \
	    > $(1)/lockstep.f
	@printf '%s\n' $(or $(LOCKSTEP_2_0_RUNS),$(BENCH_2_0_RUNS)) > $(1)/runs.txt
	@printf '%s\n' $(LOCKSTEP_2_0_SCAN_RUNS) > $(1)/scan_runs.txt
endef

# $(call lockstep_2_0_runs,FOLDER) runs each run of FOLDER/runs.txt, which
# passes only on the bench's closing PASS line, LOCKSTEP PASS and compared
# edges at both clocks, and each run of FOLDER/scan_runs.txt with scan_en
# pulses, which passes on the end of its pulses, LOCKSTEP PASS, compared
# edges at both clocks and compared core_clk edges in scan mode. Every run
# also needs INTERNAL PASS and compared edges from the register comparison,
# in scan mode too for a scan run.
lockstep_2_0_runs = passed=0; failed=0; \
    for kind in functional scan; do \
        list=$(1)/runs.txt; scan=; \
        if [ $$kind = scan ]; then \
            list=$(1)/scan_runs.txt; \
            scan="+lockstep_scan_start=$(LOCKSTEP_2_0_SCAN_START) +lockstep_scan_length=$(LOCKSTEP_2_0_SCAN_LENGTH)"; \
        fi; \
        for run in $$(cat $$list); do \
            log=$(1)/$${kind}_$$run.log; \
            start=$$(date +%s); \
            $(call check_simulate,$(1)/lockstep.f,diveq_tb) +test=$$run +cases=$(BENCH_2_0_CASES) \
                +period_ns=$(BENCH_2_0_PERIOD) $$scan > $$log 2>&1; \
            seconds=$$(( $$(date +%s) - start )); \
            clocks=$$(grep -Ec '^LOCKSTEP .* [1-9][0-9]* edges compared' $$log); \
            scanned=$$(sed -n 's/^LOCKSTEP .* core_clk: [0-9]* edges compared, \([0-9]*\) outside functional mode$$/\1/p' $$log); \
            mismatches=$$(sed -n 's/^LOCKSTEP [0-9]* checkers, \([0-9]*\) mismatches$$/\1/p' $$log); \
            internal=$$(sed -n 's/^INTERNAL core_clk: \([0-9]*\) edges compared, [0-9]* outside functional mode$$/\1/p' $$log); \
            internal_scanned=$$(sed -n 's/^INTERNAL core_clk: [0-9]* edges compared, \([0-9]*\) outside functional mode$$/\1/p' $$log); \
            internal_mismatches=$$(sed -n 's/^INTERNAL [0-9]* registers, \([0-9]*\) mismatches$$/\1/p' $$log); \
            if [ $$kind = scan ]; then \
                bench=no; grep -q '^LOCKSTEP SCAN END' $$log && [ $${scanned:-0} -gt 0 ] && \
                    [ $${internal_scanned:-0} -gt 0 ] && bench=yes; \
            elif grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then bench=yes; else bench=no; fi; \
            if [ $$bench = yes ] && grep -qx 'LOCKSTEP PASS' $$log && ! grep -q 'LOCKSTEP FAIL' $$log && \
               [ $$clocks -eq 2 ] && grep -qx 'INTERNAL PASS' $$log && ! grep -q 'INTERNAL FAIL' $$log && \
               [ $${internal:-0} -gt 0 ]; then \
                passed=$$((passed + 1)); \
                echo "$$run ($$kind) passed in $$seconds s: $$(grep -m1 '^FIGURE cycles\|^LOCKSTEP SCAN END' $$log)"; \
                grep -E '^LOCKSTEP .* edges compared|^INTERNAL core_clk' $$log | sed 's/^/    /'; \
            else \
                failed=$$((failed + 1)); \
                echo "$$run ($$kind) FAILED in $$seconds s: $${mismatches:-unknown} port and" \
                    "$${internal_mismatches:-unknown} register mismatches"; \
                grep -E '^(LOCKSTEP|BENCH)' $$log | head -40 | sed 's/^/    /'; \
                { grep -m10 '^INTERNAL MISMATCH' $$log; grep '^INTERNAL' $$log | grep -v '^INTERNAL MISMATCH'; } \
                    | sed 's/^/    /'; \
                grep -iE 'error|fatal' $$log | grep -vE '^(LOCKSTEP|INTERNAL) ' | head -10 | sed 's/^/    /'; \
                grep -qE '^LOCKSTEP (PASS|FAIL)$$' $$log && grep -qE '^INTERNAL (PASS|FAIL)$$' $$log \
                    || tail -5 $$log | sed 's/^/    /'; \
            fi; \
        done; \
    done; \
    echo "$$passed passed, $$failed failed"; \
    test $$failed -eq 0 -a $$passed -gt 0

# ----------------------------------------------------------------------------
# Every 2.0 run on the current RTL
# ----------------------------------------------------------------------------

check-lockstep-2_0:
	$(call lockstep_2_0_sources,$(LOCKSTEP_2_0_BUILD),$(LOCKSTEP_2_0_RTL))
	@$(call lockstep_2_0_runs,$(LOCKSTEP_2_0_BUILD))

# ----------------------------------------------------------------------------
# Broken copies of the current RTL must fail
# ----------------------------------------------------------------------------

# Three mutants, each in a copy of its own. The first keeps the ring node's
# output register loading words that it does not accept, as in
# check-lockstep-mutant, which only ring_out_data shows while ring_out_valid
# is low. The second drops the feeder's load condition on the read address,
# which its clock gate already holds outside scan mode, so that only scan
# runs show it. The third drops pointer_loaded from the feeder's target gate,
# so the target is loaded only on a delay change and misses the pointer's
# moves. On the workload run only the register comparison sees it, and the
# outputs stay equal. The bench passes all three.
LOCKSTEP_2_0_MUTANT = $(LOCKSTEP_2_0_BUILD)/mutant

LOCKSTEP_2_0_MUTANT_RING_FILE = top_ring_node.sv
LOCKSTEP_2_0_MUTANT_RING_FROM = if (!accept) begin
LOCKSTEP_2_0_MUTANT_RING_TO   = if (1'b0) begin

LOCKSTEP_2_0_MUTANT_GATE_FILE = top_feeder.sv
LOCKSTEP_2_0_MUTANT_GATE_FROM = end else if (pair_phase[1]) begin
LOCKSTEP_2_0_MUTANT_GATE_TO   = end else begin

LOCKSTEP_2_0_MUTANT_TARGET_FILE = top_feeder.sv
LOCKSTEP_2_0_MUTANT_TARGET_FROM = .enable    (pointer_loaded || (delay != delay_taken) || !rst_n),
LOCKSTEP_2_0_MUTANT_TARGET_TO   = .enable    ((delay != delay_taken) || !rst_n),

# $(call lockstep_2_0_mutant,NAME,FILE,OLD,NEW,RUNS,SCAN RUNS,WORD) runs
# the lockstep check on a copy of the RTL with one edit, and passes only if
# it fails with WORD FAIL and a WORD MISMATCH line, LOCKSTEP for the ports
# and INTERNAL for the registers.
define lockstep_2_0_mutant
	@rm -rf $(LOCKSTEP_2_0_MUTANT)/$(1) && mkdir -p $(LOCKSTEP_2_0_MUTANT)/$(1) && \
	    cp -r $(LOCKSTEP_2_0_RTL) $(LOCKSTEP_2_0_MUTANT)/$(1)/rtl
	@$(call lockstep_2_0_edit,$(LOCKSTEP_2_0_MUTANT)/$(1)/rtl/$(2),$(3),$(4))
	@diff $(LOCKSTEP_2_0_RTL)/$(2) $(LOCKSTEP_2_0_MUTANT)/$(1)/rtl/$(2) || true
	$(call lockstep_2_0_sources,$(LOCKSTEP_2_0_MUTANT)/$(1),$(LOCKSTEP_2_0_MUTANT)/$(1)/rtl)
	@printf '%s\n' $(5) > $(LOCKSTEP_2_0_MUTANT)/$(1)/runs.txt
	@printf '%s\n' $(6) > $(LOCKSTEP_2_0_MUTANT)/$(1)/scan_runs.txt
	@if ( $(call lockstep_2_0_runs,$(LOCKSTEP_2_0_MUTANT)/$(1)) ); then \
	    echo "the $(1) mutant passed the lockstep check"; false; \
	else \
	    grep -qx '$(7) FAIL' $(LOCKSTEP_2_0_MUTANT)/$(1)/*.log && \
	        grep -q '^$(7) MISMATCH' $(LOCKSTEP_2_0_MUTANT)/$(1)/*.log \
	        || { echo "the $(1) mutant failed without a $(7) mismatch"; exit 1; }; \
	    echo "the $(1) mutant was caught ($(7) MISMATCH)"; \
	fi
endef

check-lockstep-2_0-mutant:
	$(call lockstep_2_0_mutant,ring,$(LOCKSTEP_2_0_MUTANT_RING_FILE),$(LOCKSTEP_2_0_MUTANT_RING_FROM),$(LOCKSTEP_2_0_MUTANT_RING_TO),workload,,LOCKSTEP)
	$(call lockstep_2_0_mutant,gate,$(LOCKSTEP_2_0_MUTANT_GATE_FILE),$(LOCKSTEP_2_0_MUTANT_GATE_FROM),$(LOCKSTEP_2_0_MUTANT_GATE_TO),,workload,LOCKSTEP)
	$(call lockstep_2_0_mutant,target,$(LOCKSTEP_2_0_MUTANT_TARGET_FILE),$(LOCKSTEP_2_0_MUTANT_TARGET_FROM),$(LOCKSTEP_2_0_MUTANT_TARGET_TO),workload,,INTERNAL)
