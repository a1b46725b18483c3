# ============================================================================
# release_2_4.mk : release 2.4, both levels anew
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Release 2.4 mends the slice's request numbers and lays out both levels
# anew from its own sources: the slice with the floorplan, outline, pins,
# constraints and settings of the 2.2 slice, and the top with those of the
# 2.3 top. RELEASE_2_4_RTL may name a frozen copy of the RTL for one layout
# run.
RELEASE_2_4_RTL   = release_2_4/rtl
RELEASE_2_4_BUILD = build/release_2_4

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

# The slice runs the sub-make of the 2.0 slice in a folder of its own, with
# the outline and constraints of the 2.2 slice and its configuration, to
# which config_2_4.mk adds the scan order of the reset synchronizer. The
# package comes first, ahead of the modules that import it.
SLICE_2_4_BUILD = build/eq_slice_2_4
SLICE_2_4_RTL   = $(RELEASE_2_4_RTL)/slice_pkg.sv $(RELEASE_2_4_RTL)/eq_slice.sv \
                  $(filter-out $(RELEASE_2_4_RTL)/slice_pkg.sv,$(sort $(wildcard $(RELEASE_2_4_RTL)/slice_*.sv))) \
                  $(addprefix $(RELEASE_2_4_RTL)/,sram_1p_64x64.sv clock_gate.sv sync_cell.sv)

SLICE_2_4 = $(SLICE_2_0) SLICE_BUILD=$(SLICE_2_4_BUILD) SLICE_RTL='$(SLICE_2_4_RTL)' \
            DIE_AREA='$(SLICE_2_2_DIE_AREA)' CORE_AREA='$(SLICE_2_2_CORE_AREA)' \
            SLICE_CONFIG=flow/eq_slice/config_2_4.mk SLICE_SDC=constraints/eq_slice_2_2.sdc \
            SLICE_VIEW_SDC=constraints/eq_slice_2_2_views.sdc \
            SLICE_FLOORPLAN_SCRIPTS='$$(SLICE_CONFIG) $$(addprefix flow/eq_slice/,outline.py macros.tcl macros_2_0.tcl pdn.tcl pins.tcl) \
                $$(addprefix flow/common/,make_tracks.tcl scan_swap.tcl tapcell.tcl write_def.tcl) flow/eq_slice/config_2_2.mk flow/eq_slice/config_2_0.mk \
                flow/eq_slice/config_1_3.mk flow/eq_slice/config_1_2.mk flow/eq_slice/config.mk flow/eq_slice/parasitics_2_0.tcl \
                constraints/eq_slice_2_0.sdc'

.PHONY: synth-slice-2_4 place-slice-2_4 grt-slice-2_4 slice-2_4 signoff-files-slice-2_4

synth-slice-2_4:
	$(SLICE_2_4) synth-eq_slice

place-slice-2_4:
	$(SLICE_2_4) place-eq_slice

grt-slice-2_4:
	$(SLICE_2_4) grt-eq_slice

slice-2_4:
	$(SLICE_2_4) final-eq_slice views-eq_slice

signoff-files-slice-2_4: slice-2_4
	$(SLICE_2_4) signoff-files-eq_slice

# The floorplan's stamp does not see the command line, so the outline is
# kept in a file, rewritten only when it changes, that the floorplan follows.
$(SLICE_2_4_BUILD)/outline.txt: FORCE
	@mkdir -p $(@D)
	@echo 'die $(SLICE_2_2_DIE_AREA) core $(SLICE_2_2_CORE_AREA)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SLICE_2_4_BUILD)/floorplan.def: $(SLICE_2_4_BUILD)/outline.txt

doc/layout_slice_2_4.png: $(SLICE_2_4_BUILD)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS='$(TECH_LEF) $(SLICE_LEFS)' LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_WIDTH=1000 \
	    openroad -no_splash -exit flow/common/picture.tcl > $(SLICE_2_4_BUILD)/picture_doc.log 2>&1 \
	    || { tail -20 $(SLICE_2_4_BUILD)/picture_doc.log; false; }

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top is synthesized by the generic target and laid out by the stage
# scripts of 2.0, as the 2.2 and 2.3 tops are, on the 2.2 constraints, with
# the views and stream of the 2.4 slice. The settings of 2.4 source those of
# 2.3 and set the placer's routability target.
TOP_2_4_BUILD     = build/diveq_top_2_4
TOP_2_4_RTL       = $(RELEASE_2_4_RTL)/diveq_top.sv $(sort $(wildcard $(RELEASE_2_4_RTL)/top_*.sv)) \
                    $(addprefix $(RELEASE_2_4_RTL)/,sram_2p_512x32.sv sync_cell.sv clock_gate.sv)
