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

CI_STEPS = ci-tools ci-signoff-eq_slice ci-signoff-diveq_top ci-signoff-slice-2_0 ci-signoff-top-2_0 \
           ci-signoff-current ci-bench-2_4 ci-topmetal2-cases \
           ci-slice-2_4 ci-equivalence-slice-2_4 ci-early-slice-2_4 ci-early-top-2_4 ci-top-2_4

.PHONY: ci ci-tools ci-signoff-eq_slice ci-signoff-diveq_top ci-signoff-slice-2_0 ci-signoff-top-2_0 \
        ci-signoff-current ci-bench-2_4 ci-topmetal2-cases ci-equivalence-eq_slice \
        ci-slice-2_4 ci-equivalence-slice-2_4 ci-early-slice-2_4 ci-early-top-2_4

# ----------------------------------------------------------------------------
# Steps in order
# ----------------------------------------------------------------------------

# Written into the summary ahead of the counts
CI_LEFT_OUT = Left to make signoff (both levels of 2.4) and make signoff-all (the nine configurations \
              of releases 1.0, 2.0, 2.2, 2.3 and 2.4): layouts after placement, the whole sign-off and the own checks, \
              the netlist benches of 2.2 to 2.4, and bench, mutants and coverage of the four frozen \
              configurations of releases 1.0 and 2.0. Releases 1.1 to 1.4 and 2.1 run at commit 9ec6afd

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

CI_COMMANDS = $(TOOL_COMMANDS) signoff openroad yosys verilator python3 timeout realpath sha256sum cmp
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

# Release 2.0 is frozen since release 2.1, which kept its RTL, bench and
# model as locked sources.
ci-signoff-slice-2_0:
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/$(SLICE_2_0_SIGNOFF).toml --only $(CI_FROZEN_CHECKS) --out $(CI_BUILD)/signoff_slice_2_0,$(CI_BUILD)/signoff_slice_2_0.log)

ci-signoff-top-2_0:
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/$(TOP_2_0_SIGNOFF).toml --only $(CI_FROZEN_CHECKS) --out $(CI_BUILD)/signoff_top_2_0,$(CI_BUILD)/signoff_top_2_0.log)

# Both levels of release 2.4 run every check side by side, each on six
# cores. A run that leaves no status fails.
CI_CURRENT       = $(SLICE_2_4_SIGNOFF) $(TOP_2_4_SIGNOFF)
CI_CURRENT_CORES = 6

ci-signoff-current:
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
# Bench of release 2.4
# ----------------------------------------------------------------------------

# The 2.4 vectors as committed, then every run on the 2.4 RTL with the
# bench's own checks, and the random request check of the 2.4 slice
ci-bench-2_4:
	$(MAKE) --no-print-directory cases-2_4-check
	$(MAKE) --no-print-directory bench-2_4
	$(MAKE) --no-print-directory check-requests-2_4

# The check of the kit's rule TM2.bR on its cases; the routed top's stream
# that it judges in the own checks of 2.4 is not made here.
ci-topmetal2-cases:
	$(MAKE) --no-print-directory check-topmetal2-cases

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
# Both levels of release 2.4 through placement
# ----------------------------------------------------------------------------

# The slice of release 2.4 is checked on the constraints of both modes of
# the 2.2 slice, which it keeps.
SLICE_2_4_MODE_SDCS = $(addprefix constraints/,eq_slice_2_2.sdc eq_slice_2_2_func.sdc eq_slice_2_2_shift.sdc)

# The placed 2.4 slice against the floorplan, scan and mode rules, and
# against its RTL
ci-slice-2_4: place-slice-2_4
	$(SLICE_2_4) ci-eq_slice SLICE_MODE_SDCS='$(SLICE_2_4_MODE_SDCS)'

ci-equivalence-slice-2_4: place-slice-2_4
	$(SLICE_2_4) ci-equivalence-eq_slice CI_PROOF=$(CI_BUILD)/equivalence_slice_2_4

# Early sign-off of both placed levels. The 2.4 top reads the slice through
# the views of the placed 2.4 slice, since the slice has no sign-off yet.
ci-early-slice-2_4: place-slice-2_4
	@mkdir -p $(CI_BUILD)
	@$(call ci_signoff,signoff/$(SLICE_2_4_SIGNOFF).toml --early $(SLICE_2_4_BUILD)/place.def --out $(CI_BUILD)/early_slice_2_4,$(CI_BUILD)/early_slice_2_4.log)

ci-early-top-2_4: place-slice-2_4
	$(SLICE_2_4) placed-views-eq_slice
	$(MAKE) --no-print-directory place-top-2_4
	@$(call ci_signoff,signoff/$(TOP_2_4_SIGNOFF).toml --early $(TOP_2_4_BUILD)/placed.def -D slice_views=$(TOP_2_4_VIEWS) \
	    --out $(CI_BUILD)/early_top_2_4,$(CI_BUILD)/early_top_2_4.log)
