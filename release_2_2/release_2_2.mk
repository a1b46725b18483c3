# ============================================================================
# release_2_2.mk : release 2.2, the mends of slice and top
# ============================================================================

include checks/flat_2_2.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Release 2.2 is a new run of both levels from its own sources, with the
# flow, scripts, constraints, settings and spare plans of release 2.0.
# RELEASE_2_2_RTL may name a frozen copy of the RTL for one layout run.
RELEASE_2_2_RTL   = release_2_2/rtl
RELEASE_2_2_BUILD = build/release_2_2

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

# The slice runs the sub-make of the 2.0 slice in a folder of its own. The
# package comes first, ahead of the modules that import it.
SLICE_2_2_BUILD = build/eq_slice_2_2
SLICE_2_2_RTL   = $(RELEASE_2_2_RTL)/slice_pkg.sv $(RELEASE_2_2_RTL)/eq_slice.sv \
                  $(filter-out $(RELEASE_2_2_RTL)/slice_pkg.sv,$(sort $(wildcard $(RELEASE_2_2_RTL)/slice_*.sv))) \
                  $(addprefix $(RELEASE_2_2_RTL)/,sram_1p_64x64.sv clock_gate.sv sync_cell.sv)

# The settings of 2.0 derive the outline from the synthesized cell area,
# which moves with every change of the RTL. The outline of the 2.0 slice is
# given on the command line instead, so that the pins, which are placed
# from the outline, stay those of release 2.0. The layout, the views, the
# sign-off and the hand-off read the 2.2 constraints, which source those of
# 2.0 (config_2_2.mk).
SLICE_2_2_DIE_AREA  = 0 0 1568.64 544.32
SLICE_2_2_CORE_AREA = 4.80 7.56 1563.84 536.76

SLICE_2_2 = $(SLICE_2_0) SLICE_BUILD=$(SLICE_2_2_BUILD) SLICE_RTL='$(SLICE_2_2_RTL)' \
            DIE_AREA='$(SLICE_2_2_DIE_AREA)' CORE_AREA='$(SLICE_2_2_CORE_AREA)' \
            SLICE_CONFIG=flow/eq_slice/config_2_2.mk SLICE_SDC=constraints/eq_slice_2_2.sdc \
            SLICE_VIEW_SDC=constraints/eq_slice_2_2_views.sdc \
            SLICE_FLOORPLAN_SCRIPTS='$$(SLICE_CONFIG) $$(addprefix flow/eq_slice/,outline.py macros.tcl macros_2_0.tcl pdn.tcl pins.tcl) \
                $$(addprefix flow/common/,make_tracks.tcl scan_swap.tcl tapcell.tcl write_def.tcl) flow/eq_slice/config_2_0.mk \
                flow/eq_slice/config_1_3.mk flow/eq_slice/config_1_2.mk flow/eq_slice/config.mk flow/eq_slice/parasitics_2_0.tcl \
                constraints/eq_slice_2_0.sdc'

.PHONY: synth-slice-2_2 place-slice-2_2 grt-slice-2_2 slice-2_2 signoff-files-slice-2_2

synth-slice-2_2:
	$(SLICE_2_2) synth-eq_slice

place-slice-2_2:
	$(SLICE_2_2) place-eq_slice

grt-slice-2_2:
	$(SLICE_2_2) grt-eq_slice

slice-2_2:
	$(SLICE_2_2) final-eq_slice views-eq_slice

signoff-files-slice-2_2: slice-2_2
	$(SLICE_2_2) signoff-files-eq_slice