TOP_2_4_NETLIST   = $(TOP_2_4_BUILD)/synth/diveq_top.v
TOP_2_4_SETTINGS  = flow/diveq_top/settings_2_4.tcl
TOP_2_4_VIEWS     ?= $(SLICE_2_4_BUILD)/abstract
TOP_2_4_SLICE_GDS ?= $(SLICE_2_4_BUILD)/eq_slice.gds

# Thread count pinned for a repeatable layout
TOP_2_4_THREADS = 8

TOP_2_4 = $(TOP_2_0) TOP_BUILD=$(TOP_2_4_BUILD) TOP_RTL='$(TOP_2_4_RTL)' TOP_SDC=$(TOP_2_2_SDC) \
          TOP_HOLD_SDC=$(TOP_2_2_HOLD_SDC) SLICE_ABSTRACT=$(TOP_2_4_VIEWS) TOP_SLICE_GDS=$(TOP_2_4_SLICE_GDS) \
          TOP_SETTINGS=$(TOP_2_4_SETTINGS) LAYOUT_THREADS=$(TOP_2_4_THREADS)

# The generic checks take the placement of 2.4 as it stands.
TOP_2_4_LATER = $(TOP_2_4) -o $(TOP_2_4_BUILD)/floorplan.odb -o $(TOP_2_4_BUILD)/placed.odb

TOP_2_4_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(TOP_2_4_VIEWS)/eq_slice.lef \
                 SLICE_SLOW_LIB=$(TOP_2_4_VIEWS)/eq_slice_slow.lib SLICE_FAST_LIB=$(TOP_2_4_VIEWS)/eq_slice_fast.lib \
                 NETLIST=$(TOP_2_4_NETLIST) SDC_FILE=$(TOP_2_2_SDC) HOLD_SDC_FILE=$(TOP_2_2_HOLD_SDC) \
                 RESULTS_DIR=$(TOP_2_4_BUILD) TOP_SETTINGS=$(TOP_2_4_SETTINGS) SPARE_PLAN=$(TOP_2_0_SPARES) $(layout)
TOP_2_4_LEFS   = $(CELL_LEF) $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef $(TOP_2_4_VIEWS)/eq_slice.lef

# Every stage reads the settings files of 2.0, 2.3 and 2.4.
TOP_2_4_COMMON            = $(TOP_2_0_COMMON) $(TOP_2_3_SETTINGS) $(TOP_2_4_SETTINGS)
TOP_2_4_FLOORPLAN_SCRIPTS = $(TOP_2_0_FLOORPLAN_SCRIPTS) $(TOP_2_3_SETTINGS) $(TOP_2_4_SETTINGS)

.PHONY: synth-top-2_4 floorplan-top-2_4 place-top-2_4 grt-top-2_4 ci-top-2_4 clock-top-2_4 route-top-2_4 top-2_4 \
        picture-top-2_4

synth-top-2_4:
	$(TOP_2_4) synth-diveq_top

# Floorplan rules and the starting utilization of the placed top
ci-top-2_4: place-top-2_4
	$(TOP_2_4_LATER) ci-diveq_top

# The generic stage rules name the same files in the sub-make that
# synthesizes the top, so these rules stand only outside it.
ifneq ($(TOP_BUILD),$(TOP_2_4_BUILD))

floorplan-top-2_4: $(TOP_2_4_BUILD)/floorplan.def

$(TOP_2_4_BUILD)/floorplan_2_4.stamp: synth-top-2_4 FORCE
	$(call write_stamp,$(TOP_2_4_NETLIST) $(TOP_2_2_SDCS) $(TOP_2_4_LEFS) $(TOP_2_4_VIEWS)/eq_slice_fast.lib \
	    $(TOP_2_4_FLOORPLAN_SCRIPTS),$(TOP_2_4_LAYOUT))

