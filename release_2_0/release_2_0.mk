# ============================================================================
# release_2_0.mk : release 2.0, the 25 Mbaud speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The sources of release 2.0 stand in the tree beside those of release 1.x.
# RELEASE_2_0_RTL may name a frozen copy of the RTL for one layout run.
RELEASE_2_0_RTL   = release_2_0/rtl
RELEASE_2_0_BUILD = build/release_2_0

.PHONY: release-2_0-diff

# Changes from the sources of release 1.4, for review. Files that only one
# side has are shown whole.
release-2_0-diff: metal-source
	@mkdir -p $(RELEASE_2_0_BUILD)
	@rm -f $(RELEASE_2_0_BUILD)/source.diff
	@for folder in rtl tb model; do \
	    status=0; \
	    diff -ruN -x __pycache__ $(METAL_SOURCE)/$$folder release_2_0/$$folder >> $(RELEASE_2_0_BUILD)/source.diff || status=$$?; \
	    if [ $$status -gt 1 ]; then echo "release-2_0-diff: diff of $$folder failed"; exit 1; fi; \
	done
	@cat $(RELEASE_2_0_BUILD)/source.diff
	@grep -c '^diff ' $(RELEASE_2_0_BUILD)/source.diff | xargs printf '%s files differ from release 1.4\n'

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

# The slice runs the generic slice targets in a folder of its own, with the
# settings of release 1.3, the constraints of 2.0 and a spare plan of its
# own. The package comes first, ahead of the modules that import it.
SLICE_2_0_BUILD = build/eq_slice_2_0
SLICE_2_0_RTL   = $(RELEASE_2_0_RTL)/slice_pkg.sv $(RELEASE_2_0_RTL)/eq_slice.sv \
                  $(filter-out $(RELEASE_2_0_RTL)/slice_pkg.sv,$(sort $(wildcard $(RELEASE_2_0_RTL)/slice_*.sv))) \
                  $(addprefix $(RELEASE_2_0_RTL)/,sram_1p_64x64.sv clock_gate.sv sync_cell.sv)

# The settings of release 1.3 name the 1.3 spare plan, so the 2.0 plan is
# also given on the command line, which the layout flow's make takes over
# them.
SLICE_2_0_SPARES = flow/eq_slice/spares_2_0.json

# The stage reports of 2.0 read the parasitics of 2.0, so the slice's
# report rule names their script in place of the shared one. The layout
# flow's make passes its command line on through a shell, which breaks on
# the redirection, so the command line names this variable and not its text.
SLICE_2_0_REPORT = $(SLICE_FLOW) run RUN_SCRIPT=flow/eq_slice/report_stage_2_0.tcl RUN_LOG_NAME_STEM=$(1)_report \
                   STAGE=$(1) STAGE_SDC=$(2) STAGE_REPORT=$(PROJECT_ROOT)/$(SLICE_BUILD)/$(3).txt > /dev/null

# Thread count pinned for a repeatable layout
SLICE_2_0 = $(MAKE) --no-print-directory SLICE_BUILD=$(SLICE_2_0_BUILD) SLICE_RTL='$(SLICE_2_0_RTL)' \
            SLICE_SDC=constraints/eq_slice_2_0.sdc SLICE_VIEW_SDC=constraints/eq_slice_2_0_views.sdc \
            SLICE_CONFIG=flow/eq_slice/config_2_0.mk CTS_HOOK=$(CTS_HOOK_1_2) SYNTH_EFFORT=high \
            SLICE_SPARE_SCRIPTS='$(SPARE_SCRIPTS) $(SLICE_2_0_SPARES)' SPARE_PLAN=$(PROJECT_ROOT)/$(SLICE_2_0_SPARES) \
            SLICE_THREADS=6 slice_report='$$(SLICE_2_0_REPORT)' \
            SLICE_STAGE_SCRIPTS='$$(SLICE_CONFIG) flow/common/write_def.tcl flow/eq_slice/report_stage_2_0.tcl \
                flow/eq_slice/parasitics_2_0.tcl' \
            SLICE_PLACE_SCRIPTS='$$(SLICE_STAGE_SCRIPTS) flow/eq_slice/pre_resize.tcl $$(SLICE_SPARE_SCRIPTS) \
                $$(addprefix flow/common/,scan_stitch.tcl place_repair.tcl) flow/eq_slice/place_repair_2_0.tcl' \
            SLICE_GRT_SCRIPTS='$$(SLICE_STAGE_SCRIPTS) $$(addprefix flow/eq_slice/,global_route.tcl global_route_2_0.tcl \
                global_route_margin_2_0.tcl)' \
            SLICE_FLOORPLAN_SCRIPTS='$$(SLICE_CONFIG) $$(addprefix flow/eq_slice/,outline.py macros.tcl macros_2_0.tcl pdn.tcl pins.tcl) \
                $$(addprefix flow/common/,make_tracks.tcl scan_swap.tcl tapcell.tcl write_def.tcl) flow/eq_slice/config_1_3.mk \
                flow/eq_slice/config_1_2.mk flow/eq_slice/config.mk flow/eq_slice/parasitics_2_0.tcl'

