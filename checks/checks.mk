# ============================================================================
# checks.mk : the project's own checks of both levels
# ============================================================================

CHECK_BUILD = build/checks
CHECK_KIT   = $(PDK_ROOT)/ihp-sg13g2/libs.ref

CHECK_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(addprefix $(CHECK_KIT)/sg13g2_sram/verilog/, \
                   $(SLICE_SRAM).v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(TOP_FIFO).v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# Design description whose RTL the checks simulate
CHECK_DESIGN ?= designs/diveq_top.json

# Synthesized netlists of both levels
CHECK_SLICE_SYNTH ?= $(SLICE_NETLIST)
CHECK_TOP_SYNTH   ?= $(TOP_NETLIST)

# Latest layouts of both levels, with their clock trees and scan chains
CHECK_SLICE_DEF ?= $(SLICE_BUILD)/cts.def
CHECK_TOP_DEF   ?= $(TOP_BUILD)/clocked.def

.PHONY: checks check-xstate check-latency check-utilization check-flat-timing check-flat-timing-2_1 check-scan-shift

checks: check-xstate check-latency check-utilization check-flat-timing check-scan-shift

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

# $(call require,FILES) stops at the first input that is missing.
require = for file in $(1); do \
              test -f $$file || { echo "missing input: $$file"; exit 1; }; \
          done

# $(call bench_passed,LOG,WORD) shows a bench's own lines and passes only on
# its closing line "WORD PASS", whatever the simulator's exit code says.
bench_passed = grep -v 'warning' $(1); grep -qx '$(2) PASS' $(1) && ! grep -q '$(2) FAIL' $(1)

# $(call design_files,FILE LIST) writes the RTL files that the design
# description lists.
design_files = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
               $(CHECK_DESIGN) > $(1)

# $(call lockstep_quote,TEXT) quotes TEXT for the shell, quotes included.
lockstep_quote = '$(subst ','\'',$(1))'

# Netlist and estimated parasitics of each level, written from its layout
CHECK_SLICE_VIEWS = $(CHECK_BUILD)/eq_slice
CHECK_TOP_VIEWS   = $(CHECK_BUILD)/diveq_top

# $(call level_views,DEF,LEFS,LIBERTY,OUTPUT FOLDER)
level_views = mkdir -p $(4) && \
              PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(1) CHECK_LEFS='$(2)' CHECK_LIBS='$(3)' \
              CHECK_NETLIST=$(4)/layout.v CHECK_SPEF=$(4)/estimated.spef \
              $(check_layout) checks/level_views.tcl > $(4)/views.log 2>&1 \
              || { tail -20 $(4)/views.log; exit 1; }

define layout_views
	@echo "Layouts $(CHECK_SLICE_DEF) $(CHECK_TOP_DEF)"
	@$(call require,$(CHECK_SLICE_DEF) $(CHECK_TOP_DEF) $(TECH_LEF) $(SLICE_LEFS) $(TOP_LEFS) $(SLICE_LIBS) $(TOP_LIBS))
	@$(call level_views,$(CHECK_SLICE_DEF),$(TECH_LEF) $(SLICE_LEFS),$(SLICE_LIBS),$(CHECK_SLICE_VIEWS))
	@$(call level_views,$(CHECK_TOP_DEF),$(TECH_LEF) $(TOP_LEFS),$(TOP_LIBS),$(CHECK_TOP_VIEWS))
endef

# ----------------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------------

XSTATE_BUILD = $(CHECK_BUILD)/xstate

XSTATE_SLICE_NETLIST ?= $(CHECK_SLICE_SYNTH)
XSTATE_TOP_NETLIST   ?= $(CHECK_TOP_SYNTH)

