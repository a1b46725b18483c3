# ============================================================================
# lockstep.mk : release 1.2 RTL in lockstep with release 1.1
# ============================================================================

LOCKSTEP_BUILD  = build/lockstep
LOCKSTEP_PREFIX = r11_

# Design descriptions of both releases. The bench and its runs are those of
# release 1.2, with qam added.
LOCKSTEP_OLD_DESIGN = designs/diveq_top_switch_counts.json
LOCKSTEP_NEW_DESIGN = designs/diveq_top_1_2.json
LOCKSTEP_EXTRA_RUNS = qam

# Folder of the release 1.2 RTL in its design description. A mutant copy
# takes its place in check-lockstep-mutant.
LOCKSTEP_NEW_RTL = build/recovery/source/rtl

# Runs of the bench, all of them when empty
LOCKSTEP_RUNS ?=

.PHONY: check-lockstep check-lockstep-mutant

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

# $(call lockstep_json,DESIGN,KEY) prints the RTL files (files), the bench
# files (bench) or the bench's plusargs (plusargs) of a design description,
# one a line, and fails if they are missing or empty.
lockstep_json = python3 -c 'import json, sys; \
    design = json.load(open(sys.argv[1])); \
    items = {"files": design["files"], "bench": design["bench"]["files"], \
             "plusargs": design["bench"]["plusargs"]}[sys.argv[2]]; \
    assert items, sys.argv[2]; \
    print("\n".join(items))' $(1) $(2)

# $(call lockstep_sources,FOLDER,RTL FOLDER) writes the renamed copy of
# release 1.1 and the file list of a simulation of release 1.2 from RTL
# FOLDER with the shadow bound into it.
define lockstep_sources
	@mkdir -p $(1)
	@$(call require,$(LOCKSTEP_OLD_DESIGN) $(LOCKSTEP_NEW_DESIGN) checks/lockstep.sv $(CHECK_MODELS))
	@$(call lockstep_json,$(LOCKSTEP_OLD_DESIGN),files) > $(1)/old_design.f
	@python3 checks/prefix_modules.py --prefix $(LOCKSTEP_PREFIX) --out $(1)/r11 --list $(1)/r11.f \
	    $$(cat $(1)/old_design.f)
	@$(call lockstep_json,$(LOCKSTEP_NEW_DESIGN),files) > $(1)/new_design.f
	@sed -i 's|^$(LOCKSTEP_NEW_RTL)/|$(2)/|' $(1)/new_design.f
	@$(call lockstep_json,$(LOCKSTEP_NEW_DESIGN),bench) > $(1)/bench.f
	@$(call require,$$(cat $(1)/new_design.f $(1)/bench.f))
	@{ printf '%s\n' $(CHECK_MODELS); cat $(1)/new_design.f $(1)/r11.f $(1)/bench.f; \
	    echo checks/lockstep.sv; } > $(1)/lockstep.f
	@$(call lockstep_json,$(LOCKSTEP_NEW_DESIGN),plusargs) > $(1)/plusargs.txt
	@if [ -n "$(LOCKSTEP_RUNS)" ]; then \
	    printf '%s\n' $(LOCKSTEP_RUNS); \
	else \
	    sed -n 's/^+test=//p' $(1)/plusargs.txt; \
	    printf '%s\n' $(LOCKSTEP_EXTRA_RUNS); \
	fi > $(1)/runs.txt
	@test -s $(1)/runs.txt || { echo "no bench runs in $(LOCKSTEP_NEW_DESIGN)"; exit 1; }
endef