.PHONY: synth-slice-2_0 place-slice-2_0 grt-slice-2_0 slice-2_0 signoff-files-slice-2_0

synth-slice-2_0:
	$(SLICE_2_0) synth-eq_slice

place-slice-2_0:
	$(SLICE_2_0) place-eq_slice

grt-slice-2_0:
	$(SLICE_2_0) grt-eq_slice

slice-2_0:
	$(SLICE_2_0) final-eq_slice views-eq_slice

signoff-files-slice-2_0: slice-2_0
	$(SLICE_2_0) signoff-files-eq_slice

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top is synthesized by the generic target in a folder of its own, with
# the constraints, settings and FIFO of release 2.0 and the views and stream
# of the 2.0 slice. Its layout stages run the scripts of 2.0, which differ
# from the shared ones in the outline, the pins, the parasitics, the repair
# and the routing.
TOP_2_0_BUILD    = build/diveq_top_2_0
TOP_2_0_RTL      = $(RELEASE_2_0_RTL)/diveq_top.sv $(sort $(wildcard $(RELEASE_2_0_RTL)/top_*.sv)) \
                   $(addprefix $(RELEASE_2_0_RTL)/,sram_2p_512x32.sv sync_cell.sv clock_gate.sv)
TOP_2_0_FIFO     = RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_2_0_SDC      = constraints/diveq_top_2_0_func.sdc
TOP_2_0_HOLD_SDC = constraints/diveq_top_2_0.sdc
TOP_2_0_SETTINGS = flow/diveq_top/settings_2_0.tcl
TOP_2_0_SPARES   = flow/diveq_top/spares_2_0.json
TOP_2_0_NETLIST  = $(TOP_2_0_BUILD)/synth/diveq_top.v

# Thread count pinned for a repeatable layout
TOP_2_0_THREADS = 8

# TOP_2_0_VIEWS and TOP_2_0_SLICE_GDS may name the views and stream of an
# earlier slice, for a layout made before the 2.0 slice is routed.
TOP_2_0_VIEWS     ?= $(SLICE_2_0_BUILD)/abstract
TOP_2_0_SLICE_GDS ?= $(SLICE_2_0_BUILD)/eq_slice.gds

TOP_2_0 = $(MAKE) --no-print-directory TOP_BUILD=$(TOP_2_0_BUILD) TOP_RTL='$(TOP_2_0_RTL)' \
          TOP_FIFO=$(TOP_2_0_FIFO) TOP_SDC=$(TOP_2_0_SDC) TOP_HOLD_SDC=$(TOP_2_0_HOLD_SDC) \
          SLICE_ABSTRACT=$(TOP_2_0_VIEWS) TOP_SLICE_GDS=$(TOP_2_0_SLICE_GDS) \
          TOP_SETTINGS=$(TOP_2_0_SETTINGS) TOP_SPARE_PLAN=$(TOP_2_0_SPARES) \
          TOP_SPARE_SCRIPTS='$(SPARE_SCRIPTS) $(TOP_2_0_SPARES)' LAYOUT_THREADS=$(TOP_2_0_THREADS)

# The generic checks take the placement of 2.0 as it stands.
TOP_2_0_LATER = $(TOP_2_0) -o $(TOP_2_0_BUILD)/floorplan.odb -o $(TOP_2_0_BUILD)/placed.odb