$(TOP_2_4_BUILD)/floorplan.def: LAYOUT_THREADS = $(TOP_2_4_THREADS)
$(TOP_2_4_BUILD)/floorplan.def: $(TOP_2_4_BUILD)/floorplan_2_4.stamp
	$(TOP_2_4_LAYOUT) $(TOP_FLOW)/floorplan_2_0.tcl > $(TOP_2_4_BUILD)/floorplan.log 2>&1 \
	    || { tail -40 $(TOP_2_4_BUILD)/floorplan.log; false; }
	cat $(TOP_2_4_BUILD)/floorplan.txt

# Placement, scan chains and repair
place-top-2_4: $(TOP_2_4_BUILD)/placed.def

$(TOP_2_4_BUILD)/place_2_4.stamp: $(TOP_2_4_BUILD)/floorplan.def FORCE
	$(call write_stamp,$(TOP_2_4_BUILD)/floorplan.odb $(TOP_2_2_SDCS) $(TOP_2_4_COMMON) \
	    $(addprefix $(TOP_FLOW)/,place_2_0.tcl scan_stitch.tcl) $(SPARE_SCRIPTS) $(TOP_2_0_SPARES),$(TOP_2_4_LAYOUT))

$(TOP_2_4_BUILD)/placed.def: LAYOUT_THREADS = $(TOP_2_4_THREADS)
$(TOP_2_4_BUILD)/placed.def: $(TOP_2_4_BUILD)/place_2_4.stamp
	$(TOP_2_4_LAYOUT) $(TOP_FLOW)/place_2_0.tcl > $(TOP_2_4_BUILD)/place.log 2>&1 \
	    || { tail -40 $(TOP_2_4_BUILD)/place.log; false; }
	head -3 $(TOP_2_4_BUILD)/place_timing.txt

# Global route of the placed top, with a map of the gcell edges over
# capacity
grt-top-2_4: $(TOP_2_4_BUILD)/place_congestion.png

$(TOP_2_4_BUILD)/place_congestion.stamp: $(TOP_2_4_BUILD)/placed.def FORCE
	$(call write_stamp,$(TOP_2_4_BUILD)/placed.odb $(TOP_2_2_SDCS) $(TOP_2_4_COMMON) \
	    $(TOP_FLOW)/congestion_2_0.tcl,$(TOP_2_4_LAYOUT))

$(TOP_2_4_BUILD)/place_congestion.png: LAYOUT_THREADS = $(TOP_2_4_THREADS)
$(TOP_2_4_BUILD)/place_congestion.png: $(TOP_2_4_BUILD)/place_congestion.stamp flow/common/congestion_map.py
	$(TOP_2_4_LAYOUT) $(TOP_FLOW)/congestion_2_0.tcl > $(TOP_2_4_BUILD)/congestion.log 2>&1 \
	    || { tail -40 $(TOP_2_4_BUILD)/congestion.log; false; }
	python3 flow/common/congestion_map.py --def $(TOP_2_4_BUILD)/placed.def \
	    --lef $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef --lef $(TOP_2_4_VIEWS)/eq_slice.lef \
	    --report $(TOP_2_4_BUILD)/place_congestion.rpt --scale 0.25 --out $@
	head -2 $(TOP_2_4_BUILD)/place_endpoints.txt

# Clock trunk and trees, setup and hold repair
clock-top-2_4: $(TOP_2_4_BUILD)/clocked.def

$(TOP_2_4_BUILD)/clock_2_4.stamp: $(TOP_2_4_BUILD)/placed.def FORCE
	$(call write_stamp,$(TOP_2_4_BUILD)/placed.odb $(TOP_2_2_SDCS) $(TOP_2_4_COMMON) \
	    $(addprefix $(TOP_FLOW)/,clock_2_0.tcl clock_report.tcl hold.tcl),$(TOP_2_4_LAYOUT))

$(TOP_2_4_BUILD)/clocked.def: LAYOUT_THREADS = $(TOP_2_4_THREADS)
$(TOP_2_4_BUILD)/clocked.def: $(TOP_2_4_BUILD)/clock_2_4.stamp
	$(TOP_2_4_LAYOUT) $(TOP_FLOW)/clock_2_0.tcl > $(TOP_2_4_BUILD)/clock.log 2>&1 \
	    || { tail -40 $(TOP_2_4_BUILD)/clock.log; false; }
	head -4 $(TOP_2_4_BUILD)/clock_timing.txt
	grep flat $(TOP_2_4_BUILD)/clock_arrivals.txt