check-xstate:
	@mkdir -p $(XSTATE_BUILD)
	@$(call require,$(CHECK_DESIGN) $(CHECK_MODELS) $(XSTATE_SLICE_NETLIST) $(XSTATE_TOP_NETLIST))
	@$(call design_files,$(XSTATE_BUILD)/rtl.f)
	@printf '%s\n' $(CHECK_MODELS) checks/xstate.sv >> $(XSTATE_BUILD)/rtl.f
	@printf '%s\n' $(CHECK_MODELS) $(XSTATE_SLICE_NETLIST) $(XSTATE_TOP_NETLIST) checks/xstate.sv \
	    > $(XSTATE_BUILD)/netlist.f
	@echo "RTL"
	@$(call check_simulate,$(XSTATE_BUILD)/rtl.f,xstate_bench) > $(XSTATE_BUILD)/rtl.log 2>&1; \
	    $(call bench_passed,$(XSTATE_BUILD)/rtl.log,XSTATE); rtl=$$?; \
	    echo "Netlists $(XSTATE_TOP_NETLIST) $(XSTATE_SLICE_NETLIST)"; \
	    $(call check_simulate,$(XSTATE_BUILD)/netlist.f,xstate_bench) > $(XSTATE_BUILD)/netlist.log 2>&1; \
	    $(call bench_passed,$(XSTATE_BUILD)/netlist.log,XSTATE); netlist=$$?; \
	    test $$rtl -eq 0 -a $$netlist -eq 0

# ----------------------------------------------------------------------------
# Loop bound and branch latencies
# ----------------------------------------------------------------------------

LATENCY_BUILD = $(CHECK_BUILD)/latency

LATENCY_SLICE_NETLIST ?= $(CHECK_SLICE_SYNTH)
LATENCY_TOP_NETLIST   ?= $(CHECK_TOP_SYNTH)

check-latency:
	@mkdir -p $(LATENCY_BUILD)
	@$(call require,$(CHECK_MODELS) $(LATENCY_SLICE_NETLIST) $(LATENCY_TOP_NETLIST))
	@printf '%s\n' $(CHECK_MODELS) $(LATENCY_SLICE_NETLIST) $(LATENCY_TOP_NETLIST) checks/latency.sv \
	    > $(LATENCY_BUILD)/netlist.f
	@echo "Netlists $(LATENCY_TOP_NETLIST) $(LATENCY_SLICE_NETLIST)"
	@$(call check_simulate,$(LATENCY_BUILD)/netlist.f,latency_bench) > $(LATENCY_BUILD)/netlist.log 2>&1; \
	    $(call bench_passed,$(LATENCY_BUILD)/netlist.log,LATENCY)

# ----------------------------------------------------------------------------
# Utilization at the start
# ----------------------------------------------------------------------------

# Halos as the floorplan of each level sets them, the FIFOs' by side (west,
# south, east, north). The top counts its strip, since the channels and the
# band belong to the slice array.
UTILIZATION_SLICE_HALOS = $(SLICE_SRAM)=10
UTILIZATION_TOP_HALOS   = $(TOP_FIFO)=2,2,2,10 eq_slice=2

check-utilization:
	@python3 checks/utilization.py --top eq_slice --report $(SLICE_BUILD)/synth.log \
	    --floorplan $(SLICE_BUILD)/floorplan.def $(addprefix --lef ,$(TECH_LEF) $(SLICE_LEFS)) \
	    $(addprefix --halo ,$(UTILIZATION_SLICE_HALOS)); slice=$$?; \
	python3 checks/utilization.py --top diveq_top --report $(TOP_BUILD)/synth.log \
	    --floorplan $(TOP_BUILD)/floorplan.def $(addprefix --lef ,$(TECH_LEF) $(TOP_LEFS)) \
	    $(addprefix --halo ,$(UTILIZATION_TOP_HALOS)) --strip-below eq_slice; top=$$?; \
	test $$slice -eq 0 -a $$top -eq 0

# ----------------------------------------------------------------------------
# Flat timing, clock insertion delay and skew
# ----------------------------------------------------------------------------

FLAT_BUILD   = $(CHECK_BUILD)/flat_timing
FLAT_SLICES  = u_slice0 u_slice1 u_slice2 u_slice3
FLAT_MODES   = func shift
FLAT_CORNERS = slow fast

# The routed netlists and extracted parasitics take the place of these once
# they exist. CORNER in a parasitics path stands for the corner's name.
FLAT_SLICE_NETLIST ?= $(CHECK_SLICE_VIEWS)/layout.v
FLAT_TOP_NETLIST   ?= $(CHECK_TOP_VIEWS)/layout.v
FLAT_SLICE_SPEF    ?= $(CHECK_SLICE_VIEWS)/estimated.spef
FLAT_TOP_SPEF      ?= $(CHECK_TOP_VIEWS)/estimated.spef

# Constraints of the top by mode, FLAT_SDC_STEM_func.sdc and _shift.sdc
FLAT_SDC_STEM ?= constraints/diveq_top