TOP_2_0_LAYOUT  = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(TOP_2_0_VIEWS)/eq_slice.lef \
                  SLICE_SLOW_LIB=$(TOP_2_0_VIEWS)/eq_slice_slow.lib SLICE_FAST_LIB=$(TOP_2_0_VIEWS)/eq_slice_fast.lib \
                  NETLIST=$(TOP_2_0_NETLIST) SDC_FILE=$(TOP_2_0_SDC) HOLD_SDC_FILE=$(TOP_2_0_HOLD_SDC) \
                  RESULTS_DIR=$(TOP_2_0_BUILD) TOP_SETTINGS=$(TOP_2_0_SETTINGS) SPARE_PLAN=$(TOP_2_0_SPARES) $(layout)
TOP_2_0_LEFS    = $(CELL_LEF) $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef $(TOP_2_0_VIEWS)/eq_slice.lef
TOP_2_0_COMMON  = $(addprefix $(TOP_FLOW)/,config.tcl libraries.tcl lookup.tcl parasitics_2_0.tcl) $(TOP_2_0_SETTINGS)
TOP_2_0_FLOORPLAN_SCRIPTS = $(addprefix $(TOP_FLOW)/,config.tcl libraries.tcl lookup.tcl floorplan_2_0.tcl pins_2_0.tcl \
                            ties.tcl pdn.tcl blockages.tcl) $(TOP_2_0_SETTINGS) \
                            $(addprefix flow/common/,make_tracks.tcl scan_swap.tcl)

.PHONY: synth-top-2_0 floorplan-top-2_0 place-top-2_0 grt-top-2_0 ci-top-2_0 clock-top-2_0 route-top-2_0 top-2_0 \
        picture-top-2_0 spare-report-top-2_0

synth-top-2_0:
	$(TOP_2_0) synth-diveq_top

# Floorplan rules and the starting utilization of the placed top
ci-top-2_0: place-top-2_0
	$(TOP_2_0_LATER) ci-diveq_top

# The generic stage rules name the same files in the sub-make that
# synthesizes the top, so these rules stand only outside it.
ifneq ($(TOP_BUILD),$(TOP_2_0_BUILD))

floorplan-top-2_0: $(TOP_2_0_BUILD)/floorplan.def

$(TOP_2_0_BUILD)/floorplan_2_0.stamp: synth-top-2_0 FORCE
	$(call write_stamp,$(TOP_2_0_NETLIST) $(TOP_2_0_SDC) $(TOP_2_0_LEFS) $(TOP_2_0_VIEWS)/eq_slice_fast.lib \
	    $(TOP_2_0_FLOORPLAN_SCRIPTS),$(TOP_2_0_LAYOUT))

$(TOP_2_0_BUILD)/floorplan.def: LAYOUT_THREADS = $(TOP_2_0_THREADS)
$(TOP_2_0_BUILD)/floorplan.def: $(TOP_2_0_BUILD)/floorplan_2_0.stamp
	$(TOP_2_0_LAYOUT) $(TOP_FLOW)/floorplan_2_0.tcl > $(TOP_2_0_BUILD)/floorplan.log 2>&1 \
	    || { tail -40 $(TOP_2_0_BUILD)/floorplan.log; false; }
	cat $(TOP_2_0_BUILD)/floorplan.txt

# Placement, scan chains and repair
place-top-2_0: $(TOP_2_0_BUILD)/placed.def

$(TOP_2_0_BUILD)/place_2_0.stamp: $(TOP_2_0_BUILD)/floorplan.def FORCE
	$(call write_stamp,$(TOP_2_0_BUILD)/floorplan.odb $(TOP_2_0_SDC) $(TOP_2_0_COMMON) \
	    $(addprefix $(TOP_FLOW)/,place_2_0.tcl scan_stitch.tcl) $(SPARE_SCRIPTS) $(TOP_2_0_SPARES),$(TOP_2_0_LAYOUT))

$(TOP_2_0_BUILD)/placed.def: LAYOUT_THREADS = $(TOP_2_0_THREADS)
$(TOP_2_0_BUILD)/placed.def: $(TOP_2_0_BUILD)/place_2_0.stamp
	$(TOP_2_0_LAYOUT) $(TOP_FLOW)/place_2_0.tcl > $(TOP_2_0_BUILD)/place.log 2>&1 \
	    || { tail -40 $(TOP_2_0_BUILD)/place.log; false; }
	head -3 $(TOP_2_0_BUILD)/place_timing.txt

# Global route of the placed top, with a map of the gcell edges over
# capacity, on which the strip and its straps are judged
grt-top-2_0: $(TOP_2_0_BUILD)/place_congestion.png

