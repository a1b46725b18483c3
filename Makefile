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
include flow/ci.mk
include checks/checks.mk
include flow/signoff.mk
include flow/handoff.mk
include checks/lockstep_2_0.mk
include flow/power.mk
include release_2_0/release_2_0.mk
include release_2_0/bench.mk
include release_2_2/release_2_2.mk
include release_2_2/bench.mk
include release_2_3/release_2_3.mk
include release_2_3/bench.mk
include release_2_4/release_2_4.mk
include release_2_4/bench.mk

# Spare cell islands set after global placement, each level with a plan of
# its own
SPARE_SCRIPTS = flow/common/spares.tcl flow/common/place_spares.tcl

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
SLICE_REPORTS = $(SLICE_WORK)/reports/ihp-sg13g2/eq_slice/base
SLICE_VIEWS   = $(SLICE_BUILD)/abstract
SLICE_CONFIG  = flow/eq_slice/config.mk

# Each stage hashes the scripts that it runs, so that an edit reruns the
# stages from the first one that reads it.
SLICE_FLOORPLAN_SCRIPTS = $(SLICE_CONFIG) $(addprefix flow/eq_slice/,outline.py macros.tcl pdn.tcl pins.tcl) \
                          $(addprefix flow/common/,make_tracks.tcl scan_swap.tcl tapcell.tcl write_def.tcl)
SLICE_STAGE_SCRIPTS     = $(SLICE_CONFIG) flow/common/write_def.tcl flow/common/report_stage.tcl
SLICE_PLACE_SCRIPTS     = $(SLICE_STAGE_SCRIPTS) flow/eq_slice/pre_resize.tcl $(SLICE_SPARE_SCRIPTS) \
                          flow/common/scan_stitch.tcl flow/common/place_repair.tcl
SLICE_CTS_SCRIPTS       = $(SLICE_STAGE_SCRIPTS) flow/common/cts_repair.tcl $(CTS_HOOK)
SLICE_GRT_SCRIPTS       = $(SLICE_STAGE_SCRIPTS) flow/eq_slice/global_route.tcl
SLICE_ROUTE_SCRIPTS     = $(SLICE_STAGE_SCRIPTS)
SLICE_VIEW_SDC          = constraints/eq_slice_views.sdc
SLICE_VIEW_SCRIPTS      = $(SLICE_CONFIG) flow/common/write_views.tcl $(SLICE_VIEW_SDC)

# The layout is repeatable only at a fixed thread count.
SLICE_THREADS = 8

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(PROJECT_ROOT)/$(SLICE_CONFIG) PROJECT_ROOT=$(PROJECT_ROOT) \
             WORK_HOME=$(SLICE_WORK) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
             OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(SLICE_THREADS) $(LAYOUT_FLOW_HOOKS) \
             SYNTH_NETLIST_FILES=$(PROJECT_ROOT)/$(SLICE_NETLIST)

# $(call slice_def,STAGE,DEF) writes the DEF of a stage's database, and
# $(call slice_report,STAGE,SDC,NAME) its slack and size to NAME.txt.
slice_def    = $(SLICE_FLOW) run RUN_SCRIPT=flow/common/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def \
               STAGE=$(1) STAGE_DEF=$(PROJECT_ROOT)/$(2)
slice_report = $(SLICE_FLOW) run RUN_SCRIPT=flow/common/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_report \
               STAGE=$(1) STAGE_SDC=$(2) STAGE_REPORT=$(PROJECT_ROOT)/$(SLICE_BUILD)/$(3).txt > /dev/null

.PHONY: synth-eq_slice floorplan-eq_slice place-eq_slice cts-eq_slice grt-eq_slice route-eq_slice final-eq_slice \
        views-eq_slice placed-views-eq_slice ci-eq_slice picture-eq_slice signoff-files-eq_slice early-eq_slice

# Synthesis
synth-eq_slice: $(SLICE_NETLIST)

$(SLICE_BUILD)/synth.stamp: FORCE
	$(call write_stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(SLICE_LIBS),$(SLICE_RTL) $(SYNTH_DONT_USE)$(if $(SYNTH_EFFORT), effort $(SYNTH_EFFORT)))

$(SLICE_NETLIST): $(SLICE_BUILD)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,eq_slice,$(SLICE_RTL),$(SLICE_SDC),$(@D),$(SLICE_LIBS),$(SLICE_LEFS)) \
	    > $(SLICE_BUILD)/synth.log 2>&1 || { tail -40 $(SLICE_BUILD)/synth.log; false; }