# The sign-off command's extraction names its files by the kit's corner.
FLAT_CORNER_NAME_slow = slow_1p08V_125C
FLAT_CORNER_NAME_fast = fast_1p32V_m40C

FLAT_PARASITICS = $(if $(filter %/estimated.spef,$(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF)),estimated,extracted)

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
FLAT_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(SRAM_VIEWS)/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib \
                 $(SRAM_VIEWS)/lib/$(TOP_FIFO)_slow_1p08V_125C.lib
FLAT_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(SRAM_VIEWS)/lib/$(SLICE_SRAM)_fast_1p32V_m55C.lib \
                 $(SRAM_VIEWS)/lib/$(TOP_FIFO)_fast_1p32V_m55C.lib

FLAT_INPUTS = $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) \
              $(foreach corner,$(FLAT_CORNERS),$(FLAT_LIBS_$(corner)) \
                  $(subst CORNER,$(FLAT_CORNER_NAME_$(corner)),$(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF))) \
              $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_STEM)_$(mode).sdc)

# $(call flat_session,MODE,CORNER) times one mode at one corner and shows
# the summary, or the end of the log if the session broke off.
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_SLICES='$(FLAT_SLICES)' \
               FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_SDC=$(FLAT_SDC_STEM)_$(1).sdc \
               FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
               FLAT_SLICE_SPEF=$(subst CORNER,$(FLAT_CORNER_NAME_$(2)),$(FLAT_SLICE_SPEF)) \
               FLAT_TOP_SPEF=$(subst CORNER,$(FLAT_CORNER_NAME_$(2)),$(FLAT_TOP_SPEF)) \
               FLAT_REPORT=$(PROJECT_ROOT)/$(FLAT_BUILD)/$(1)_$(2).rpt \
               $(check_layout) checks/flat_timing.tcl > $(FLAT_BUILD)/$(1)_$(2).log 2>&1; \
               if grep -q '^Flat timing' $(FLAT_BUILD)/$(1)_$(2).log; then \
                   sed -n '/^Flat timing/,$$p' $(FLAT_BUILD)/$(1)_$(2).log; \
               else \
                   tail -20 $(FLAT_BUILD)/$(1)_$(2).log; \
               fi; \
               grep -qx 'FLAT TIMING PASS' $(FLAT_BUILD)/$(1)_$(2).log || failed=1;

check-flat-timing:
	@mkdir -p $(FLAT_BUILD)
	$(if $(filter estimated,$(FLAT_PARASITICS)),$(layout_views))
	@$(call require,$(FLAT_INPUTS))
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Flat timing on a hand-off
# ----------------------------------------------------------------------------

# The check reads what the integrator gets: the flat netlist, each level's
# parasitics and each mode's written constraints. It was written for
# release 2.1, whose names it keeps, and release 2.2 runs it on its own
# folder. CORNER in a parasitics path stands for the hand-off's corner name,
# and FLAT_2_1_SDC_STEM_<mode>.sdc is read.
FLAT_2_1_HANDOFF    ?= $(HANDOFF)
FLAT_2_1_NETLIST    ?= $(FLAT_2_1_HANDOFF)/diveq_top_flat.v
FLAT_2_1_SLICE_SPEF ?= $(FLAT_2_1_HANDOFF)/eq_slice_CORNER.spef
FLAT_2_1_TOP_SPEF   ?= $(FLAT_2_1_HANDOFF)/diveq_top_CORNER.spef
FLAT_2_1_SDC_STEM   ?= $(FLAT_2_1_HANDOFF)/diveq_top
FLAT_2_1_FIFO       ?= $(TOP_2_0_FIFO)

FLAT_2_1_BUILD   ?= build/checks_2_1/flat_timing
FLAT_2_1_SLICES   = u_slice0 u_slice1 u_slice2 u_slice3
FLAT_2_1_MODES    = func shift
FLAT_2_1_CORNERS  = slow fast

# Cells and SRAMs by the hand-off's corner names, the FIFO's fast view at -55 C
flat_2_1_libs = $(call handoff_cells,$(1)) $(call handoff_sram,$(SLICE_SRAM),$(1)) \
                $(call handoff_sram,$(FLAT_2_1_FIFO),$(1))