# The floorplan's stamp does not see the command line, so the outline is
# kept in a file, rewritten only when it changes, that the floorplan follows.
$(SLICE_2_2_BUILD)/outline.txt: FORCE
	@mkdir -p $(@D)
	@echo 'die $(SLICE_2_2_DIE_AREA) core $(SLICE_2_2_CORE_AREA)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SLICE_2_2_BUILD)/floorplan.def: $(SLICE_2_2_BUILD)/outline.txt

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top is synthesized by the generic target, and laid out by the stage
# scripts of 2.0, in a folder of its own, with the views and stream of the
# 2.2 slice. Its constraints are those of 2.0 with the north slices'
# test_mode pins held in each mode, since the 2.2 slice reads test_mode.
TOP_2_2_BUILD    = build/diveq_top_2_2
TOP_2_2_RTL      = $(RELEASE_2_2_RTL)/diveq_top.sv $(sort $(wildcard $(RELEASE_2_2_RTL)/top_*.sv)) \
                   $(addprefix $(RELEASE_2_2_RTL)/,sram_2p_512x32.sv sync_cell.sv clock_gate.sv)
TOP_2_2_NETLIST  = $(TOP_2_2_BUILD)/synth/diveq_top.v
TOP_2_2_SDC      = constraints/diveq_top_2_2_func.sdc
TOP_2_2_HOLD_SDC = constraints/diveq_top_2_2.sdc
TOP_2_2_SDCS     = $(TOP_2_2_SDC) $(TOP_2_2_HOLD_SDC) $(TOP_2_0_HOLD_SDC)

# Thread count pinned for a repeatable layout
TOP_2_2_THREADS = 8

# TOP_2_2_VIEWS and TOP_2_2_SLICE_GDS may name the views and stream of an
# earlier slice, for a layout made before the 2.2 slice is routed.
TOP_2_2_VIEWS     ?= $(SLICE_2_2_BUILD)/abstract
TOP_2_2_SLICE_GDS ?= $(SLICE_2_2_BUILD)/eq_slice.gds

TOP_2_2 = $(TOP_2_0) TOP_BUILD=$(TOP_2_2_BUILD) TOP_RTL='$(TOP_2_2_RTL)' TOP_SDC=$(TOP_2_2_SDC) \
          TOP_HOLD_SDC=$(TOP_2_2_HOLD_SDC) SLICE_ABSTRACT=$(TOP_2_2_VIEWS) TOP_SLICE_GDS=$(TOP_2_2_SLICE_GDS) \
          LAYOUT_THREADS=$(TOP_2_2_THREADS)

# The generic checks take the placement of 2.2 as it stands.
TOP_2_2_LATER = $(TOP_2_2) -o $(TOP_2_2_BUILD)/floorplan.odb -o $(TOP_2_2_BUILD)/placed.odb

TOP_2_2_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(TOP_2_2_VIEWS)/eq_slice.lef \
                 SLICE_SLOW_LIB=$(TOP_2_2_VIEWS)/eq_slice_slow.lib SLICE_FAST_LIB=$(TOP_2_2_VIEWS)/eq_slice_fast.lib \
                 NETLIST=$(TOP_2_2_NETLIST) SDC_FILE=$(TOP_2_2_SDC) HOLD_SDC_FILE=$(TOP_2_2_HOLD_SDC) \
                 RESULTS_DIR=$(TOP_2_2_BUILD) TOP_SETTINGS=$(TOP_2_0_SETTINGS) SPARE_PLAN=$(TOP_2_0_SPARES) $(layout)
TOP_2_2_LEFS   = $(CELL_LEF) $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef $(TOP_2_2_VIEWS)/eq_slice.lef

.PHONY: synth-top-2_2 floorplan-top-2_2 place-top-2_2 grt-top-2_2 ci-top-2_2 clock-top-2_2 route-top-2_2 top-2_2 \
        picture-top-2_2

synth-top-2_2:
	$(TOP_2_2) synth-diveq_top

# Floorplan rules and the starting utilization of the placed top
ci-top-2_2: place-top-2_2
	$(TOP_2_2_LATER) ci-diveq_top

# The generic stage rules name the same files in the sub-make that
# synthesizes the top, so these rules stand only outside it.
ifneq ($(TOP_BUILD),$(TOP_2_2_BUILD))

floorplan-top-2_2: $(TOP_2_2_BUILD)/floorplan.def