# Antenna diodes, global and detailed routing, fill, with a map of the
# gcell edges over capacity after the last global route
route-top-2_4: $(TOP_2_4_BUILD)/routed.def

$(TOP_2_4_BUILD)/route_2_4.stamp: $(TOP_2_4_BUILD)/clocked.def FORCE
	$(call write_stamp,$(TOP_2_4_BUILD)/clocked.odb $(TOP_2_2_SDCS) $(TOP_2_4_COMMON) \
	    $(addprefix $(TOP_FLOW)/,route_2_0.tcl clock_report.tcl hold.tcl),$(TOP_2_4_LAYOUT))

$(TOP_2_4_BUILD)/detailed.def: LAYOUT_THREADS = $(TOP_2_4_THREADS)
$(TOP_2_4_BUILD)/detailed.def: $(TOP_2_4_BUILD)/route_2_4.stamp flow/common/congestion_map.py
	$(TOP_2_4_LAYOUT) $(TOP_FLOW)/route_2_0.tcl > $(TOP_2_4_BUILD)/route.log 2>&1 \
	    || { tail -40 $(TOP_2_4_BUILD)/route.log; false; }
	python3 flow/common/congestion_map.py --def $@ \
	    --lef $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef --lef $(TOP_2_4_VIEWS)/eq_slice.lef \
	    --report $(TOP_2_4_BUILD)/congestion.rpt --scale 0.25 --out $(TOP_2_4_BUILD)/route_congestion.png
	sed -n '/^==/,/^tns min/p' $(TOP_2_4_BUILD)/route_timing.txt
	cat $(TOP_2_4_BUILD)/route_corners.txt

# Hold buffers on the routed top, for the endpoints that the route left
# under the ECO margin, with only their nets routed again
$(TOP_2_4_BUILD)/eco_2_4.stamp: $(TOP_2_4_BUILD)/detailed.def FORCE
	$(call write_stamp,$(TOP_2_4_BUILD)/detailed.odb $(TOP_2_2_SDCS) $(TOP_2_4_COMMON) \
	    $(addprefix $(TOP_FLOW)/,eco_2_0.tcl clock_report.tcl),$(TOP_2_4_LAYOUT))

$(TOP_2_4_BUILD)/routed.def: LAYOUT_THREADS = $(TOP_2_4_THREADS)
$(TOP_2_4_BUILD)/routed.def: $(TOP_2_4_BUILD)/eco_2_4.stamp
	$(TOP_2_4_LAYOUT) $(TOP_FLOW)/eco_2_0.tcl > $(TOP_2_4_BUILD)/eco.log 2>&1 \
	    || { tail -40 $(TOP_2_4_BUILD)/eco.log; false; }
	grep '^ECO hold buffers' $(TOP_2_4_BUILD)/eco.log
	cat $(TOP_2_4_BUILD)/eco_corners.txt

# Layout stream, merged with the cells, the FIFOs and the 2.4 slice
TOP_2_4_STREAM = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_SRAM_DIR)/gds/$(TOP_2_0_FIFO).gds $(TOP_2_4_SLICE_GDS)

top-2_4: slice-2_4 $(TOP_2_4_BUILD)/diveq_top.gds

$(TOP_2_4_BUILD)/diveq_top.gds: $(TOP_2_4_BUILD)/routed.def $(TOP_2_4_STREAM) $(TOP_FLOW)/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(TOP_2_4_BUILD)/routed.def \
	    -rd lefs='$(TECH_LEF) $(TOP_2_4_LEFS)' -rd gds='$(TOP_2_4_STREAM)' -rd out=$@ \
	    -r $(TOP_FLOW)/gds.py > $(TOP_2_4_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_2_4_BUILD)/gds.log; false; }
	tail -2 $(TOP_2_4_BUILD)/gds.log

# Pictures of the placed and routed top and of its clock trees
TOP_2_4_PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) \
                  SLICE_LEF=$(TOP_2_4_VIEWS)/eq_slice.lef SLICE_SLOW_LIB= SLICE_FAST_LIB= TOP_SETTINGS=$(TOP_2_4_SETTINGS) \
                  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_2_4_BUILD)/picture.log 2>&1 \
                  || { tail -20 $(TOP_2_4_BUILD)/picture.log; false; }