$(TOP_2_0_BUILD)/place_congestion.stamp: $(TOP_2_0_BUILD)/placed.def FORCE
	$(call write_stamp,$(TOP_2_0_BUILD)/placed.odb $(TOP_2_0_SDC) $(TOP_2_0_COMMON) \
	    $(TOP_FLOW)/congestion_2_0.tcl,$(TOP_2_0_LAYOUT))

$(TOP_2_0_BUILD)/place_congestion.png: LAYOUT_THREADS = $(TOP_2_0_THREADS)
$(TOP_2_0_BUILD)/place_congestion.png: $(TOP_2_0_BUILD)/place_congestion.stamp flow/common/congestion_map.py
	$(TOP_2_0_LAYOUT) $(TOP_FLOW)/congestion_2_0.tcl > $(TOP_2_0_BUILD)/congestion.log 2>&1 \
	    || { tail -40 $(TOP_2_0_BUILD)/congestion.log; false; }
	python3 flow/common/congestion_map.py --def $(TOP_2_0_BUILD)/placed.def \
	    --lef $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef --lef $(TOP_2_0_VIEWS)/eq_slice.lef \
	    --report $(TOP_2_0_BUILD)/place_congestion.rpt --scale 0.25 --out $@
	head -2 $(TOP_2_0_BUILD)/place_endpoints.txt

# Clock trunk and trees, setup and hold repair
clock-top-2_0: $(TOP_2_0_BUILD)/clocked.def

$(TOP_2_0_BUILD)/clock_2_0.stamp: $(TOP_2_0_BUILD)/placed.def FORCE
	$(call write_stamp,$(TOP_2_0_BUILD)/placed.odb $(TOP_2_0_SDC) $(TOP_2_0_HOLD_SDC) $(TOP_2_0_COMMON) \
	    $(addprefix $(TOP_FLOW)/,clock_2_0.tcl clock_report.tcl hold.tcl),$(TOP_2_0_LAYOUT))

$(TOP_2_0_BUILD)/clocked.def: LAYOUT_THREADS = $(TOP_2_0_THREADS)
$(TOP_2_0_BUILD)/clocked.def: $(TOP_2_0_BUILD)/clock_2_0.stamp
	$(TOP_2_0_LAYOUT) $(TOP_FLOW)/clock_2_0.tcl > $(TOP_2_0_BUILD)/clock.log 2>&1 \
	    || { tail -40 $(TOP_2_0_BUILD)/clock.log; false; }
	head -4 $(TOP_2_0_BUILD)/clock_timing.txt
	grep flat $(TOP_2_0_BUILD)/clock_arrivals.txt

# Antenna diodes, global and detailed routing, fill, with a map of the
# gcell edges over capacity after the last global route
route-top-2_0: $(TOP_2_0_BUILD)/routed.def

$(TOP_2_0_BUILD)/route_2_0.stamp: $(TOP_2_0_BUILD)/clocked.def FORCE
	$(call write_stamp,$(TOP_2_0_BUILD)/clocked.odb $(TOP_2_0_SDC) $(TOP_2_0_HOLD_SDC) $(TOP_2_0_COMMON) \
	    $(addprefix $(TOP_FLOW)/,route_2_0.tcl clock_report.tcl hold.tcl),$(TOP_2_0_LAYOUT))

$(TOP_2_0_BUILD)/detailed.def: LAYOUT_THREADS = $(TOP_2_0_THREADS)
$(TOP_2_0_BUILD)/detailed.def: $(TOP_2_0_BUILD)/route_2_0.stamp flow/common/congestion_map.py
	$(TOP_2_0_LAYOUT) $(TOP_FLOW)/route_2_0.tcl > $(TOP_2_0_BUILD)/route.log 2>&1 \
	    || { tail -40 $(TOP_2_0_BUILD)/route.log; false; }
	python3 flow/common/congestion_map.py --def $@ \
	    --lef $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef --lef $(TOP_2_0_VIEWS)/eq_slice.lef \
	    --report $(TOP_2_0_BUILD)/congestion.rpt --scale 0.25 --out $(TOP_2_0_BUILD)/route_congestion.png
	sed -n '/^==/,/^tns min/p' $(TOP_2_0_BUILD)/route_timing.txt
	cat $(TOP_2_0_BUILD)/route_corners.txt

