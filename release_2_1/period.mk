# ============================================================================
# period.mk : core period, torn copy and scan capture of release 2.1
# ============================================================================

PERIOD_BUILD  = $(RELEASE_2_1_BUILD)/period
CAPTURE_BUILD = $(RELEASE_2_1_BUILD)/capture
PERIOD_TB     = $(RELEASE_2_1_SOURCE)/tb

PERIOD_MODELS  = $(BENCH_2_0_MODELS)
PERIOD_RTL_2_0 = $(BENCH_2_0_RTL)
PERIOD_RTL_2_1 = $(patsubst $(RELEASE_2_0_RTL)/%,$(RELEASE_2_1_RTL)/%,$(BENCH_2_0_RTL))

# Netlists of release 2.0 as a make signoff of release 2.1 leaves them: the
# routed 2.0 top, which the change starts from, and the signed-off slice
PERIOD_2_0_TOP   = $(TOP_2_0_BUILD)/routed.v
PERIOD_2_0_SLICE = $(SLICE_2_0_FINAL)

.PHONY: bench-2_1-period bench-2_1-torn bench-2_1-capture

# ----------------------------------------------------------------------------
# Core period on the RTL
# ----------------------------------------------------------------------------

# Each run is PERIOD:SYNCHRONIZER:OUTCOME. A late synchronizer shows the
# busy flag at the third core edge after it rises, the latest that the
# specification allows, and a prompt one at the second. The copy timing
# check must hold in every checker, or fire in every one.
PERIOD_RUNS     = 6.666:late:hold 13.3:late:hold 13.3:prompt:hold 17:late:fire 25:late:fire 25:prompt:fire
PERIOD_CHECKERS = 5

bench-2_1-period: source-2_1
	@mkdir -p $(PERIOD_BUILD)
	@$(call require,$(PERIOD_MODELS) $(PERIOD_RTL_2_1) $(PERIOD_TB)/period_tb.sv $(PERIOD_TB)/copy_timing_check.sv)
	@printf '%s\n' $(PERIOD_MODELS) $(PERIOD_RTL_2_1) $(PERIOD_TB)/period_tb.sv $(PERIOD_TB)/copy_timing_check.sv \
	    > $(PERIOD_BUILD)/rtl.f
	@failed=0; \
	for run in $(PERIOD_RUNS); do \
	    period=$${run%%:*}; sync=$${run#*:}; sync=$${sync%%:*}; outcome=$${run##*:}; \
	    log=$(PERIOD_BUILD)/$${period}_$$sync.log; \
	    late=0; if [ $$sync = late ]; then late=1; fi; \
	    $(call check_simulate,$(PERIOD_BUILD)/rtl.f,period_tb) +period_ns=$$period +sync_late=$$late \
	        +expect=$$outcome > $$log 2>&1; \
	    held=$$(grep -cx 'CHECK PASS copy_timing' $$log); \
	    fired=$$(grep -c '^CHECK FAIL copy_timing' $$log); \
	    status=failed; \
	    if ( $(call bench_passed,$$log,BENCH) ) > /dev/null; then \
	        case $$outcome:$$held:$$fired in \
	            hold:$(PERIOD_CHECKERS):0|fire:0:$(PERIOD_CHECKERS)) status=passed ;; \
	        esac; \
	    fi; \
	    echo "$$period ns, $$sync synchronizer, checker must $$outcome: $$held held, $$fired fired, $$status"; \
	    grep '^FIGURE' $$log | sed 's/^/    /'; \
	    if [ $$status = failed ]; then \
	        failed=$$((failed + 1)); grep -m 5 '^ERROR' $$log; tail -3 $$log; \
	    fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Torn copy on the netlists with delays
# ----------------------------------------------------------------------------

# The delays are those of the signed-off 2.1 top and 2.0 slice at the slow
# corner, from their final netlists and the sign-off's parasitics. The top
# of release 2.1 can copy during a write, so the top and the four slices
# (TORN_TARGETS bits 0 to 4) must all tear. The 2.0 top, which copies only
# when the flag falls, is timed with TORN_TOP_DB naming its routed database
# and TORN_TARGETS = 30, the slices alone.
TORN_BUILD         = $(PERIOD_BUILD)/torn
TORN_TOP_DB        ?=
TORN_TOP_NETLIST   ?= $(TOP_2_1_FINAL)
TORN_TOP_SPEF      ?= $(SIGNOFF_OUT)/$(TOP_2_1_SIGNOFF)/parasitics/slow_1p08V_125C.spef
TORN_SLICE_NETLIST ?= $(SLICE_2_0_FINAL)
TORN_SLICE_SPEF    ?= $(SIGNOFF_OUT)/$(SLICE_2_0_SIGNOFF)/parasitics/slow_1p08V_125C.spef
TORN_SLICE_VIEW    ?= $(TOP_2_1_VIEWS)/eq_slice_slow.lib
TORN_TARGETS       ?= 31