$(TOP_2_2_BUILD)/floorplan_2_2.stamp: synth-top-2_2 FORCE
	$(call write_stamp,$(TOP_2_2_NETLIST) $(TOP_2_2_SDCS) $(TOP_2_2_LEFS) $(TOP_2_2_VIEWS)/eq_slice_fast.lib \
	    $(TOP_2_0_FLOORPLAN_SCRIPTS),$(TOP_2_2_LAYOUT))

$(TOP_2_2_BUILD)/floorplan.def: LAYOUT_THREADS = $(TOP_2_2_THREADS)
$(TOP_2_2_BUILD)/floorplan.def: $(TOP_2_2_BUILD)/floorplan_2_2.stamp
	$(TOP_2_2_LAYOUT) $(TOP_FLOW)/floorplan_2_0.tcl > $(TOP_2_2_BUILD)/floorplan.log 2>&1 \
	    || { tail -40 $(TOP_2_2_BUILD)/floorplan.log; false; }
	cat $(TOP_2_2_BUILD)/floorplan.txt

# Placement, scan chains and repair
place-top-2_2: $(TOP_2_2_BUILD)/placed.def

$(TOP_2_2_BUILD)/place_2_2.stamp: $(TOP_2_2_BUILD)/floorplan.def FORCE
	$(call write_stamp,$(TOP_2_2_BUILD)/floorplan.odb $(TOP_2_2_SDCS) $(TOP_2_0_COMMON) \
	    $(addprefix $(TOP_FLOW)/,place_2_0.tcl scan_stitch.tcl) $(SPARE_SCRIPTS) $(TOP_2_0_SPARES),$(TOP_2_2_LAYOUT))

$(TOP_2_2_BUILD)/placed.def: LAYOUT_THREADS = $(TOP_2_2_THREADS)
$(TOP_2_2_BUILD)/placed.def: $(TOP_2_2_BUILD)/place_2_2.stamp
	$(TOP_2_2_LAYOUT) $(TOP_FLOW)/place_2_0.tcl > $(TOP_2_2_BUILD)/place.log 2>&1 \
	    || { tail -40 $(TOP_2_2_BUILD)/place.log; false; }
	head -3 $(TOP_2_2_BUILD)/place_timing.txt

# Global route of the placed top, with a map of the gcell edges over
# capacity
grt-top-2_2: $(TOP_2_2_BUILD)/place_congestion.png

$(TOP_2_2_BUILD)/place_congestion.stamp: $(TOP_2_2_BUILD)/placed.def FORCE
	$(call write_stamp,$(TOP_2_2_BUILD)/placed.odb $(TOP_2_2_SDCS) $(TOP_2_0_COMMON) \
	    $(TOP_FLOW)/congestion_2_0.tcl,$(TOP_2_2_LAYOUT))

$(TOP_2_2_BUILD)/place_congestion.png: LAYOUT_THREADS = $(TOP_2_2_THREADS)
$(TOP_2_2_BUILD)/place_congestion.png: $(TOP_2_2_BUILD)/place_congestion.stamp flow/common/congestion_map.py
	$(TOP_2_2_LAYOUT) $(TOP_FLOW)/congestion_2_0.tcl > $(TOP_2_2_BUILD)/congestion.log 2>&1 \
	    || { tail -40 $(TOP_2_2_BUILD)/congestion.log; false; }
	python3 flow/common/congestion_map.py --def $(TOP_2_2_BUILD)/placed.def \
	    --lef $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef --lef $(TOP_2_2_VIEWS)/eq_slice.lef \
	    --report $(TOP_2_2_BUILD)/place_congestion.rpt --scale 0.25 --out $@
	head -2 $(TOP_2_2_BUILD)/place_endpoints.txt

# Clock trunk and trees, setup and hold repair
clock-top-2_2: $(TOP_2_2_BUILD)/clocked.def

$(TOP_2_2_BUILD)/clock_2_2.stamp: $(TOP_2_2_BUILD)/placed.def FORCE
	$(call write_stamp,$(TOP_2_2_BUILD)/placed.odb $(TOP_2_2_SDCS) $(TOP_2_0_COMMON) \
	    $(addprefix $(TOP_FLOW)/,clock_2_0.tcl clock_report.tcl hold.tcl),$(TOP_2_2_LAYOUT))

