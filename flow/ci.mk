# ============================================================================
# ci.mk : checks of continuous integration
# ============================================================================

CI_BUILD = build/ci

# The current release runs every check on its sources. The frozen releases
# take the lock and the design check only.
CI_SIGNOFF_CHECKS = lock,design,bench,mutants,coverage
CI_FROZEN_CHECKS  = lock,design

# A step that runs longer than this fails.
CI_STEP_SECONDS = 1800

CI_STEPS = ci-tools ci-signoff-eq_slice ci-signoff-diveq_top ci-signoff-eco ci-signoff-slice-1_2 ci-signoff-top-1_2 \
           ci-signoff-top-1_3 ci-signoff-top-2_0 ci-signoff-current ci-bench-2_1 \
           ci-eq_slice ci-equivalence-eq_slice ci-early-eq_slice ci-early-diveq_top ci-diveq_top \
           ci-slice-2_0 ci-equivalence-slice-2_0 ci-early-slice-2_0 ci-early-top-2_0 ci-top-2_0

.PHONY: ci-bench-2_1 ci-signoff-top-2_0
.PHONY: ci ci-tools ci-signoff-eq_slice ci-signoff-diveq_top ci-signoff-eco ci-signoff-slice-1_2 ci-signoff-top-1_2 \
        ci-signoff-slice-1_3 ci-signoff-top-1_3 ci-signoff-top-1_4 ci-signoff-current \
        ci-equivalence-eq_slice ci-early-eq_slice ci-early-diveq_top \
        ci-slice-2_0 ci-equivalence-slice-2_0 ci-early-slice-2_0 ci-early-top-2_0

# ----------------------------------------------------------------------------
# Steps in order
# ----------------------------------------------------------------------------

# Written into the summary ahead of the counts
CI_LEFT_OUT = Left to make signoff (release 2.1, about 45 minutes) and make signoff-all (all eleven configurations, \
              about 180 minutes): layouts after placement, the metal-only change of release 2.1 and its checks, \
              the whole sign-off and the own checks, the netlist, period, torn-copy and capture benches of 2.1, \
              and bench, mutants and coverage of the seven frozen configurations of releases 1.0 to 1.3 and 2.0

# Each step logs to its own file. The steps after a failure are skipped.
ci:
	@mkdir -p $(CI_BUILD)/logs
	@: > $(CI_BUILD)/summary.txt; \
	passed=0; failed=0; skipped=0; \
	for step in $(CI_STEPS); do \
	    if [ $$failed -ne 0 ]; then \
	        skipped=$$((skipped + 1)); \
	        printf '%-26s %s\n' $$step skipped >> $(CI_BUILD)/summary.txt; \
	        continue; \
	    fi; \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    if timeout --kill-after=60 $(CI_STEP_SECONDS) $(MAKE) --no-print-directory $$step \
	        > $(CI_BUILD)/logs/$$step.log 2>&1; then \
	        result=passed; passed=$$((passed + 1)); \
	        tail -n 4 $(CI_BUILD)/logs/$$step.log; \
	    else \
	        result=failed; failed=$$((failed + 1)); \
	        tail -n 40 $(CI_BUILD)/logs/$$step.log; \
	    fi; \
	    printf '%-26s %-8s %5d s\n' $$step $$result $$(($$(date +%s) - start)) | tee -a $(CI_BUILD)/summary.txt; \
	done; \
	echo '$(CI_LEFT_OUT)' >> $(CI_BUILD)/summary.txt; \
	echo; \
	cat $(CI_BUILD)/summary.txt; \
	echo "$$passed passed, $$failed failed, $$skipped skipped" | tee -a $(CI_BUILD)/summary.txt; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Commands and kits
# ----------------------------------------------------------------------------

CI_COMMANDS = $(TOOL_COMMANDS) signoff openroad yosys verilator python3 timeout realpath sha256sum cmp patch
CI_FOLDERS  = $(FLOW_HOME) $(PLATFORM_DIR) $(SRAM_VIEWS)

ci-tools:
	@missing=; \
	for command in $(CI_COMMANDS); do \
	    command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	for folder in $(CI_FOLDERS); do \
	    [ -d $$folder ] || missing="$$missing $$folder"; \
	done; \
	if [ -n "$$missing" ]; then echo "missing:$$missing"; exit 1; fi; \
	echo "found: $(CI_COMMANDS) and the kit"

# ----------------------------------------------------------------------------
# Sign-off of the sources
# ----------------------------------------------------------------------------

CI_SIGNOFF_CORES = 4