# Floorplan: macros, channels, pins, scan swap, rows and power grid
floorplan-eq_slice: $(SLICE_BUILD)/floorplan.def

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_NETLIST) FORCE
	$(call write_stamp,$(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_FLOORPLAN_SCRIPTS),$(SLICE_THREADS))

$(SLICE_BUILD)/floorplan.def: $(SLICE_BUILD)/floorplan.stamp
	rm -rf $(SLICE_WORK)
	$(SLICE_FLOW) do-yosys do-1_synth do-floorplan
	$(call slice_def,2_floorplan,$@)

# Placement: global placement, scan stitching, repair and detailed placement
place-eq_slice: $(SLICE_BUILD)/place.def

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/floorplan.def FORCE
	$(call write_stamp,$(SLICE_BUILD)/floorplan.def $(SLICE_SDC) $(SLICE_PLACE_SCRIPTS),$(SLICE_THREADS))

$(SLICE_BUILD)/place.def: $(SLICE_BUILD)/place.stamp
	$(SLICE_FLOW) do-place
	cp $(SLICE_RESULTS)/scan_chains.tsv $(SLICE_BUILD)/scan_chains.tsv
	$(call slice_def,3_place,$@)
	$(call slice_report,3_place,3_place.sdc,place)

# Clock tree, then setup and hold repair against the constraints read again
cts-eq_slice: $(SLICE_BUILD)/cts.def

$(SLICE_BUILD)/cts.stamp: $(SLICE_BUILD)/place.def FORCE
	$(call write_stamp,$(SLICE_BUILD)/place.def $(SLICE_SDC) $(SLICE_CTS_SCRIPTS),$(SLICE_THREADS))

$(SLICE_BUILD)/cts.def: $(SLICE_BUILD)/cts.stamp
	$(SLICE_FLOW) do-cts
	$(call slice_def,4_cts,$@)
	$(call slice_report,4_cts,4_cts.sdc,cts)

# Global routing and repair on its wires, with a map of its overflow
grt-eq_slice: $(SLICE_BUILD)/grt.def $(SLICE_BUILD)/congestion.png

$(SLICE_BUILD)/grt.stamp: $(SLICE_BUILD)/cts.def FORCE
	$(call write_stamp,$(SLICE_BUILD)/cts.def $(SLICE_GRT_SCRIPTS),$(SLICE_THREADS))

$(SLICE_BUILD)/grt.def: $(SLICE_BUILD)/grt.stamp
	$(SLICE_FLOW) do-5_1_grt
	$(call slice_def,5_1_grt,$@)
	$(call slice_report,5_1_grt,5_1_grt.sdc,grt)

$(SLICE_BUILD)/congestion.png: $(SLICE_BUILD)/grt.def flow/common/congestion_map.py
	python3 flow/common/congestion_map.py --def $< --lef $(SRAM_VIEWS)/lef/$(SLICE_SRAM).lef \
	    --report $(SLICE_REPORTS)/congestion.rpt --out $@

# Detailed routing with antenna repair, then fill cells
route-eq_slice: $(SLICE_BUILD)/route.def

$(SLICE_BUILD)/route.stamp: $(SLICE_BUILD)/grt.def FORCE
	$(call write_stamp,$(SLICE_BUILD)/grt.def $(SLICE_ROUTE_SCRIPTS),$(SLICE_THREADS))

$(SLICE_BUILD)/route.def: $(SLICE_BUILD)/route.stamp
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call slice_def,5_route,$@)
	$(call slice_report,5_route,5_route.sdc,route)

# Final database, netlist, parasitics and GDS
final-eq_slice: $(SLICE_BUILD)/eq_slice.gds

$(SLICE_BUILD)/final.stamp: $(SLICE_BUILD)/route.def FORCE
	$(call write_stamp,$(SLICE_BUILD)/route.def $(SLICE_ROUTE_SCRIPTS),$(SLICE_THREADS))

$(SLICE_BUILD)/eq_slice.gds: $(SLICE_BUILD)/final.stamp
	$(SLICE_FLOW) do-finish do-gds
	$(call slice_report,6_final,6_final.sdc,final)
	cp $(SLICE_RESULTS)/6_final.gds $@
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_BUILD)/final.def

$(SLICE_BUILD)/final.def: $(SLICE_BUILD)/eq_slice.gds ;