# $(call lockstep_runs,FOLDER) runs each run of FOLDER/runs.txt. A run passes
# only on the bench's closing PASS line, LOCKSTEP PASS and compared edges at
# both clocks of the top and of the four slices.
lockstep_runs = passed=0; failed=0; \
    for run in $$(cat $(1)/runs.txt); do \
        log=$(1)/$$run.log; \
        start=$$(date +%s); \
        $(call check_simulate,$(1)/lockstep.f,diveq_tb) +test=$$run > $$log 2>&1; \
        seconds=$$(( $$(date +%s) - start )); \
        clocks=$$(grep -Ec '^LOCKSTEP .* [1-9][0-9]* edges compared' $$log); \
        mismatches=$$(sed -n 's/^LOCKSTEP [0-9]* checkers, \([0-9]*\) mismatches$$/\1/p' $$log); \
        if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && \
           grep -qx 'LOCKSTEP PASS' $$log && ! grep -q 'LOCKSTEP FAIL' $$log && [ $$clocks -eq 10 ]; then \
            passed=$$((passed + 1)); \
            echo "$$run passed in $$seconds s: $$(grep -m1 '^FIGURE cycles' $$log)"; \
            grep -E '^LOCKSTEP .* edges compared' $$log | sed 's/^/    /'; \
        else \
            failed=$$((failed + 1)); \
            echo "$$run FAILED in $$seconds s: $${mismatches:-unknown} mismatches"; \
            grep -E '^(LOCKSTEP|BENCH)' $$log | head -40 | sed 's/^/    /'; \
            grep -iE 'error|fatal' $$log | head -10 | sed 's/^/    /'; \
            grep -qE '^LOCKSTEP (PASS|FAIL)$$' $$log || tail -5 $$log | sed 's/^/    /'; \
        fi; \
    done; \
    echo "$$passed passed, $$failed failed"; \
    test $$failed -eq 0 -a $$passed -gt 0

# ----------------------------------------------------------------------------
# Every run on release 1.2
# ----------------------------------------------------------------------------

check-lockstep: eco-source recovery-source
	$(call lockstep_sources,$(LOCKSTEP_BUILD),$(LOCKSTEP_NEW_RTL))
	@$(call lockstep_runs,$(LOCKSTEP_BUILD))

# ----------------------------------------------------------------------------
# A broken copy of release 1.2 must fail
# ----------------------------------------------------------------------------

# The mutant keeps the top's ring output register loading words from the ring
# in cycles where it accepts none, where it should clear it. The bench reads
# ring_out_data only while ring_out_valid is high, so only this check sees it.
LOCKSTEP_MUTANT      = $(LOCKSTEP_BUILD)/mutant
LOCKSTEP_MUTANT_FILE = top_ring_node.sv
LOCKSTEP_MUTANT_FROM = if (!accept) begin
LOCKSTEP_MUTANT_TO   = if (1'b0) begin

# $(call lockstep_quote,TEXT) quotes TEXT for the shell, quotes included.
lockstep_quote = '$(subst ','\'',$(1))'

check-lockstep-mutant: LOCKSTEP_RUNS = workload
check-lockstep-mutant: eco-source recovery-source
	@rm -rf $(LOCKSTEP_MUTANT)/rtl && mkdir -p $(LOCKSTEP_MUTANT) && cp -r $(LOCKSTEP_NEW_RTL) $(LOCKSTEP_MUTANT)/rtl
	@python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	    assert text.count(old) == 1, "the edit of the mutant must match exactly once"; \
	    open(path, "w").write(text.replace(old, new))' \
	    $(LOCKSTEP_MUTANT)/rtl/$(LOCKSTEP_MUTANT_FILE) $(call lockstep_quote,$(LOCKSTEP_MUTANT_FROM)) \
	    $(call lockstep_quote,$(LOCKSTEP_MUTANT_TO))
	@diff $(LOCKSTEP_NEW_RTL)/$(LOCKSTEP_MUTANT_FILE) $(LOCKSTEP_MUTANT)/rtl/$(LOCKSTEP_MUTANT_FILE) || true
	$(call lockstep_sources,$(LOCKSTEP_MUTANT),$(LOCKSTEP_MUTANT)/rtl)
	@if ( $(call lockstep_runs,$(LOCKSTEP_MUTANT)) ); then \
	    echo "the mutant passed the lockstep check"; false; \
	else \
	    grep -qx 'LOCKSTEP FAIL' $(LOCKSTEP_MUTANT)/*.log && grep -q '^LOCKSTEP MISMATCH' $(LOCKSTEP_MUTANT)/*.log \
	        || { echo "the mutant failed without a lockstep mismatch"; exit 1; }; \
	    echo "the mutant was caught"; \
	fi