# Hold buffers on the routed top, for the endpoints that the route left
# under the ECO margin, with only their nets routed again
$(TOP_2_0_BUILD)/eco_2_0.stamp: $(TOP_2_0_BUILD)/detailed.def FORCE
	$(call write_stamp,$(TOP_2_0_BUILD)/detailed.odb $(TOP_2_0_SDC) $(TOP_2_0_HOLD_SDC) $(TOP_2_0_COMMON) \
	    $(addprefix $(TOP_FLOW)/,eco_2_0.tcl clock_report.tcl),$(TOP_2_0_LAYOUT))

$(TOP_2_0_BUILD)/routed.def: LAYOUT_THREADS = $(TOP_2_0_THREADS)
$(TOP_2_0_BUILD)/routed.def: $(TOP_2_0_BUILD)/eco_2_0.stamp
	$(TOP_2_0_LAYOUT) $(TOP_FLOW)/eco_2_0.tcl > $(TOP_2_0_BUILD)/eco.log 2>&1 \
	    || { tail -40 $(TOP_2_0_BUILD)/eco.log; false; }
	grep '^ECO hold buffers' $(TOP_2_0_BUILD)/eco.log
	cat $(TOP_2_0_BUILD)/eco_corners.txt

# Layout stream, merged with the cells, the FIFOs and the slice
TOP_2_0_STREAM = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_SRAM_DIR)/gds/$(TOP_2_0_FIFO).gds $(TOP_2_0_SLICE_GDS)

top-2_0: slice-2_0 $(TOP_2_0_BUILD)/diveq_top.gds

$(TOP_2_0_BUILD)/diveq_top.gds: $(TOP_2_0_BUILD)/routed.def $(TOP_2_0_STREAM) $(TOP_FLOW)/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(TOP_2_0_BUILD)/routed.def \
	    -rd lefs='$(TECH_LEF) $(TOP_2_0_LEFS)' -rd gds='$(TOP_2_0_STREAM)' -rd out=$@ \
	    -r $(TOP_FLOW)/gds.py > $(TOP_2_0_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_2_0_BUILD)/gds.log; false; }
	tail -2 $(TOP_2_0_BUILD)/gds.log

# Pictures of the placed and routed top and of its clock trees
TOP_2_0_PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) \
                  SLICE_LEF=$(TOP_2_0_VIEWS)/eq_slice.lef SLICE_SLOW_LIB= SLICE_FAST_LIB= TOP_SETTINGS=$(TOP_2_0_SETTINGS) \
                  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_2_0_BUILD)/picture.log 2>&1 \
                  || { tail -20 $(TOP_2_0_BUILD)/picture.log; false; }

picture-top-2_0: $(addprefix $(TOP_2_0_BUILD)/,placed.png routed.png clock_tree.png)

$(TOP_2_0_BUILD)/placed.png $(TOP_2_0_BUILD)/routed.png: $(TOP_2_0_BUILD)/%.png: $(TOP_2_0_BUILD)/%.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_NETS=all $(TOP_2_0_PICTURE)