FLAT_2_1_INPUTS = $(FLAT_2_1_NETLIST) \
                  $(foreach corner,$(FLAT_2_1_CORNERS),$(call flat_2_1_libs,$(corner)) \
                      $(subst CORNER,$(corner),$(FLAT_2_1_SLICE_SPEF) $(FLAT_2_1_TOP_SPEF))) \
                  $(foreach mode,$(FLAT_2_1_MODES),$(FLAT_2_1_SDC_STEM)_$(mode).sdc)

# $(call flat_2_1_session,MODE,CORNER) times one mode at one corner and shows
# the summary, or the end of the log if the session broke off.
flat_2_1_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SLICES='$(FLAT_2_1_SLICES)' \
                   FLAT_LIBS='$(call flat_2_1_libs,$(2))' FLAT_NETLIST=$(FLAT_2_1_NETLIST) \
                   FLAT_SLICE_SPEF=$(subst CORNER,$(2),$(FLAT_2_1_SLICE_SPEF)) \
                   FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_2_1_TOP_SPEF)) \
                   FLAT_SDC=$(FLAT_2_1_SDC_STEM)_$(1).sdc FLAT_REPORT=$(abspath $(FLAT_2_1_BUILD))/$(1)_$(2).rpt \
                   $(check_layout) checks/flat_timing_2_1.tcl > $(FLAT_2_1_BUILD)/$(1)_$(2).log 2>&1; \
                   if grep -q '^Flat timing' $(FLAT_2_1_BUILD)/$(1)_$(2).log; then \
                       sed -n '/^Flat timing/,$$p' $(FLAT_2_1_BUILD)/$(1)_$(2).log; \
                   else \
                       tail -20 $(FLAT_2_1_BUILD)/$(1)_$(2).log; \
                   fi; \
                   grep -qx 'FLAT TIMING PASS' $(FLAT_2_1_BUILD)/$(1)_$(2).log || failed=1;

check-flat-timing-2_1:
	@mkdir -p $(FLAT_2_1_BUILD)
	@$(call require,$(FLAT_2_1_INPUTS))
	@failed=0; \
	$(foreach mode,$(FLAT_2_1_MODES),$(foreach corner,$(FLAT_2_1_CORNERS),$(call flat_2_1_session,$(mode),$(corner)))) \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_BUILD  = $(CHECK_BUILD)/scan_shift
SCAN_CHAINS = 5

# Chain descriptions of the stitched layouts, and their netlists
SCAN_SLICE_CHAINS  ?= $(SLICE_BUILD)/scan_chains.tsv
SCAN_TOP_CHAINS    ?= $(TOP_BUILD)/scan_chains.txt
SCAN_SLICE_NETLIST ?= $(CHECK_SLICE_VIEWS)/layout.v
SCAN_TOP_NETLIST   ?= $(CHECK_TOP_VIEWS)/layout.v

check-scan-shift:
	@mkdir -p $(SCAN_BUILD)
	@python3 checks/scan_chains.py --slice $(SCAN_SLICE_CHAINS) --top $(SCAN_TOP_CHAINS) \
	    --chains $(SCAN_CHAINS) --slice-arguments $(SCAN_BUILD)/slice_chains.f \
	    --top-arguments $(SCAN_BUILD)/top_chains.f
	$(if $(filter $(CHECK_BUILD)/%,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)),$(layout_views))
	@$(call require,$(CHECK_MODELS) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))
	@printf '%s\n' $(CHECK_MODELS) $(SCAN_SLICE_NETLIST) checks/scan_shift.sv > $(SCAN_BUILD)/slice.f
	@printf '%s\n' $(CHECK_MODELS) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) checks/scan_shift.sv \
	    > $(SCAN_BUILD)/top.f
	@$(call check_simulate,$(SCAN_BUILD)/slice.f $(SCAN_BUILD)/slice_chains.f,scan_shift_slice) \
	    > $(SCAN_BUILD)/slice.log 2>&1; \
	    $(call bench_passed,$(SCAN_BUILD)/slice.log,SCAN SHIFT); slice=$$?; \
	    $(call check_simulate,$(SCAN_BUILD)/top.f $(SCAN_BUILD)/top_chains.f,scan_shift_top) \
	    > $(SCAN_BUILD)/top.log 2>&1; \
	    $(call bench_passed,$(SCAN_BUILD)/top.log,SCAN SHIFT); top=$$?; \
	    test $$slice -eq 0 -a $$top -eq 0