picture-top-2_4: $(addprefix $(TOP_2_4_BUILD)/,placed.png routed.png clock_tree.png)

$(TOP_2_4_BUILD)/placed.png $(TOP_2_4_BUILD)/routed.png: $(TOP_2_4_BUILD)/%.png: $(TOP_2_4_BUILD)/%.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_NETS=all $(TOP_2_4_PICTURE)

$(TOP_2_4_BUILD)/clock_tree.png: $(TOP_2_4_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_NETS=clock $(TOP_2_4_PICTURE)

endif

# The README's picture of the routed 2.4 top, committed with this rule as
# its generator
doc/layout_2_4.png: $(TOP_2_4_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_NETS=all PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(TOP_2_4_VIEWS)/eq_slice.lef \
	    SLICE_SLOW_LIB= SLICE_FAST_LIB= TOP_SETTINGS=$(TOP_2_4_SETTINGS) openroad -no_splash -exit $(TOP_FLOW)/picture.tcl \
	    > $(TOP_2_4_BUILD)/picture_doc.log 2>&1 || { tail -20 $(TOP_2_4_BUILD)/picture_doc.log; false; }

# ----------------------------------------------------------------------------
# Slice views for the top's sign-off
# ----------------------------------------------------------------------------

# Timing views of the 2.4 slice, one session a corner, written from the
# layout and parasitics that its sign-off judged, as the hand-off writes
# them. The layout of the top reads the views of the routed slice.
SLICE_2_4_SIGNOFF    = eq_slice_2_4
SLICE_2_4_SIGNED     = $(SIGNOFF_OUT)/$(SLICE_2_4_SIGNOFF)
TOP_2_4_SIGNED_VIEWS = $(TOP_2_4_BUILD)/slice_views

.PHONY: slice-views-2_4

slice-views-2_4: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_2_4_SIGNED_VIEWS)/eq_slice_$(corner).lib)

# The slice's sign-off must have run: a missing input stops the stamp.
.PRECIOUS: $(TOP_2_4_SIGNED_VIEWS)/eq_slice_%.stamp

$(TOP_2_4_SIGNED_VIEWS)/eq_slice_%.stamp: FORCE
	$(call write_stamp,$(SLICE_2_4_SIGNED)/layout/final.def $(call handoff_spef,$(SLICE_2_4_SIGNED),$*) \
	    $(call handoff_slice_libs,$*) $(HANDOFF_SLICE_LEFS) flow/handoff/timing_model.tcl \
	    constraints/eq_slice_2_2_views.sdc constraints/eq_slice_2_2.sdc constraints/eq_slice_2_0.sdc,$*)

$(TOP_2_4_SIGNED_VIEWS)/eq_slice_%.lib: $(TOP_2_4_SIGNED_VIEWS)/eq_slice_%.stamp
	HANDOFF_LIBRARY=eq_slice_$* HANDOFF_LEFS='$(HANDOFF_SLICE_LEFS)' HANDOFF_LIBS='$(call handoff_slice_libs,$*)' \
	    HANDOFF_DEF=$(SLICE_2_4_SIGNED)/layout/final.def HANDOFF_SPEF=$(call handoff_spef,$(SLICE_2_4_SIGNED),$*) \
	    HANDOFF_SDC=constraints/eq_slice_2_2_views.sdc HANDOFF_WORK=$(@D) HANDOFF_OUT=$@ \
	    $(handoff_layout) flow/handoff/timing_model.tcl > $(@D)/eq_slice_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/eq_slice_$*.log; false; }

# ----------------------------------------------------------------------------
# Early sign-off of the placed levels
# ----------------------------------------------------------------------------

# The top's timing views of the slice are those that its layout reads,
# since the slice has no sign-off yet.
.PHONY: early-slice-2_4 early-top-2_4

