# ============================================================================
# lockstep_1_4.mk : release 1.4 RTL in lockstep with release 1.3
# ============================================================================

LOCKSTEP_1_4_BUILD  = build/lockstep_1_4
LOCKSTEP_1_4_PREFIX = r13_

# Release 1.3 runs the RTL of release 1.2. The bench and its cases are those
# of release 1.4, and the runs are the earlier ones, with qam added, none of
# which sets CTRL bits 2 to 5.
LOCKSTEP_1_4_OLD_DESIGN = designs/diveq_top_1_2.json
LOCKSTEP_1_4_NEW_DESIGN = designs/diveq_top_1_4.json
LOCKSTEP_1_4_EXTRA_RUNS = qam
LOCKSTEP_1_4_CASES      = tests/cases_1_4

# Patched copy of release 1.4. Its design description names the folder
# LOCKSTEP_1_4_LISTED, which another copy may stand in for.
LOCKSTEP_1_4_LISTED = build/release_1_4/source
LOCKSTEP_1_4_SOURCE = $(LOCKSTEP_1_4_LISTED)

# Runs of the bench, all earlier ones when empty
LOCKSTEP_1_4_RUNS ?=

.PHONY: check-lockstep-1_4 check-lockstep-1_4-mutant

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

# lockstep_json, lockstep_quote and lockstep_runs come from lockstep.mk.

# The old copy reads ID 0xD1E1, as release 1.4 does, so that reads of ID are
# compared too and no output is left out of the comparison.
LOCKSTEP_1_4_ID_FROM = localparam logic [15:0] DESIGN_ID = 16'hd1e0;
LOCKSTEP_1_4_ID_TO   = localparam logic [15:0] DESIGN_ID = 16'hd1e1;

# $(call lockstep_1_4_edit,FILE,OLD,NEW) replaces the text OLD, which must
# appear exactly once, in FILE.
lockstep_1_4_edit = python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
    assert text.count(old) == 1, f"{path}: the edit must match exactly once"; \
    open(path, "w").write(text.replace(old, new))' $(1) $(call lockstep_quote,$(2)) $(call lockstep_quote,$(3))

# $(call lockstep_1_4_retarget,FILE) turns the shadow of release 1.1 in a
# copy of lockstep.sv into one of release 1.3.
lockstep_1_4_retarget = python3 -c 'import functools, sys; path = sys.argv[1]; text = open(path).read(); \
    edits = (("r11_", "r13_"), ("u_release_1_1", "u_release_1_3"), \
             ("in release 1.2, %s in release 1.1", "in release 1.4, %s in release 1.3")); \
    missing = [old for old, _ in edits if old not in text]; \
    assert not missing, f"{path}: no {missing}"; \
    open(path, "w").write(functools.reduce(lambda text, edit: text.replace(*edit), edits, text))' $(1)

# $(call lockstep_1_4_quiet,RUN LIST) fails if a run has no control file, an
# unparsed line or a CTRL write that sets bits 2 to 5.
lockstep_1_4_quiet = python3 -c 'import pathlib, sys; \
    runs = pathlib.Path(sys.argv[2]).read_text().split(); \
    lines = [(run, line) for run in runs \
             for line in (pathlib.Path(sys.argv[1]) / run / "control.hex").read_text().split()]; \
    bad = [f"{run}: {line}" for run, line in lines \
           if len(line) != 20 or (line[8:12] == "0001" and int(line[12:16], 16) & 0x3C)]; \
    assert runs and not bad, "CTRL bits 2 to 5 set, or unparsed: " + " ".join(bad[:5])' \
    $(LOCKSTEP_1_4_CASES) $(1)