$(TOP_2_2_BUILD)/clocked.def: LAYOUT_THREADS = $(TOP_2_2_THREADS)
$(TOP_2_2_BUILD)/clocked.def: $(TOP_2_2_BUILD)/clock_2_2.stamp
	$(TOP_2_2_LAYOUT) $(TOP_FLOW)/clock_2_0.tcl > $(TOP_2_2_BUILD)/clock.log 2>&1 \
	    || { tail -40 $(TOP_2_2_BUILD)/clock.log; false; }
	head -4 $(TOP_2_2_BUILD)/clock_timing.txt
	grep flat $(TOP_2_2_BUILD)/clock_arrivals.txt

# Antenna diodes, global and detailed routing, fill, with a map of the
# gcell edges over capacity after the last global route
route-top-2_2: $(TOP_2_2_BUILD)/routed.def

$(TOP_2_2_BUILD)/route_2_2.stamp: $(TOP_2_2_BUILD)/clocked.def FORCE
	$(call write_stamp,$(TOP_2_2_BUILD)/clocked.odb $(TOP_2_2_SDCS) $(TOP_2_0_COMMON) \
	    $(addprefix $(TOP_FLOW)/,route_2_0.tcl clock_report.tcl hold.tcl),$(TOP_2_2_LAYOUT))

$(TOP_2_2_BUILD)/detailed.def: LAYOUT_THREADS = $(TOP_2_2_THREADS)
$(TOP_2_2_BUILD)/detailed.def: $(TOP_2_2_BUILD)/route_2_2.stamp flow/common/congestion_map.py
	$(TOP_2_2_LAYOUT) $(TOP_FLOW)/route_2_0.tcl > $(TOP_2_2_BUILD)/route.log 2>&1 \
	    || { tail -40 $(TOP_2_2_BUILD)/route.log; false; }
	python3 flow/common/congestion_map.py --def $@ \
	    --lef $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef --lef $(TOP_2_2_VIEWS)/eq_slice.lef \
	    --report $(TOP_2_2_BUILD)/congestion.rpt --scale 0.25 --out $(TOP_2_2_BUILD)/route_congestion.png
	sed -n '/^==/,/^tns min/p' $(TOP_2_2_BUILD)/route_timing.txt
	cat $(TOP_2_2_BUILD)/route_corners.txt

# Hold buffers on the routed top, for the endpoints that the route left
# under the ECO margin, with only their nets routed again
$(TOP_2_2_BUILD)/eco_2_2.stamp: $(TOP_2_2_BUILD)/detailed.def FORCE
	$(call write_stamp,$(TOP_2_2_BUILD)/detailed.odb $(TOP_2_2_SDCS) $(TOP_2_0_COMMON) \
	    $(addprefix $(TOP_FLOW)/,eco_2_0.tcl clock_report.tcl),$(TOP_2_2_LAYOUT))

$(TOP_2_2_BUILD)/routed.def: LAYOUT_THREADS = $(TOP_2_2_THREADS)
$(TOP_2_2_BUILD)/routed.def: $(TOP_2_2_BUILD)/eco_2_2.stamp
	$(TOP_2_2_LAYOUT) $(TOP_FLOW)/eco_2_0.tcl > $(TOP_2_2_BUILD)/eco.log 2>&1 \
	    || { tail -40 $(TOP_2_2_BUILD)/eco.log; false; }
	grep '^ECO hold buffers' $(TOP_2_2_BUILD)/eco.log
	cat $(TOP_2_2_BUILD)/eco_corners.txt

# Layout stream, merged with the cells, the FIFOs and the slice
TOP_2_2_STREAM = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_SRAM_DIR)/gds/$(TOP_2_0_FIFO).gds $(TOP_2_2_SLICE_GDS)