# $(call ci_signoff,ARGUMENTS,LOG) passes on exit 0 with a verdict line that
# the sign-off printed. Its output folder is emptied at the start of a run,
# so the log stays beside it.
ci_signoff = signoff run $(1) -j $(CI_SIGNOFF_CORES) > $(2) 2>&1; status=$$?; cat $(2); \
             [ $$status -eq 0 ] && tail -n 1 $(2) | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) '

ci-signoff-eq_slice:
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/eq_slice.toml --only $(CI_FROZEN_CHECKS) --out $(CI_BUILD)/signoff_eq_slice,$(CI_BUILD)/signoff_eq_slice.log)

ci-signoff-diveq_top:
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/diveq_top.toml --only $(CI_FROZEN_CHECKS) --out $(CI_BUILD)/signoff_diveq_top,$(CI_BUILD)/signoff_diveq_top.log)

# Releases 1.1 to 1.3 run on their patched copies of the sources.
ci-signoff-eco: eco-source
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/$(ECO_SIGNOFF).toml --only $(CI_FROZEN_CHECKS) --out $(CI_BUILD)/signoff_eco,$(CI_BUILD)/signoff_eco.log)

ci-signoff-slice-1_2: recovery-source
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/$(REC_SLICE_SIGNOFF).toml --only $(CI_FROZEN_CHECKS) --out $(CI_BUILD)/signoff_slice_1_2,$(CI_BUILD)/signoff_slice_1_2.log)

ci-signoff-top-1_2: recovery-source
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/$(REC_TOP_SIGNOFF).toml --only $(CI_FROZEN_CHECKS) --out $(CI_BUILD)/signoff_top_1_2,$(CI_BUILD)/signoff_top_1_2.log)

# The slice of release 1.4 is that of release 1.3, whose RTL, bench and
# model are those of release 1.2, so it runs every check once here.
ci-signoff-slice-1_3: recovery-source
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/$(SPARE_SLICE_SIGNOFF).toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_BUILD)/signoff_slice_1_3,$(CI_BUILD)/signoff_slice_1_3.log)

ci-signoff-top-1_3: recovery-source
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/$(SPARE_TOP_SIGNOFF).toml --only $(CI_FROZEN_CHECKS) --out $(CI_BUILD)/signoff_top_1_3,$(CI_BUILD)/signoff_top_1_3.log)

ci-signoff-top-1_4: metal-source
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/$(METAL_TOP_SIGNOFF).toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_BUILD)/signoff_top_1_4,$(CI_BUILD)/signoff_top_1_4.log)

# The top of release 2.0 is frozen since release 2.1, which keeps its RTL,
# bench and model as locked sources.
ci-signoff-top-2_0:
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/diveq_top_2_0.toml --only $(CI_FROZEN_CHECKS) --out $(CI_BUILD)/signoff_top_2_0,$(CI_BUILD)/signoff_top_2_0.log)

# The configurations that run every check, the released slice and top of
# release 1.4, the slice of release 2.0 and the top of release 2.1, run side
# by side, each on three cores. A run that leaves no status fails.
CI_CURRENT       = $(SPARE_SLICE_SIGNOFF) $(METAL_TOP_SIGNOFF) eq_slice_2_0 diveq_top_2_1
CI_CURRENT_CORES = 3

ci-signoff-current: recovery-source metal-source source-2_1
	@mkdir -p $(CI_BUILD)
	@for name in $(CI_CURRENT); do \
	    rm -f $(CI_BUILD)/signoff_$$name.status; \
	    { signoff run signoff/$$name.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_CURRENT_CORES) \
	          --out $(CI_BUILD)/signoff_$$name > $(CI_BUILD)/signoff_$$name.log 2>&1; \
	      echo $$? > $(CI_BUILD)/signoff_$$name.status; } & \
	done; \
	wait; status=0; \
	for name in $(CI_CURRENT); do \
	    log=$(CI_BUILD)/signoff_$$name.log; \
	    cat $$log; \
	    [ "$$(cat $(CI_BUILD)/signoff_$$name.status 2>/dev/null)" = 0 ] && tail -n 1 $$log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' \
	        || { echo "CI: the sign-off of $$name did not pass"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bench and lockstep of release 2.1
# ----------------------------------------------------------------------------

# The 2.1 vectors as committed, every run on the patched RTL with the bench's
# own checks, the core period sweep, and the patched RTL in lockstep with
# release 2.0 over every 2.0 run, with its mutants
ci-bench-2_1:
	$(MAKE) --no-print-directory cases-2_1-check
	$(MAKE) --no-print-directory bench-2_1 bench-2_1-period
	$(MAKE) --no-print-directory check-lockstep-2_1 check-lockstep-2_1-mutant