TORN_TOP_SDC   = constraints/diveq_top_2_0_func.sdc
TORN_SLICE_SDC = constraints/eq_slice_2_0_func.sdc

TORN_TOP_LIBS   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(SRAM_VIEWS)/lib/$(TOP_2_0_FIFO)_slow_1p08V_125C.lib $(TORN_SLICE_VIEW)
TORN_SLICE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(SRAM_VIEWS)/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib

# Each run is PERIOD:OUTCOME, with a prompt synchronizer. A run passes when
# a copy takes a torn value, which no copy can do at 13.3 ns.
TORN_RUNS = 25:pass 13.3:fail

# $(call torn_sdf,LEVEL,LIBS,DB,NETLIST,TOP,SPEF,SDC,CELLS LEFT OUT) writes
# a level's delays, and a copy without timing checks and without the
# entries of the named cells. The top's delays time each slice as a block,
# so those entries are left out and every slice instance takes the slice's
# own delays. Without the timing checks a copy flip-flop takes its data as
# they stand at its clock edge, where a check would make it unknown.
torn_sdf = TORN_LIBS='$(2)' TORN_DB='$(3)' TORN_NETLIST='$(4)' TORN_TOP='$(5)' TORN_SPEF='$(6)' \
           TORN_SDC='$(7)' TORN_SDF=$(TORN_BUILD)/$(1).sdf \
           $(check_layout) $(PERIOD_TB)/torn_sdf.tcl > $(TORN_BUILD)/$(1)_sdf.log 2>&1 || \
           { tail -20 $(TORN_BUILD)/$(1)_sdf.log; exit 1; }; \
           python3 $(PERIOD_TB)/torn_sdf.py --input $(TORN_BUILD)/$(1).sdf --output $(TORN_BUILD)/$(1)_delays.sdf \
               $(addprefix --drop-cell ,$(8))