# $(call lockstep_1_4_sources,FOLDER,RTL FOLDER) writes the renamed copy of
# release 1.3 and the file list of a simulation of release 1.4 from RTL
# FOLDER with the shadow bound into it.
define lockstep_1_4_sources
	@mkdir -p $(1)
	@$(call require,$(LOCKSTEP_1_4_OLD_DESIGN) $(LOCKSTEP_1_4_NEW_DESIGN) checks/lockstep.sv $(CHECK_MODELS))
	@$(call lockstep_json,$(LOCKSTEP_1_4_OLD_DESIGN),files) > $(1)/old_design.f
	@python3 checks/prefix_modules.py --prefix $(LOCKSTEP_1_4_PREFIX) --out $(1)/r13 --list $(1)/r13.f \
	    $$(cat $(1)/old_design.f)
	@$(call lockstep_1_4_edit,$(1)/r13/top_ring_node.sv,$(LOCKSTEP_1_4_ID_FROM),$(LOCKSTEP_1_4_ID_TO))
	@cp checks/lockstep.sv $(1)/lockstep.sv
	@$(call lockstep_1_4_retarget,$(1)/lockstep.sv)
	@$(call lockstep_json,$(LOCKSTEP_1_4_NEW_DESIGN),files) > $(1)/new_design.f
	@sed -i 's|^$(LOCKSTEP_1_4_LISTED)/rtl/|$(2)/|' $(1)/new_design.f
	@$(call lockstep_json,$(LOCKSTEP_1_4_NEW_DESIGN),bench) > $(1)/bench.f
	@sed -i 's|^$(LOCKSTEP_1_4_LISTED)/|$(LOCKSTEP_1_4_SOURCE)/|' $(1)/bench.f
	@$(call require,$$(cat $(1)/new_design.f $(1)/bench.f))
	@{ printf '%s\n' $(CHECK_MODELS); cat $(1)/new_design.f $(1)/r13.f $(1)/bench.f; \
	    echo $(1)/lockstep.sv; } > $(1)/lockstep.f
	@$(call lockstep_json,$(LOCKSTEP_1_4_OLD_DESIGN),plusargs) > $(1)/plusargs.txt
	@if [ -n "$(LOCKSTEP_1_4_RUNS)" ]; then \
	    printf '%s\n' $(LOCKSTEP_1_4_RUNS); \
	else \
	    sed -n 's/^+test=//p' $(1)/plusargs.txt; \
	    printf '%s\n' $(LOCKSTEP_1_4_EXTRA_RUNS); \
	fi > $(1)/runs.txt
	@test -s $(1)/runs.txt || { echo "no bench runs in $(LOCKSTEP_1_4_OLD_DESIGN)"; exit 1; }
	@$(call lockstep_1_4_quiet,$(1)/runs.txt)
endef

# ----------------------------------------------------------------------------
# Every earlier run on release 1.4
# ----------------------------------------------------------------------------

check-lockstep-1_4: recovery-source $(LOCKSTEP_1_4_SOURCE)/applied
	$(call lockstep_1_4_sources,$(LOCKSTEP_1_4_BUILD),$(LOCKSTEP_1_4_SOURCE)/rtl)
	@$(call lockstep_runs,$(LOCKSTEP_1_4_BUILD))

# ----------------------------------------------------------------------------
# A broken copy of release 1.4 must fail
# ----------------------------------------------------------------------------

# The mutant keeps the top's ring output register loading words from the ring
# in cycles where it accepts none, as in check-lockstep-mutant. The bench
# reads ring_out_data only while ring_out_valid is high, so only the lockstep
# comparison sees it.
LOCKSTEP_1_4_MUTANT      = $(LOCKSTEP_1_4_BUILD)/mutant
LOCKSTEP_1_4_MUTANT_FILE = top_ring_node.sv
LOCKSTEP_1_4_MUTANT_FROM = if (!accept) begin
LOCKSTEP_1_4_MUTANT_TO   = if (1'b0) begin

check-lockstep-1_4-mutant: LOCKSTEP_1_4_RUNS = workload
check-lockstep-1_4-mutant: recovery-source $(LOCKSTEP_1_4_SOURCE)/applied
	@rm -rf $(LOCKSTEP_1_4_MUTANT)/rtl && mkdir -p $(LOCKSTEP_1_4_MUTANT) && \
	    cp -r $(LOCKSTEP_1_4_SOURCE)/rtl $(LOCKSTEP_1_4_MUTANT)/rtl
	@$(call lockstep_1_4_edit,$(LOCKSTEP_1_4_MUTANT)/rtl/$(LOCKSTEP_1_4_MUTANT_FILE),$(LOCKSTEP_1_4_MUTANT_FROM),$(LOCKSTEP_1_4_MUTANT_TO))
	@diff $(LOCKSTEP_1_4_SOURCE)/rtl/$(LOCKSTEP_1_4_MUTANT_FILE) $(LOCKSTEP_1_4_MUTANT)/rtl/$(LOCKSTEP_1_4_MUTANT_FILE) || true
	$(call lockstep_1_4_sources,$(LOCKSTEP_1_4_MUTANT),$(LOCKSTEP_1_4_MUTANT)/rtl)
	@if ( $(call lockstep_runs,$(LOCKSTEP_1_4_MUTANT)) ); then \
	    echo "the mutant passed the lockstep check"; false; \
	else \
	    grep -qx 'LOCKSTEP FAIL' $(LOCKSTEP_1_4_MUTANT)/*.log && grep -q '^LOCKSTEP MISMATCH' $(LOCKSTEP_1_4_MUTANT)/*.log \
	        || { echo "the mutant failed without a lockstep mismatch"; exit 1; }; \
	    echo "the mutant was caught"; \
	fi