early-slice-2_4: place-slice-2_4
	@mkdir -p $(SIGNOFF_2_2_EARLY)
	signoff run signoff/$(SLICE_2_4_SIGNOFF).toml --early $(SLICE_2_4_BUILD)/place.def \
	    --out $(SIGNOFF_2_2_EARLY)/$(SLICE_2_4_SIGNOFF) > $(SIGNOFF_2_2_EARLY)/$(SLICE_2_4_SIGNOFF).log 2>&1 \
	    || { tail -30 $(SIGNOFF_2_2_EARLY)/$(SLICE_2_4_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_2_2_EARLY)/$(SLICE_2_4_SIGNOFF).log

early-top-2_4: place-top-2_4
	@mkdir -p $(SIGNOFF_2_2_EARLY)
	signoff run signoff/$(TOP_2_4_SIGNOFF).toml --early $(TOP_2_4_BUILD)/placed.def -D slice_views=$(TOP_2_4_VIEWS) \
	    --out $(SIGNOFF_2_2_EARLY)/$(TOP_2_4_SIGNOFF) > $(SIGNOFF_2_2_EARLY)/$(TOP_2_4_SIGNOFF).log 2>&1 \
	    || { tail -30 $(SIGNOFF_2_2_EARLY)/$(TOP_2_4_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_2_2_EARLY)/$(TOP_2_4_SIGNOFF).log

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

TOP_2_4_SIGNOFF  = diveq_top_2_4
SLICE_2_4_FINAL  = $(SLICE_2_4_SIGNED)/layout/final.v
TOP_2_4_FINAL    = $(SIGNOFF_OUT)/$(TOP_2_4_SIGNOFF)/layout/final.v
SIGNOFF_2_4_ARGS = $(SIGNOFF_ARGS)

.PHONY: signoff-2_4 signoff-slice-2_4 signoff-top-2_4 checks-2_4 check-sources-2_4 checks-levels-2_4 \
        flat-views-2_4 flat-timing-2_4 spare-report-2_4 check-topmetal2-2_4 check-topmetal2-cases

# Both levels of release 2.4, then the own checks, benches and reports. The
# slice comes first, since the top's levels check reads its report and the
# top's timing views of the slice are written from its sign-off. make -k
# goes on past a failing level, so every result is seen.
signoff-2_4: signoff-slice-2_4 signoff-top-2_4 checks-2_4 bench-2_4 bench-2_4-netlists spare-report-2_4

# Each level's frozen check compares it with the routed 2.0 level, so that
# layout is made first if it is missing.
signoff-slice-2_4: signoff-files-slice-2_4 slice-2_0
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(SLICE_2_4_SIGNOFF).toml $(SIGNOFF_2_4_ARGS) --out $(SLICE_2_4_SIGNED) \
	    > $(SLICE_2_4_SIGNED).log 2>&1 || { tail -30 $(SLICE_2_4_SIGNED).log; false; }
	tail -1 $(SLICE_2_4_SIGNED).log

signoff-top-2_4: signoff-slice-2_4 top-2_4 top-2_0 slice-views-2_4
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(TOP_2_4_SIGNOFF).toml $(SIGNOFF_2_4_ARGS) --out $(SIGNOFF_OUT)/$(TOP_2_4_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(TOP_2_4_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(TOP_2_4_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(TOP_2_4_SIGNOFF).log

# The own checks of release 2.2 on both 2.4 levels, the check of the
# sources against those of 2.3, the random request check on the 2.4 and 2.3
# slices, and the kit's rule TM2.bR on the top's stream
checks-2_4: check-sources-2_4 checks-levels-2_4 flat-timing-2_4 check-requests-2_4 check-requests-2_4-on-2_3 \
            check-topmetal2-cases check-topmetal2-2_4

# Release 2.4 changes two files of the 2.3 tree: the slice's ring node, and
# the top's ring node in its ID alone. SOURCES_2_3 may name another tree to
# see the check fail.
SOURCES_2_3        ?= release_2_3/rtl
SOURCES_2_4_CHANGED = slice_ring_node.sv top_ring_node.sv

check-sources-2_4:
	@mkdir -p $(RELEASE_2_4_BUILD)
	@status=0; \
	for file in $$(cd $(SOURCES_2_3) && ls) $$(cd $(RELEASE_2_4_RTL) && ls); do \
	    case " $(SOURCES_2_4_CHANGED) " in *" $$file "*) continue;; esac; \
	    cmp -s $(SOURCES_2_3)/$$file $(RELEASE_2_4_RTL)/$$file || { echo "$$file differs from $(SOURCES_2_3)"; status=1; }; \
	done; \
	diff $(SOURCES_2_3)/top_ring_node.sv $(RELEASE_2_4_RTL)/top_ring_node.sv > $(RELEASE_2_4_BUILD)/top_ring_node.diff; \
	changed=$$(grep -c '^[<>]' $(RELEASE_2_4_BUILD)/top_ring_node.diff); \
	grep -q "^> *localparam logic \[15:0\] DESIGN_ID = 16'hd204;" $(RELEASE_2_4_BUILD)/top_ring_node.diff && [ "$$changed" -eq 2 ] \
	    || { echo "top_ring_node.sv differs from $(SOURCES_2_3) in more than its ID"; status=1; }; \
	test $$status -eq 0 && echo "$(RELEASE_2_4_RTL) equals $(SOURCES_2_3) but for the slice's ring node and the top's ID"; \
	exit $$status

checks-levels-2_4:
	$(MAKE) --no-print-directory check-xstate check-latency check-utilization check-scan-shift \
	    CHECK_BUILD=build/checks_2_4 CHECK_DESIGN=designs/$(TOP_2_4_SIGNOFF).json TOP_FIFO=$(TOP_2_0_FIFO) \
	    SLICE_BUILD=$(SLICE_2_4_BUILD) TOP_BUILD=$(TOP_2_4_BUILD) SLICE_ABSTRACT=$(TOP_2_4_VIEWS) \
	    XSTATE_SLICE_NETLIST=$(SLICE_2_4_FINAL) XSTATE_TOP_NETLIST=$(TOP_2_4_FINAL) \
	    LATENCY_SLICE_NETLIST=$(SLICE_2_4_FINAL) LATENCY_TOP_NETLIST=$(TOP_2_4_FINAL) \
	    SCAN_SLICE_NETLIST=$(SLICE_2_4_FINAL) SCAN_TOP_NETLIST=$(TOP_2_4_FINAL)

# The kit's recommended rule TM2.bR (space beside a TopMetal2 line wider
# than 5.0 um) on the stream of the 2.4 top, which holds the slices'
# streams, since the sign-off's rule check does not report it. The check
# first meets its cases on both sides of each bound of the rule.
# TOPMETAL2_2_4_GDS may name another stream to see the check fail.
TOPMETAL2_2_4_GDS ?= $(TOP_2_4_BUILD)/diveq_top.gds

check-topmetal2-cases:
	python3 checks/topmetal2_cases.py --out build/checks/topmetal2_cases

check-topmetal2-2_4:
	python3 checks/topmetal2_rules.py --gds $(TOPMETAL2_2_4_GDS) --topcell diveq_top \
	    --report build/checks_2_4/topmetal2.txt

# Flat timing of 2.2 on the files that the 2.4 hand-off writes from the
# signed-off levels, without its demand for a clean commit
FLAT_2_4_VIEWS = build/checks_2_4/handoff

flat-views-2_4:
	$(MAKE) --no-print-directory HANDOFF_RELEASE=2.4 HANDOFF_CLEAN= HANDOFF=$(FLAT_2_4_VIEWS) \
	    HANDOFF_WORK=$(FLAT_2_4_VIEWS)_work $(addprefix $(FLAT_2_4_VIEWS)/,$(FLAT_2_2_FILES))

flat-timing-2_4: flat-views-2_4
	$(MAKE) --no-print-directory check-flat-timing-2_2 FLAT_2_2_HANDOFF=$(FLAT_2_4_VIEWS) \
	    FLAT_2_2_BUILD=build/checks_2_4/flat_timing

# Spares of both routed levels against the plans of 2.0
SPARE_2_4_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_VIEWS)/lef/$(SLICE_SRAM).lef \
                 $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef $(TOP_2_4_VIEWS)/eq_slice.lef

spare-report-2_4:
	@mkdir -p $(RELEASE_2_4_BUILD)/spares
	python3 checks/spare_report.py --def $(SLICE_2_4_BUILD)/final.def --plan $(SLICE_2_0_SPARES) \
	    $(addprefix --lef ,$(SPARE_2_4_LEFS)) --out $(RELEASE_2_4_BUILD)/spares/eq_slice.txt
	python3 checks/spare_report.py --def $(TOP_2_4_BUILD)/routed.def --plan $(TOP_2_0_SPARES) \
	    $(addprefix --lef ,$(SPARE_2_4_LEFS)) --out $(RELEASE_2_4_BUILD)/spares/diveq_top.txt