bench-2_1-torn: source-2_1
	@mkdir -p $(TORN_BUILD)
	@$(if $(value timed_simulate),true,echo "tools/tools.mk gives no timed_simulate, so no run takes the delays"; exit 1)
	@$(call require,$(PERIOD_MODELS) $(TORN_TOP_NETLIST) $(TORN_TOP_SPEF) $(TORN_SLICE_NETLIST) \
	    $(TORN_SLICE_SPEF) $(TORN_TOP_LIBS) $(TORN_SLICE_LIBS) $(TORN_TOP_DB) $(PERIOD_TB)/period_tb.sv \
	    $(PERIOD_TB)/torn_sdf.tcl $(PERIOD_TB)/torn_sdf.py)

	@$(call torn_sdf,top,$(TORN_TOP_LIBS),$(TORN_TOP_DB),$(TORN_TOP_NETLIST),diveq_top,$(TORN_TOP_SPEF),$(TORN_TOP_SDC),eq_slice)
	@$(call torn_sdf,slice,$(TORN_SLICE_LIBS),,$(TORN_SLICE_NETLIST),eq_slice,$(TORN_SLICE_SPEF),$(TORN_SLICE_SDC),)

	@printf '%s\n' '`timescale 1ns / 1ps' '`define PERIOD_NETLIST' > $(TORN_BUILD)/netlist.sv
	@printf '%s\n' $(TORN_BUILD)/netlist.sv $(PERIOD_MODELS) $(TORN_SLICE_NETLIST) $(TORN_TOP_NETLIST) \
	    $(PERIOD_TB)/period_tb.sv > $(TORN_BUILD)/netlist.f
	@failed=0; \
	for run in $(TORN_RUNS); do \
	    period=$${run%%:*}; outcome=$${run##*:}; \
	    log=$(TORN_BUILD)/$$period.log; \
	    $(call timed_simulate,$(TORN_BUILD)/netlist.f,period_tb) +period_ns=$$period +sync_late=0 +search=1 \
	        +expect=torn +torn_targets=$(TORN_TARGETS) +sdf_top=$(TORN_BUILD)/top_delays.sdf \
	        +sdf_slice=$(TORN_BUILD)/slice_delays.sdf > $$log 2>&1; \
	    result=fail; \
	    if ( $(call bench_passed,$$log,BENCH) ) > /dev/null; then result=pass; fi; \
	    echo "$$period ns, torn copies: $$result, $$outcome expected"; \
	    grep '^search\|^FIGURE' $$log | sed 's/^/    /'; \
	    if [ $$result != $$outcome ]; then \
	        failed=$$((failed + 1)); grep -m 5 '^ERROR' $$log; tail -3 $$log; \
	    fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# One scan capture pulse
# ----------------------------------------------------------------------------

# The pattern leaves the phase count at 24 and both stages of the busy
# synchronizer and config_pending at 0. The copy must keep its state in
# release 2.0 and take the ring's configuration in release 2.1. With the
# copy's clock gate forced open or closed each expectation must fail.
CAPTURE_2_0_TOP   ?= $(PERIOD_2_0_TOP)
CAPTURE_2_0_SLICE ?= $(PERIOD_2_0_SLICE)
CAPTURE_2_1_TOP   ?= $(TOP_2_1_FINAL)
CAPTURE_2_1_SLICE ?= $(CAPTURE_2_0_SLICE)
CAPTURE_NETLISTS  ?= 2_0 2_1
CAPTURE_BITS       = 108

# Each run is VIEW:RELEASE:EXPECTATION:GATE:OUTCOME.
CAPTURE_RUNS = rtl:2_0:unchanged:free:pass rtl:2_0:unchanged:open:fail \
               rtl:2_1:captured:free:pass rtl:2_1:captured:closed:fail \
               $(foreach release,$(CAPTURE_NETLISTS),$(CAPTURE_NETLIST_RUNS_$(release)))

CAPTURE_NETLIST_RUNS_2_0 = netlist:2_0:unchanged:free:pass netlist:2_0:unchanged:open:fail
CAPTURE_NETLIST_RUNS_2_1 = netlist:2_1:captured:free:pass netlist:2_1:captured:closed:fail

# $(call capture_netlist,RELEASE,TOP,SLICE) writes the file list of a
# netlist run, with a probe of the copy's flip-flops found in the netlist.
capture_netlist = $(call require,$(2) $(3)); \
                  { printf '%s\n' '// copy_$(1).sv : output pins of the copy flip-flops' '' \
                        'module capture_copy (' '  output logic [$(CAPTURE_BITS)-1:0] copy_q' ');'; \
                    grep -o '\\u_core_bridge\.config_core\[[0-9]*\]\$$[A-Za-z0-9_]* ' $(2) | sort -u | \
                        awk '{ bit = $$0; sub(/^\\u_core_bridge\.config_core\[/, "", bit); sub(/\].*/, "", bit); \
                               printf "  assign copy_q[%s] = capture_tb.dut.%s.Q;\n", bit, $$0 }'; \
                    echo 'endmodule'; } > $(CAPTURE_BUILD)/copy_$(1).sv; \
                  found=$$(grep -c '^  assign' $(CAPTURE_BUILD)/copy_$(1).sv); \
                  if [ $$found -ne $(CAPTURE_BITS) ]; then \
                      echo "$(2) holds $$found copy flip-flops, not $(CAPTURE_BITS)"; exit 1; \
                  fi; \
                  printf '%s\n' $(CAPTURE_BUILD)/netlist.sv $(PERIOD_MODELS) $(3) $(2) $(CAPTURE_BUILD)/copy_$(1).sv \
                      $(PERIOD_TB)/capture_tb.sv > $(CAPTURE_BUILD)/netlist_$(1).f;

bench-2_1-capture: source-2_1
	@mkdir -p $(CAPTURE_BUILD)
	@$(call require,$(PERIOD_MODELS) $(PERIOD_RTL_2_0) $(PERIOD_RTL_2_1) $(PERIOD_TB)/capture_tb.sv)
	@printf '%s\n' $(PERIOD_MODELS) $(PERIOD_RTL_2_0) $(PERIOD_TB)/capture_tb.sv > $(CAPTURE_BUILD)/rtl_2_0.f
	@printf '%s\n' $(PERIOD_MODELS) $(PERIOD_RTL_2_1) $(PERIOD_TB)/capture_tb.sv > $(CAPTURE_BUILD)/rtl_2_1.f
	@printf '%s\n' '`timescale 1ns / 1ps' '`define CAPTURE_NETLIST' > $(CAPTURE_BUILD)/netlist.sv
	@$(if $(filter 2_0,$(CAPTURE_NETLISTS)),$(call capture_netlist,2_0,$(CAPTURE_2_0_TOP),$(CAPTURE_2_0_SLICE)))
	@$(if $(filter 2_1,$(CAPTURE_NETLISTS)),$(call capture_netlist,2_1,$(CAPTURE_2_1_TOP),$(CAPTURE_2_1_SLICE)))
	@failed=0; \
	for run in $(CAPTURE_RUNS); do \
	    set -- $$(echo $$run | tr ':' ' '); view=$$1; release=$$2; expectation=$$3; gate=$$4; outcome=$$5; \
	    log=$(CAPTURE_BUILD)/$${view}_$${release}_$${expectation}_$$gate.log; \
	    $(call check_simulate,$(CAPTURE_BUILD)/$${view}_$$release.f,capture_tb) +expect=$$expectation \
	        +gate=$$gate > $$log 2>&1; \
	    result=fail; \
	    if ( $(call bench_passed,$$log,CAPTURE) ) > /dev/null; then result=pass; fi; \
	    echo "$$view $$release, $$expectation with the gate $$gate: $$result, $$outcome expected"; \
	    grep '^capture:' $$log | sed 's/^/    /'; \
	    if [ $$result != $$outcome ]; then \
	        failed=$$((failed + 1)); grep -m 5 '^ERROR' $$log; tail -3 $$log; \
	    fi; \
	done; \
	test $$failed -eq 0