$(TOP_2_0_BUILD)/clock_tree.png: $(TOP_2_0_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_NETS=clock $(TOP_2_0_PICTURE)

# Spare report of the routed top against its plan
spare-report-top-2_0: $(TOP_2_0_BUILD)/routed.def
	python3 checks/spare_report.py --def $< --plan $(TOP_2_0_SPARES) \
	    $(addprefix --lef ,$(TECH_LEF) $(TOP_2_0_LEFS)) --out $(TOP_2_0_BUILD)/spare_report.txt

endif

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

SLICE_2_0_SIGNOFF = eq_slice_2_0
TOP_2_0_SIGNOFF   = diveq_top_2_0
SLICE_2_0_FINAL   = $(SIGNOFF_OUT)/$(SLICE_2_0_SIGNOFF)/layout/final.v
TOP_2_0_FINAL     = $(SIGNOFF_OUT)/$(TOP_2_0_SIGNOFF)/layout/final.v
SIGNOFF_2_0_ARGS  = $(SIGNOFF_ARGS)

.PHONY: signoff-2_0 signoff-slice-2_0 signoff-top-2_0 checks-2_0 spare-report-2_0

# Both levels of release 2.0, the slice first since the top's levels check
# reads its report, then the own checks. make -k goes on past a failing
# level, so every result is seen.
signoff-2_0: signoff-slice-2_0 signoff-top-2_0 checks-2_0 bench-2_0 bench-2_0-netlists spare-report-2_0

signoff-slice-2_0: signoff-files-slice-2_0
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(SLICE_2_0_SIGNOFF).toml $(SIGNOFF_2_0_ARGS) --out $(SIGNOFF_OUT)/$(SLICE_2_0_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(SLICE_2_0_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(SLICE_2_0_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(SLICE_2_0_SIGNOFF).log

signoff-top-2_0: signoff-slice-2_0 top-2_0
	signoff run signoff/$(TOP_2_0_SIGNOFF).toml $(SIGNOFF_2_0_ARGS) --out $(SIGNOFF_OUT)/$(TOP_2_0_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(TOP_2_0_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(TOP_2_0_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(TOP_2_0_SIGNOFF).log

# The own checks on the routed levels of 2.0: four-state on the RTL and the
# final netlists, loop bound and branch latencies, utilization at the start,
# flat timing on the sign-off's parasitics, and scan shift through every
# chain, the spare flip-flops' included.
checks-2_0:
	$(MAKE) --no-print-directory check-xstate check-latency check-utilization check-flat-timing check-scan-shift \
	    CHECK_BUILD=build/checks_2_0 CHECK_DESIGN=designs/$(TOP_2_0_SIGNOFF).json TOP_FIFO=$(TOP_2_0_FIFO) \
	    SLICE_BUILD=$(SLICE_2_0_BUILD) TOP_BUILD=$(TOP_2_0_BUILD) SLICE_ABSTRACT=$(TOP_2_0_VIEWS) \
	    XSTATE_SLICE_NETLIST=$(SLICE_2_0_FINAL) XSTATE_TOP_NETLIST=$(TOP_2_0_FINAL) \
	    LATENCY_SLICE_NETLIST=$(SLICE_2_0_FINAL) LATENCY_TOP_NETLIST=$(TOP_2_0_FINAL) \
	    FLAT_SLICE_NETLIST=$(SLICE_2_0_FINAL) FLAT_TOP_NETLIST=$(TOP_2_0_FINAL) \
	    FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/$(SLICE_2_0_SIGNOFF)/parasitics/CORNER.spef \
	    FLAT_TOP_SPEF=$(SIGNOFF_OUT)/$(TOP_2_0_SIGNOFF)/parasitics/CORNER.spef \
	    FLAT_SDC_STEM=constraints/diveq_top_2_0 \
	    SCAN_SLICE_NETLIST=$(SLICE_2_0_FINAL) SCAN_TOP_NETLIST=$(TOP_2_0_FINAL)

# Spares of both routed levels against their plans
SPARE_2_0_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_VIEWS)/lef/$(SLICE_SRAM).lef \
                 $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef $(TOP_2_0_VIEWS)/eq_slice.lef

spare-report-2_0:
	@mkdir -p $(RELEASE_2_0_BUILD)/spares
	python3 checks/spare_report.py --def $(SLICE_2_0_BUILD)/final.def --plan $(SLICE_2_0_SPARES) \
	    $(addprefix --lef ,$(SPARE_2_0_LEFS)) --out $(RELEASE_2_0_BUILD)/spares/eq_slice.txt
	python3 checks/spare_report.py --def $(TOP_2_0_BUILD)/routed.def --plan $(TOP_2_0_SPARES) \
	    $(addprefix --lef ,$(SPARE_2_0_LEFS)) --out $(RELEASE_2_0_BUILD)/spares/diveq_top.txt

# The README's picture of the routed 2.0 top, committed with this rule as
# its generator
doc/layout_2_0.png: $(TOP_2_0_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_NETS=all PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(TOP_2_0_VIEWS)/eq_slice.lef \
	    SLICE_SLOW_LIB= SLICE_FAST_LIB= TOP_SETTINGS=$(TOP_2_0_SETTINGS) openroad -no_splash -exit $(TOP_FLOW)/picture.tcl \
	    > $(TOP_2_0_BUILD)/picture_doc.log 2>&1 || { tail -20 $(TOP_2_0_BUILD)/picture_doc.log; false; }

# The README's picture of the routed 2.0 slice, committed with this rule as
# its generator
doc/layout_slice_2_0.png: $(SLICE_2_0_BUILD)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(TECH_LEF) $(SLICE_LEFS)' LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_WIDTH=1000 \
	    openroad -no_splash -exit flow/common/picture.tcl > $(SLICE_2_0_BUILD)/picture_doc.log 2>&1 \
	    || { tail -20 $(SLICE_2_0_BUILD)/picture_doc.log; false; }
