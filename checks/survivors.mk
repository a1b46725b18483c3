# ============================================================================
# survivors.mk : proofs of the mutant survivors of release 2.0
# ============================================================================

SURVIVORS_BUILD = build/survivors

# Proofs of release 2.0's survivors in the sign-off's mutant check, with the
# lemmas that bound their environments. Each runs one ABC engine on one
# thread under its own time limit (Verification Plan, section 13.8).
SURVIVORS_PROOFS = top_24 slice_109 slice_103_commands slice_103 top_95_updates top_95 top_101

# Each proof's fault case, with its bounds removed or a stronger mutant,
# must end with a difference.
SURVIVORS_FAULTS = $(SURVIVORS_PROOFS) top_101_lane

SURVIVORS_TOOLS = yosys yosys-abc python3

.PHONY: check-survivors check-survivors-fault

# $(call survivors_run,NAMES,OPTION,SUFFIX) runs each named proof and
# fails if any of them fails.
survivors_run = @for tool in $(SURVIVORS_TOOLS); do \
        command -v $$tool > /dev/null || { echo "$$tool is needed for the survivor proofs"; exit 1; }; \
    done; \
    passed=0; failed=0; \
    for name in $(1); do \
        if python3 checks/survivors/prove.py $$name $(2) --out $(SURVIVORS_BUILD)/$${name}$(3); then \
            passed=$$((passed + 1)); \
        else \
            failed=$$((failed + 1)); \
        fi; \
    done; \
    echo "$$passed passed, $$failed failed"; \
    test $$failed -eq 0

check-survivors:
	$(call survivors_run,$(SURVIVORS_PROOFS),,)

check-survivors-fault:
	$(call survivors_run,$(SURVIVORS_FAULTS),--fault,_fault)