# ----------------------------------------------------------------------------
# Placed slice against the RTL
# ----------------------------------------------------------------------------

# The scan outputs are compared on neither side, and scan_en is held low, so
# the scan flip-flops are proved in functional mode.
CI_PROOF          = $(CI_BUILD)/equivalence_eq_slice
CI_PROOF_SECONDS  = 900
CI_SLICE_CLOCKS   = core_clk ring_clk
CI_SLICE_HELD     = scan_en=0
CI_SLICE_SCAN_OUT = scan_out

ci-equivalence-eq_slice: place-eq_slice
	rm -rf $(CI_PROOF) && mkdir -p $(CI_PROOF)/inputs

	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=3_netlist STAGE=3_place \
	    STAGE_NETLIST=$(PROJECT_ROOT)/$(CI_PROOF)/eq_slice_place.v \
	    TRIMMED_NETLIST=$(PROJECT_ROOT)/$(CI_PROOF)/inputs/netlist.v TRIMMED_PORTS='$(CI_SLICE_SCAN_OUT)' \
	    > $(CI_PROOF)/netlist.log 2>&1 || { tail -20 $(CI_PROOF)/netlist.log; false; }

	$(call reference,eq_slice,$(SLICE_RTL),$(CI_PROOF)/inputs/reference.v,$(SLICE_LIBS),$(CI_SLICE_SCAN_OUT)) \
	    > $(CI_PROOF)/reference.log 2>&1 || { tail -20 $(CI_PROOF)/reference.log; false; }
	cp -r $(SLICE_BUILD)/synth/stages $(CI_PROOF)/inputs/stages

	cd $(CI_PROOF) && \
	    $(call proof_job,eq_slice,inputs/reference.v,inputs/netlist.v,$(SLICE_LIBS),$(CI_SLICE_CLOCKS),$(CI_SLICE_HELD),inputs/stages,$(CI_PROOF_SECONDS)) \
	    > job.yaml
	cd "$$(realpath $(CI_PROOF))" && { $(call prove,job.yaml) > prove.out 2>&1; status=$$?; tail -n 2 prove.out; exit $$status; }

# ----------------------------------------------------------------------------
# Early sign-off of both levels
# ----------------------------------------------------------------------------

ci-early-eq_slice: place-eq_slice
	@$(call ci_signoff,signoff/eq_slice.toml --early $(SLICE_BUILD)/place.def --out $(CI_BUILD)/early_eq_slice,$(CI_BUILD)/early_eq_slice.log)

# The top reads the slice through the views of the placed slice.
ci-early-diveq_top: place-eq_slice
	$(MAKE) --no-print-directory placed-views-eq_slice
	$(MAKE) --no-print-directory place-diveq_top
	@$(call ci_signoff,signoff/diveq_top.toml --early $(TOP_BUILD)/placed.def --out $(CI_BUILD)/early_diveq_top,$(CI_BUILD)/early_diveq_top.log)

# ----------------------------------------------------------------------------
# Release 2.0 through placement
# ----------------------------------------------------------------------------

# The placed 2.0 slice against the floorplan, scan and mode rules, and
# against its RTL
SLICE_2_0_MODE_SDCS = $(addprefix constraints/,eq_slice_2_0.sdc eq_slice_2_0_func.sdc eq_slice_2_0_shift.sdc)

ci-slice-2_0: place-slice-2_0
	$(SLICE_2_0) ci-eq_slice SLICE_MODE_SDCS='$(SLICE_2_0_MODE_SDCS)'

ci-equivalence-slice-2_0: place-slice-2_0
	$(SLICE_2_0) ci-equivalence-eq_slice CI_PROOF=$(CI_BUILD)/equivalence_slice_2_0

ci-early-slice-2_0: place-slice-2_0
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/eq_slice_2_0.toml --early $(SLICE_2_0_BUILD)/place.def --out $(CI_BUILD)/early_slice_2_0,$(CI_BUILD)/early_slice_2_0.log)

# The 2.0 top reads the slice through the views of the placed 2.0 slice.
ci-early-top-2_0: place-slice-2_0
	$(SLICE_2_0) placed-views-eq_slice
	$(MAKE) --no-print-directory place-top-2_0
	@$(call ci_signoff,signoff/diveq_top_2_0.toml --early $(TOP_2_0_BUILD)/placed.def --out $(CI_BUILD)/early_top_2_0,$(CI_BUILD)/early_top_2_0.log)