# Views for the top: abstract, timing at each corner, netlist and parasitics.
# Each corner is written in a session of its own.
SLICE_CORNERS = slow typ fast

# The views are written beside the folder and then put in its place, so that
# a run of the top that reads them meanwhile finds a whole set.
slice_views = rm -rf $(SLICE_VIEWS).new && mkdir -p $(SLICE_VIEWS).new && \
              for corner in $(SLICE_CORNERS); do \
                  $(SLICE_FLOW) run RUN_SCRIPT=flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
                      STAGE=$(1) VIEW_CORNER=$$corner VIEW_SDC=$(SLICE_VIEW_SDC) \
                      VIEW_DIR=$(PROJECT_ROOT)/$(SLICE_VIEWS).new || exit 1; \
              done $(2) && \
              rm -rf $(SLICE_VIEWS) && mv $(SLICE_VIEWS).new $(SLICE_VIEWS)

views-eq_slice: $(SLICE_VIEWS)/routed.stamp

$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/eq_slice.gds FORCE
	$(call write_stamp,$(SLICE_BUILD)/final.def $(SLICE_SDC) $(SLICE_VIEW_SCRIPTS),$(SLICE_CORNERS))

$(SLICE_VIEWS)/routed.stamp: $(SLICE_BUILD)/views.stamp
	$(call slice_views,6_final,&& cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS).new/eq_slice.v && cp $< $(SLICE_VIEWS).new/routed.stamp)

# Early views from the placed slice, with ideal clocks, so that the top can
# be placed before the slice is routed. Routed views, once written, are kept.
placed-views-eq_slice: $(SLICE_BUILD)/place.def
	if [ -f $(SLICE_VIEWS)/routed.stamp ]; then \
	    echo "$(SLICE_VIEWS) holds the views of the routed slice, which stay"; \
	else \
	    $(call slice_views,3_place); \
	fi

# Checks of the placed slice: one timing session for each mode, the
# floorplan and the scan chains
SLICE_MODE_SDCS = $(SLICE_SDC) constraints/eq_slice_func.sdc constraints/eq_slice_shift.sdc

ci-eq_slice: $(SLICE_BUILD)/place.def
	for sdc in $(SLICE_MODE_SDCS); do \
	    $(SLICE_FLOW) run RUN_SCRIPT=flow/common/check_place.tcl RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc) \
	        STAGE=3_place MODE_SDC=$$sdc CHECK_DIR=$(PROJECT_ROOT)/$(SLICE_BUILD)/checks || exit 1; \
	done
	python3 flow/check_floorplan.py --def $(SLICE_BUILD)/place.def --config $(SLICE_CONFIG) \
	    --floorplan $(SLICE_BUILD)/floorplan.def --synth-report $(SLICE_BUILD)/synth.log \
	    $(addprefix --lef ,$(TECH_LEF) $(SLICE_LEFS))
	python3 flow/common/check_scan.py --def $(SLICE_BUILD)/place.def --chains $(SLICE_BUILD)/scan_chains.tsv

# Pictures of the placed and the final slice
picture-eq_slice: $(SLICE_BUILD)/place.png $(SLICE_BUILD)/final.png

$(SLICE_BUILD)/%.png: $(SLICE_BUILD)/%.def
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(TECH_LEF) $(SLICE_LEFS)' LAYOUT_DEF=$< PICTURE=$@ \
	    openroad -no_splash -exit flow/common/picture.tcl

# The whole sign-off reads a frozen copy of the final layout and its
# synthesized netlist, so that a rebuild during its run (for the top's GDS,
# say) cannot change what it judges.
signoff-files-eq_slice: $(SLICE_BUILD)/eq_slice.gds
	rm -rf $(SLICE_BUILD)/signoff && mkdir -p $(SLICE_BUILD)/signoff
	cp $(SLICE_NETLIST) $(SLICE_BUILD)/final.def $(SLICE_BUILD)/eq_slice.gds $(SLICE_BUILD)/signoff/
	cd $(SLICE_BUILD)/signoff && sha256sum eq_slice.v final.def eq_slice.gds > files.sha256

# Early sign-off of the placed slice's constraints
early-eq_slice: $(SLICE_BUILD)/place.def
	test -f signoff/eq_slice.toml || { echo "signoff/eq_slice.toml is missing"; false; }
	signoff run signoff/eq_slice.toml --early $< --out build/signoff_early/eq_slice
