# ============================================================================
# Makefile : synthesis, layout and layout checks
# ============================================================================

PROJECT_ROOT := $(CURDIR)
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

include tools/tools.mk

.PHONY: FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's input files and the text of its
# settings. It is rewritten only when they change, so a stage is redone when
# the content of its inputs changes and never for their dates alone.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

include flow/diveq_top/top.mk

# ============================================================================
# Equalizer slice
# ============================================================================

# The package comes first, ahead of the modules that import it.
SLICE_RTL ?= rtl/slice_pkg.sv rtl/eq_slice.sv $(filter-out rtl/slice_pkg.sv,$(sort $(wildcard rtl/slice_*.sv))) \
             rtl/sram_1p_64x64.sv rtl/clock_gate.sv rtl/sync_cell.sv
SLICE_SDC  = constraints/eq_slice.sdc
SLICE_SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
SLICE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_VIEWS)/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib
SLICE_LEFS = $(CELL_LEF) $(SRAM_VIEWS)/lef/$(SLICE_SRAM).lef

SLICE_BUILD   = build/eq_slice
SLICE_NETLIST = $(SLICE_BUILD)/synth/eq_slice.v
SLICE_WORK    = $(PROJECT_ROOT)/$(SLICE_BUILD)/flow
SLICE_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/eq_slice/base
SLICE_CONFIG  = flow/eq_slice/config.mk
SLICE_SCRIPTS = $(SLICE_CONFIG) $(wildcard flow/eq_slice/*.tcl) $(wildcard flow/common/*.tcl)

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(PROJECT_ROOT)/$(SLICE_CONFIG) PROJECT_ROOT=$(PROJECT_ROOT) \
             WORK_HOME=$(SLICE_WORK) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
             OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
             SYNTH_NETLIST_FILES=$(PROJECT_ROOT)/$(SLICE_NETLIST)

.PHONY: synth-eq_slice floorplan-eq_slice place-eq_slice ci-eq_slice picture-eq_slice early-eq_slice

# Synthesis
synth-eq_slice: $(SLICE_NETLIST)

$(SLICE_BUILD)/synth.stamp: FORCE
	$(call write_stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(SLICE_LIBS),$(SLICE_RTL) $(SYNTH_DONT_USE))

$(SLICE_NETLIST): $(SLICE_BUILD)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,eq_slice,$(SLICE_RTL),$(SLICE_SDC),$(@D),$(SLICE_LIBS),$(SLICE_LEFS)) \
	    > $(SLICE_BUILD)/synth.log 2>&1 || { tail -40 $(SLICE_BUILD)/synth.log; false; }

# Floorplan: macros, channels, pins, scan swap, rows and power grid
floorplan-eq_slice: $(SLICE_BUILD)/floorplan.def

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_NETLIST) FORCE
	$(call write_stamp,$(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SCRIPTS),$(LAYOUT_THREADS))

$(SLICE_BUILD)/floorplan.def: $(SLICE_BUILD)/floorplan.stamp
	rm -rf $(SLICE_WORK)
	$(SLICE_FLOW) do-yosys do-1_synth do-floorplan
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/write_def.tcl RUN_LOG_NAME_STEM=2_def \
	    STAGE=2_floorplan STAGE_DEF=$(PROJECT_ROOT)/$@

# Placement: global placement, repair and detailed placement
place-eq_slice: $(SLICE_BUILD)/place.def

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/floorplan.def FORCE
	$(call write_stamp,$(SLICE_BUILD)/floorplan.def $(SLICE_SDC) $(SLICE_SCRIPTS),$(LAYOUT_THREADS))

$(SLICE_BUILD)/place.def: $(SLICE_BUILD)/place.stamp
	$(SLICE_FLOW) do-place
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/write_def.tcl RUN_LOG_NAME_STEM=3_def \
	    STAGE=3_place STAGE_DEF=$(PROJECT_ROOT)/$@

# Checks of the placed slice, one timing session for each mode
SLICE_MODE_SDCS = $(SLICE_SDC) constraints/eq_slice_func.sdc constraints/eq_slice_shift.sdc

ci-eq_slice: $(SLICE_BUILD)/place.def
	for sdc in $(SLICE_MODE_SDCS); do \
	    $(SLICE_FLOW) run RUN_SCRIPT=flow/common/check_place.tcl RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc) \
	        STAGE=3_place MODE_SDC=$$sdc CHECK_DIR=$(PROJECT_ROOT)/$(SLICE_BUILD)/checks || exit 1; \
	done
	python3 flow/check_floorplan.py --def $(SLICE_BUILD)/place.def --config $(SLICE_CONFIG) \
	    --lef $(CELL_LEF) --lef $(SRAM_VIEWS)/lef/$(SLICE_SRAM).lef

# Picture of the placed slice
picture-eq_slice: $(SLICE_BUILD)/place.png

$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/place.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(TECH_LEF) $(SLICE_LEFS)' LAYOUT_DEF=$< PICTURE=$@ \
	    openroad -no_splash -exit flow/common/picture.tcl

# Early sign-off of the placed slice's constraints
early-eq_slice: $(SLICE_BUILD)/place.def
	test -f signoff/eq_slice.toml || { echo "signoff/eq_slice.toml is missing"; false; }
	signoff run signoff/eq_slice.toml --early $< --out build/signoff_early/eq_slice