top-2_2: slice-2_2 $(TOP_2_2_BUILD)/diveq_top.gds

$(TOP_2_2_BUILD)/diveq_top.gds: $(TOP_2_2_BUILD)/routed.def $(TOP_2_2_STREAM) $(TOP_FLOW)/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(TOP_2_2_BUILD)/routed.def \
	    -rd lefs='$(TECH_LEF) $(TOP_2_2_LEFS)' -rd gds='$(TOP_2_2_STREAM)' -rd out=$@ \
	    -r $(TOP_FLOW)/gds.py > $(TOP_2_2_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_2_2_BUILD)/gds.log; false; }
	tail -2 $(TOP_2_2_BUILD)/gds.log

# Pictures of the placed and routed top and of its clock trees
TOP_2_2_PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) \
                  SLICE_LEF=$(TOP_2_2_VIEWS)/eq_slice.lef SLICE_SLOW_LIB= SLICE_FAST_LIB= TOP_SETTINGS=$(TOP_2_0_SETTINGS) \
                  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_2_2_BUILD)/picture.log 2>&1 \
                  || { tail -20 $(TOP_2_2_BUILD)/picture.log; false; }

picture-top-2_2: $(addprefix $(TOP_2_2_BUILD)/,placed.png routed.png clock_tree.png)

$(TOP_2_2_BUILD)/placed.png $(TOP_2_2_BUILD)/routed.png: $(TOP_2_2_BUILD)/%.png: $(TOP_2_2_BUILD)/%.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_NETS=all $(TOP_2_2_PICTURE)

$(TOP_2_2_BUILD)/clock_tree.png: $(TOP_2_2_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_NETS=clock $(TOP_2_2_PICTURE)

endif

# The README's pictures of the routed 2.2 top and slice, committed with
# these rules as their generator
doc/layout_2_2.png: $(TOP_2_2_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_NETS=all PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(TOP_2_2_VIEWS)/eq_slice.lef \
	    SLICE_SLOW_LIB= SLICE_FAST_LIB= TOP_SETTINGS=$(TOP_2_0_SETTINGS) openroad -no_splash -exit $(TOP_FLOW)/picture.tcl \
	    > $(TOP_2_2_BUILD)/picture_doc.log 2>&1 || { tail -20 $(TOP_2_2_BUILD)/picture_doc.log; false; }

doc/layout_slice_2_2.png: $(SLICE_2_2_BUILD)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(TECH_LEF) $(SLICE_LEFS)' LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_WIDTH=1000 \
	    openroad -no_splash -exit flow/common/picture.tcl > $(SLICE_2_2_BUILD)/picture_doc.log 2>&1 \
	    || { tail -20 $(SLICE_2_2_BUILD)/picture_doc.log; false; }

# ----------------------------------------------------------------------------
# Slice views for the top's sign-off
# ----------------------------------------------------------------------------

# Timing views of the slice, one session a corner, written from the layout
# and parasitics that the slice's sign-off judged, as the hand-off writes
# them. The layout of the top reads the views of the routed slice.
SLICE_2_2_SIGNOFF = eq_slice_2_2
SLICE_2_2_SIGNED  = $(SIGNOFF_OUT)/$(SLICE_2_2_SIGNOFF)
TOP_2_2_SIGNED_VIEWS = $(TOP_2_2_BUILD)/slice_views

.PHONY: slice-views-2_2

slice-views-2_2: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_2_2_SIGNED_VIEWS)/eq_slice_$(corner).lib)

# The slice's sign-off must have run: a missing input stops the stamp.
.PRECIOUS: $(TOP_2_2_SIGNED_VIEWS)/eq_slice_%.stamp

$(TOP_2_2_SIGNED_VIEWS)/eq_slice_%.stamp: FORCE
	$(call write_stamp,$(SLICE_2_2_SIGNED)/layout/final.def $(call handoff_spef,$(SLICE_2_2_SIGNED),$*) \
	    $(call handoff_slice_libs,$*) $(HANDOFF_SLICE_LEFS) flow/handoff/timing_model.tcl \
	    constraints/eq_slice_2_2_views.sdc constraints/eq_slice_2_2.sdc constraints/eq_slice_2_0.sdc,$*)

