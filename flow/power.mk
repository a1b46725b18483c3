# ============================================================================
# power.mk : workload power estimate of a placed or clocked layout
# ============================================================================

POWER_BUILD = build/power_estimate

# LEVEL is eq_slice or diveq_top, STAGE_DEF the layout to judge and OUT the
# folder of the run.
LEVEL     ?= eq_slice
STAGE_DEF ?= $(SLICE_BUILD)/place.def
OUT       ?= $(POWER_BUILD)/$(LEVEL)

# Window of the workload that is dumped, from the start of the bench
POWER_START_NS  ?= 150000
POWER_LENGTH_NS ?= 150000

# The dump can run to gigabytes, so it is removed once read unless this is 1.
POWER_KEEP_DUMP ?= 0

POWER_CORNER = typ_1p20V_25C

# Clock slew of a layout without its tree: the mean at the flip-flops of the
# 1.1 slice's tree, typical corner, in ns
POWER_CLOCK_SLEW ?= 0.053

# Bench of the workload, and the power of one slice in mW that a top run adds
# (the 1.1 slice at sign-off)
POWER_BENCH    ?= tb/diveq_tb.sv
POWER_SLICE_MW ?= 41.845

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------

POWER_LEFS_eq_slice  = $(TECH_LEF) $(SLICE_LEFS)
POWER_LIBS_eq_slice  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib \
                       $(SRAM_VIEWS)/lib/$(SLICE_SRAM)_$(POWER_CORNER).lib
POWER_SDC_eq_slice   = constraints/eq_slice_func.sdc
POWER_SCOPE_eq_slice = diveq_tb/dut/u_slice0
POWER_RTL_eq_slice   = $(filter-out %/eq_slice.sv,$(SLICE_RTL)) $(filter-out $(SLICE_RTL),$(TOP_RTL)) $(POWER_BENCH)
POWER_LEVEL_eq_slice = slice

# The slices stay black boxes of the top, as in its layout. Their own
# estimate is added to the total.
POWER_LEFS_diveq_top  = $(TECH_LEF) $(TOP_LEFS)
POWER_LIBS_diveq_top  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib \
                        $(TOP_SRAM_DIR)/lib/$(TOP_FIFO)_$(POWER_CORNER).lib $(TOP_SLICE_SLOW)
POWER_SDC_diveq_top   = constraints/diveq_top_func.sdc
POWER_SCOPE_diveq_top = diveq_tb/dut
POWER_RTL_diveq_top   = $(SLICE_RTL) $(filter-out %/diveq_top.sv $(SLICE_RTL),$(TOP_RTL)) $(POWER_BENCH)
POWER_LEVEL_diveq_top = top
POWER_DEFINES_diveq_top = +define+WORKLOAD_DUMP_TOP

# The estimate runs in OpenROAD itself. The router's own power figures of the
# flip-flops came out a quarter below OpenROAD's on the same layout, activity
# and Liberty, while the sign-off figures agree with OpenROAD's.
POWER_THREADS = 4
POWER_EXE     = openroad -threads $(POWER_THREADS) -no_splash -exit

POWER_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) POWER_LEFS='$(POWER_LEFS_$(LEVEL))' \
                POWER_LIBS='$(POWER_LIBS_$(LEVEL))' POWER_DEF=$(STAGE_DEF) \
                POWER_SDC=$(POWER_SDC_$(LEVEL)) POWER_SCOPE=$(POWER_SCOPE_$(LEVEL)) \
                POWER_CLOCK_SLEW=$(POWER_CLOCK_SLEW) POWER_NETLIST=$(OUT)/layout.v \
                POWER_VCD=$(OUT)/workload.vcd POWER_OUT=$(OUT)

.PHONY: power-estimate

# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

power-estimate:
	@test -n "$(POWER_LEVEL_$(LEVEL))" || { echo "LEVEL is eq_slice or diveq_top, not $(LEVEL)"; exit 1; }
	@$(call require,$(STAGE_DEF) $(CHECK_MODELS) $(POWER_LEFS_$(LEVEL)) $(POWER_LIBS_$(LEVEL)) $(POWER_SDC_$(LEVEL)))
	@rm -rf $(OUT) && mkdir -p $(OUT)
	@echo "Netlist of $(STAGE_DEF)"
	@POWER_STEP=netlist $(POWER_SESSION) $(POWER_EXE) flow/common/power_estimate.tcl \
	    > $(OUT)/netlist.log 2>&1 || { tail -20 $(OUT)/netlist.log; exit 1; }

	@echo "Workload from $(POWER_START_NS) ns for $(POWER_LENGTH_NS) ns"
	@printf '%s\n' $(POWER_DEFINES_$(LEVEL)) $(CHECK_MODELS) $(POWER_RTL_$(LEVEL)) $(OUT)/layout.v \
	    checks/workload_dump.sv > $(OUT)/files.f
	@$(call check_simulate,$(OUT)/files.f,diveq_tb) +test=workload +dump_file=$(OUT)/workload.vcd \
	    +dump_start_ns=$(POWER_START_NS) +dump_length_ns=$(POWER_LENGTH_NS) > $(OUT)/simulation.log 2>&1; \
	    grep -q '^DUMP END' $(OUT)/simulation.log || { tail -20 $(OUT)/simulation.log; \
	    echo "the dump window was not reached"; exit 1; }

	@echo "Power at $(POWER_CORNER)"
	@POWER_STEP=power $(POWER_SESSION) $(POWER_EXE) flow/common/power_estimate.tcl \
	    > $(OUT)/power.log 2>&1; status=$$?; \
	    grep -E '^(CLOCK|UNANNOTATED|Error)' $(OUT)/power.log; \
	    test $(POWER_KEEP_DUMP) = 1 || rm -f $(OUT)/workload.vcd; \
	    grep -q '^POWER ESTIMATE WRITTEN' $(OUT)/power.log && test $$status -eq 0 || { tail -20 $(OUT)/power.log; exit 1; }
	@python3 flow/common/power_breakdown.py --instances $(OUT)/instances.tsv --activity $(OUT)/activity.tsv \
	    --level $(POWER_LEVEL_$(LEVEL)) --def $(STAGE_DEF) --out $(OUT) --title "$(notdir $(OUT))" \
	    $(if $(filter diveq_top,$(LEVEL)),--slice-mw $(POWER_SLICE_MW))
	@sed -n '/^Power by class/,/^Power by unit/p' $(OUT)/breakdown.rst | head -n -1