$(TOP_2_2_SIGNED_VIEWS)/eq_slice_%.lib: $(TOP_2_2_SIGNED_VIEWS)/eq_slice_%.stamp
	HANDOFF_LIBRARY=eq_slice_$* HANDOFF_LEFS='$(HANDOFF_SLICE_LEFS)' HANDOFF_LIBS='$(call handoff_slice_libs,$*)' \
	    HANDOFF_DEF=$(SLICE_2_2_SIGNED)/layout/final.def HANDOFF_SPEF=$(call handoff_spef,$(SLICE_2_2_SIGNED),$*) \
	    HANDOFF_SDC=constraints/eq_slice_2_2_views.sdc HANDOFF_WORK=$(@D) HANDOFF_OUT=$@ \
	    $(handoff_layout) flow/handoff/timing_model.tcl > $(@D)/eq_slice_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/eq_slice_$*.log; false; }

# ----------------------------------------------------------------------------
# Early sign-off of the placed levels
# ----------------------------------------------------------------------------

# The top's timing views of the slice are those that its layout reads,
# since the slice has no sign-off yet.
SIGNOFF_2_2_EARLY = build/signoff_early

.PHONY: early-slice-2_2 early-top-2_2

early-slice-2_2: place-slice-2_2
	@mkdir -p $(SIGNOFF_2_2_EARLY)
	signoff run signoff/$(SLICE_2_2_SIGNOFF).toml --early $(SLICE_2_2_BUILD)/place.def \
	    --out $(SIGNOFF_2_2_EARLY)/$(SLICE_2_2_SIGNOFF) > $(SIGNOFF_2_2_EARLY)/$(SLICE_2_2_SIGNOFF).log 2>&1 \
	    || { tail -30 $(SIGNOFF_2_2_EARLY)/$(SLICE_2_2_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_2_2_EARLY)/$(SLICE_2_2_SIGNOFF).log

early-top-2_2: place-top-2_2
	@mkdir -p $(SIGNOFF_2_2_EARLY)
	signoff run signoff/$(TOP_2_2_SIGNOFF).toml --early $(TOP_2_2_BUILD)/placed.def -D slice_views=$(TOP_2_2_VIEWS) \
	    --out $(SIGNOFF_2_2_EARLY)/$(TOP_2_2_SIGNOFF) > $(SIGNOFF_2_2_EARLY)/$(TOP_2_2_SIGNOFF).log 2>&1 \
	    || { tail -30 $(SIGNOFF_2_2_EARLY)/$(TOP_2_2_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_2_2_EARLY)/$(TOP_2_2_SIGNOFF).log

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

TOP_2_2_SIGNOFF  = diveq_top_2_2
SLICE_2_2_FINAL  = $(SLICE_2_2_SIGNED)/layout/final.v
TOP_2_2_FINAL    = $(SIGNOFF_OUT)/$(TOP_2_2_SIGNOFF)/layout/final.v
SIGNOFF_2_2_ARGS = $(SIGNOFF_ARGS)

.PHONY: signoff-2_2 signoff-slice-2_2 signoff-top-2_2 checks-2_2 checks-levels-2_2 flat-views-2_2 flat-timing-2_2 \
        spare-report-2_2

# Both levels of release 2.2, then the own checks, benches and reports. The
# slice comes first, since the top's levels check reads its report and the
# top's timing views of the slice are written from its sign-off. make -k
# goes on past a failing level, so every result is seen.
signoff-2_2: signoff-slice-2_2 signoff-top-2_2 checks-2_2 bench-2_2 bench-2_2-netlists spare-report-2_2

# Each level is compared with the routed 2.0 level that it keeps the
# floorplan of, so that layout is made first if it is missing.
signoff-slice-2_2: signoff-files-slice-2_2 slice-2_0
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(SLICE_2_2_SIGNOFF).toml $(SIGNOFF_2_2_ARGS) --out $(SLICE_2_2_SIGNED) \
	    > $(SLICE_2_2_SIGNED).log 2>&1 || { tail -30 $(SLICE_2_2_SIGNED).log; false; }
	tail -1 $(SLICE_2_2_SIGNED).log

signoff-top-2_2: signoff-slice-2_2 top-2_2 top-2_0 slice-views-2_2
	signoff run signoff/$(TOP_2_2_SIGNOFF).toml $(SIGNOFF_2_2_ARGS) --out $(SIGNOFF_OUT)/$(TOP_2_2_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(TOP_2_2_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(TOP_2_2_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(TOP_2_2_SIGNOFF).log

# The own checks as for release 2.0: four-state on the RTL and the final
# netlists, loop bound and branch latencies, utilization at the start, and
# scan shift through every chain, the spare flip-flops' included. Flat
# timing reads the hand-off's written files as for release 2.1.
checks-2_2: checks-levels-2_2 flat-timing-2_2

checks-levels-2_2:
	$(MAKE) --no-print-directory check-xstate check-latency check-utilization check-scan-shift \
	    CHECK_BUILD=build/checks_2_2 CHECK_DESIGN=designs/$(TOP_2_2_SIGNOFF).json TOP_FIFO=$(TOP_2_0_FIFO) \
	    SLICE_BUILD=$(SLICE_2_2_BUILD) TOP_BUILD=$(TOP_2_2_BUILD) SLICE_ABSTRACT=$(TOP_2_2_VIEWS) \
	    XSTATE_SLICE_NETLIST=$(SLICE_2_2_FINAL) XSTATE_TOP_NETLIST=$(TOP_2_2_FINAL) \
	    LATENCY_SLICE_NETLIST=$(SLICE_2_2_FINAL) LATENCY_TOP_NETLIST=$(TOP_2_2_FINAL) \
	    SCAN_SLICE_NETLIST=$(SLICE_2_2_FINAL) SCAN_TOP_NETLIST=$(TOP_2_2_FINAL)

# The hand-off's own rules write the flat netlist, the parasitics and each
# mode's constraints from the signed-off levels, without its demand for a
# clean commit.
FLAT_2_2_VIEWS = build/checks_2_2/handoff
FLAT_2_2_FILES = diveq_top_flat.v diveq_top_func.sdc diveq_top_shift.sdc \
                 $(foreach corner,slow fast,eq_slice_$(corner).spef diveq_top_$(corner).spef)

flat-views-2_2:
	$(MAKE) --no-print-directory HANDOFF_RELEASE=2.2 HANDOFF_CLEAN= HANDOFF=$(FLAT_2_2_VIEWS) \
	    HANDOFF_WORK=$(FLAT_2_2_VIEWS)_work $(addprefix $(FLAT_2_2_VIEWS)/,$(FLAT_2_2_FILES))

flat-timing-2_2: flat-views-2_2
	$(MAKE) --no-print-directory check-flat-timing-2_2 FLAT_2_2_HANDOFF=$(FLAT_2_2_VIEWS)

# Spares of both routed levels against the plans of 2.0
SPARE_2_2_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_VIEWS)/lef/$(SLICE_SRAM).lef \
                 $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef $(TOP_2_2_VIEWS)/eq_slice.lef

spare-report-2_2:
	@mkdir -p $(RELEASE_2_2_BUILD)/spares
	python3 checks/spare_report.py --def $(SLICE_2_2_BUILD)/final.def --plan $(SLICE_2_0_SPARES) \
	    $(addprefix --lef ,$(SPARE_2_2_LEFS)) --out $(RELEASE_2_2_BUILD)/spares/eq_slice.txt
	python3 checks/spare_report.py --def $(TOP_2_2_BUILD)/routed.def --plan $(TOP_2_0_SPARES) \
	    $(addprefix --lef ,$(SPARE_2_2_LEFS)) --out $(RELEASE_2_2_BUILD)/spares/diveq_top.txt
