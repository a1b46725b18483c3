# ============================================================================
# release_2_3.mk : release 2.3, a new top on the 2.2 slice
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Release 2.3 changes the top alone. Its slice is the slice of release 2.2
# as it stands, with that release's layout, sign-off, views and stream. The
# top is laid out anew from its own sources with the floorplan, pins,
# constraints, scripts and spare plan of the 2.2 top, and with clock tree
# cells of its own (settings_2_3.tcl). RELEASE_2_3_RTL may name a frozen
# copy of the RTL for one layout run.
RELEASE_2_3_RTL   = release_2_3/rtl
RELEASE_2_3_BUILD = build/release_2_3

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top is synthesized by the generic target and laid out by the stage
# scripts of 2.0, as the 2.2 top is, on the 2.2 constraints. The settings
# of 2.3 source those of 2.0 and add the clock tree cells.
TOP_2_3_BUILD     = build/diveq_top_2_3
TOP_2_3_RTL       = $(RELEASE_2_3_RTL)/diveq_top.sv $(sort $(wildcard $(RELEASE_2_3_RTL)/top_*.sv)) \
                    $(addprefix $(RELEASE_2_3_RTL)/,sram_2p_512x32.sv sync_cell.sv clock_gate.sv)
TOP_2_3_NETLIST   = $(TOP_2_3_BUILD)/synth/diveq_top.v
TOP_2_3_SETTINGS  = flow/diveq_top/settings_2_3.tcl
TOP_2_3_VIEWS     = $(TOP_2_2_VIEWS)
TOP_2_3_SLICE_GDS = $(TOP_2_2_SLICE_GDS)

# Thread count pinned for a repeatable layout
TOP_2_3_THREADS = 8

TOP_2_3 = $(TOP_2_0) TOP_BUILD=$(TOP_2_3_BUILD) TOP_RTL='$(TOP_2_3_RTL)' TOP_SDC=$(TOP_2_2_SDC) \
          TOP_HOLD_SDC=$(TOP_2_2_HOLD_SDC) SLICE_ABSTRACT=$(TOP_2_3_VIEWS) TOP_SLICE_GDS=$(TOP_2_3_SLICE_GDS) \
          TOP_SETTINGS=$(TOP_2_3_SETTINGS) LAYOUT_THREADS=$(TOP_2_3_THREADS)

# The generic checks take the placement of 2.3 as it stands.
TOP_2_3_LATER = $(TOP_2_3) -o $(TOP_2_3_BUILD)/floorplan.odb -o $(TOP_2_3_BUILD)/placed.odb

TOP_2_3_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(TOP_2_3_VIEWS)/eq_slice.lef \
                 SLICE_SLOW_LIB=$(TOP_2_3_VIEWS)/eq_slice_slow.lib SLICE_FAST_LIB=$(TOP_2_3_VIEWS)/eq_slice_fast.lib \
                 NETLIST=$(TOP_2_3_NETLIST) SDC_FILE=$(TOP_2_2_SDC) HOLD_SDC_FILE=$(TOP_2_2_HOLD_SDC) \
                 RESULTS_DIR=$(TOP_2_3_BUILD) TOP_SETTINGS=$(TOP_2_3_SETTINGS) SPARE_PLAN=$(TOP_2_0_SPARES) $(layout)
TOP_2_3_LEFS   = $(CELL_LEF) $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef $(TOP_2_3_VIEWS)/eq_slice.lef

# Every stage reads both settings files.
TOP_2_3_COMMON            = $(TOP_2_0_COMMON) $(TOP_2_3_SETTINGS)
TOP_2_3_FLOORPLAN_SCRIPTS = $(TOP_2_0_FLOORPLAN_SCRIPTS) $(TOP_2_3_SETTINGS)

.PHONY: synth-top-2_3 floorplan-top-2_3 place-top-2_3 grt-top-2_3 ci-top-2_3 clock-top-2_3 route-top-2_3 top-2_3 \
        picture-top-2_3

synth-top-2_3:
	$(TOP_2_3) synth-diveq_top

# Floorplan rules and the starting utilization of the placed top
ci-top-2_3: place-top-2_3
	$(TOP_2_3_LATER) ci-diveq_top

# The generic stage rules name the same files in the sub-make that
# synthesizes the top, so these rules stand only outside it.
ifneq ($(TOP_BUILD),$(TOP_2_3_BUILD))

floorplan-top-2_3: $(TOP_2_3_BUILD)/floorplan.def

$(TOP_2_3_BUILD)/floorplan_2_3.stamp: synth-top-2_3 FORCE
	$(call write_stamp,$(TOP_2_3_NETLIST) $(TOP_2_2_SDCS) $(TOP_2_3_LEFS) $(TOP_2_3_VIEWS)/eq_slice_fast.lib \
	    $(TOP_2_3_FLOORPLAN_SCRIPTS),$(TOP_2_3_LAYOUT))

$(TOP_2_3_BUILD)/floorplan.def: LAYOUT_THREADS = $(TOP_2_3_THREADS)
$(TOP_2_3_BUILD)/floorplan.def: $(TOP_2_3_BUILD)/floorplan_2_3.stamp
	$(TOP_2_3_LAYOUT) $(TOP_FLOW)/floorplan_2_0.tcl > $(TOP_2_3_BUILD)/floorplan.log 2>&1 \
	    || { tail -40 $(TOP_2_3_BUILD)/floorplan.log; false; }
	cat $(TOP_2_3_BUILD)/floorplan.txt

# Placement, scan chains and repair
place-top-2_3: $(TOP_2_3_BUILD)/placed.def

$(TOP_2_3_BUILD)/place_2_3.stamp: $(TOP_2_3_BUILD)/floorplan.def FORCE
	$(call write_stamp,$(TOP_2_3_BUILD)/floorplan.odb $(TOP_2_2_SDCS) $(TOP_2_3_COMMON) \
	    $(addprefix $(TOP_FLOW)/,place_2_0.tcl scan_stitch.tcl) $(SPARE_SCRIPTS) $(TOP_2_0_SPARES),$(TOP_2_3_LAYOUT))

$(TOP_2_3_BUILD)/placed.def: LAYOUT_THREADS = $(TOP_2_3_THREADS)
$(TOP_2_3_BUILD)/placed.def: $(TOP_2_3_BUILD)/place_2_3.stamp
	$(TOP_2_3_LAYOUT) $(TOP_FLOW)/place_2_0.tcl > $(TOP_2_3_BUILD)/place.log 2>&1 \
	    || { tail -40 $(TOP_2_3_BUILD)/place.log; false; }
	head -3 $(TOP_2_3_BUILD)/place_timing.txt

# Global route of the placed top, with a map of the gcell edges over
# capacity
grt-top-2_3: $(TOP_2_3_BUILD)/place_congestion.png

$(TOP_2_3_BUILD)/place_congestion.stamp: $(TOP_2_3_BUILD)/placed.def FORCE
	$(call write_stamp,$(TOP_2_3_BUILD)/placed.odb $(TOP_2_2_SDCS) $(TOP_2_3_COMMON) \
	    $(TOP_FLOW)/congestion_2_0.tcl,$(TOP_2_3_LAYOUT))

$(TOP_2_3_BUILD)/place_congestion.png: LAYOUT_THREADS = $(TOP_2_3_THREADS)
$(TOP_2_3_BUILD)/place_congestion.png: $(TOP_2_3_BUILD)/place_congestion.stamp flow/common/congestion_map.py
	$(TOP_2_3_LAYOUT) $(TOP_FLOW)/congestion_2_0.tcl > $(TOP_2_3_BUILD)/congestion.log 2>&1 \
	    || { tail -40 $(TOP_2_3_BUILD)/congestion.log; false; }
	python3 flow/common/congestion_map.py --def $(TOP_2_3_BUILD)/placed.def \
	    --lef $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef --lef $(TOP_2_3_VIEWS)/eq_slice.lef \
	    --report $(TOP_2_3_BUILD)/place_congestion.rpt --scale 0.25 --out $@
	head -2 $(TOP_2_3_BUILD)/place_endpoints.txt

# Clock trunk and trees, setup and hold repair
clock-top-2_3: $(TOP_2_3_BUILD)/clocked.def

$(TOP_2_3_BUILD)/clock_2_3.stamp: $(TOP_2_3_BUILD)/placed.def FORCE
	$(call write_stamp,$(TOP_2_3_BUILD)/placed.odb $(TOP_2_2_SDCS) $(TOP_2_3_COMMON) \
	    $(addprefix $(TOP_FLOW)/,clock_2_0.tcl clock_report.tcl hold.tcl),$(TOP_2_3_LAYOUT))

$(TOP_2_3_BUILD)/clocked.def: LAYOUT_THREADS = $(TOP_2_3_THREADS)
$(TOP_2_3_BUILD)/clocked.def: $(TOP_2_3_BUILD)/clock_2_3.stamp
	$(TOP_2_3_LAYOUT) $(TOP_FLOW)/clock_2_0.tcl > $(TOP_2_3_BUILD)/clock.log 2>&1 \
	    || { tail -40 $(TOP_2_3_BUILD)/clock.log; false; }
	head -4 $(TOP_2_3_BUILD)/clock_timing.txt
	grep flat $(TOP_2_3_BUILD)/clock_arrivals.txt

# Antenna diodes, global and detailed routing, fill, with a map of the
# gcell edges over capacity after the last global route
route-top-2_3: $(TOP_2_3_BUILD)/routed.def

$(TOP_2_3_BUILD)/route_2_3.stamp: $(TOP_2_3_BUILD)/clocked.def FORCE
	$(call write_stamp,$(TOP_2_3_BUILD)/clocked.odb $(TOP_2_2_SDCS) $(TOP_2_3_COMMON) \
	    $(addprefix $(TOP_FLOW)/,route_2_0.tcl clock_report.tcl hold.tcl),$(TOP_2_3_LAYOUT))

$(TOP_2_3_BUILD)/detailed.def: LAYOUT_THREADS = $(TOP_2_3_THREADS)
$(TOP_2_3_BUILD)/detailed.def: $(TOP_2_3_BUILD)/route_2_3.stamp flow/common/congestion_map.py
	$(TOP_2_3_LAYOUT) $(TOP_FLOW)/route_2_0.tcl > $(TOP_2_3_BUILD)/route.log 2>&1 \
	    || { tail -40 $(TOP_2_3_BUILD)/route.log; false; }
	python3 flow/common/congestion_map.py --def $@ \
	    --lef $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef --lef $(TOP_2_3_VIEWS)/eq_slice.lef \
	    --report $(TOP_2_3_BUILD)/congestion.rpt --scale 0.25 --out $(TOP_2_3_BUILD)/route_congestion.png
	sed -n '/^==/,/^tns min/p' $(TOP_2_3_BUILD)/route_timing.txt
	cat $(TOP_2_3_BUILD)/route_corners.txt

# Hold buffers on the routed top, for the endpoints that the route left
# under the ECO margin, with only their nets routed again
$(TOP_2_3_BUILD)/eco_2_3.stamp: $(TOP_2_3_BUILD)/detailed.def FORCE
	$(call write_stamp,$(TOP_2_3_BUILD)/detailed.odb $(TOP_2_2_SDCS) $(TOP_2_3_COMMON) \
	    $(addprefix $(TOP_FLOW)/,eco_2_0.tcl clock_report.tcl),$(TOP_2_3_LAYOUT))

$(TOP_2_3_BUILD)/routed.def: LAYOUT_THREADS = $(TOP_2_3_THREADS)
$(TOP_2_3_BUILD)/routed.def: $(TOP_2_3_BUILD)/eco_2_3.stamp
	$(TOP_2_3_LAYOUT) $(TOP_FLOW)/eco_2_0.tcl > $(TOP_2_3_BUILD)/eco.log 2>&1 \
	    || { tail -40 $(TOP_2_3_BUILD)/eco.log; false; }
	grep '^ECO hold buffers' $(TOP_2_3_BUILD)/eco.log
	cat $(TOP_2_3_BUILD)/eco_corners.txt

# Layout stream, merged with the cells, the FIFOs and the 2.2 slice
TOP_2_3_STREAM = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_SRAM_DIR)/gds/$(TOP_2_0_FIFO).gds $(TOP_2_3_SLICE_GDS)

top-2_3: slice-2_2 $(TOP_2_3_BUILD)/diveq_top.gds

$(TOP_2_3_BUILD)/diveq_top.gds: $(TOP_2_3_BUILD)/routed.def $(TOP_2_3_STREAM) $(TOP_FLOW)/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(TOP_2_3_BUILD)/routed.def \
	    -rd lefs='$(TECH_LEF) $(TOP_2_3_LEFS)' -rd gds='$(TOP_2_3_STREAM)' -rd out=$@ \
	    -r $(TOP_FLOW)/gds.py > $(TOP_2_3_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_2_3_BUILD)/gds.log; false; }
	tail -2 $(TOP_2_3_BUILD)/gds.log

# Pictures of the placed and routed top and of its clock trees
TOP_2_3_PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) \
                  SLICE_LEF=$(TOP_2_3_VIEWS)/eq_slice.lef SLICE_SLOW_LIB= SLICE_FAST_LIB= TOP_SETTINGS=$(TOP_2_3_SETTINGS) \
                  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_2_3_BUILD)/picture.log 2>&1 \
                  || { tail -20 $(TOP_2_3_BUILD)/picture.log; false; }

picture-top-2_3: $(addprefix $(TOP_2_3_BUILD)/,placed.png routed.png clock_tree.png)

$(TOP_2_3_BUILD)/placed.png $(TOP_2_3_BUILD)/routed.png: $(TOP_2_3_BUILD)/%.png: $(TOP_2_3_BUILD)/%.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_NETS=all $(TOP_2_3_PICTURE)

$(TOP_2_3_BUILD)/clock_tree.png: $(TOP_2_3_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_NETS=clock $(TOP_2_3_PICTURE)

endif

# The README's picture of the routed 2.3 top, committed with this rule as
# its generator
doc/layout_2_3.png: $(TOP_2_3_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_NETS=all PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(TOP_2_3_VIEWS)/eq_slice.lef \
	    SLICE_SLOW_LIB= SLICE_FAST_LIB= TOP_SETTINGS=$(TOP_2_3_SETTINGS) openroad -no_splash -exit $(TOP_FLOW)/picture.tcl \
	    > $(TOP_2_3_BUILD)/picture_doc.log 2>&1 || { tail -20 $(TOP_2_3_BUILD)/picture_doc.log; false; }

# ----------------------------------------------------------------------------
# Early sign-off of the placed top
# ----------------------------------------------------------------------------

.PHONY: early-top-2_3

early-top-2_3: place-top-2_3
	@mkdir -p $(SIGNOFF_2_2_EARLY)
	signoff run signoff/$(TOP_2_3_SIGNOFF).toml --early $(TOP_2_3_BUILD)/placed.def -D slice_views=$(TOP_2_3_VIEWS) \
	    --out $(SIGNOFF_2_2_EARLY)/$(TOP_2_3_SIGNOFF) > $(SIGNOFF_2_2_EARLY)/$(TOP_2_3_SIGNOFF).log 2>&1 \
	    || { tail -30 $(SIGNOFF_2_2_EARLY)/$(TOP_2_3_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_2_2_EARLY)/$(TOP_2_3_SIGNOFF).log

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

# The top's sign-off reads the timing views that slice-views-2_2 writes
# from the 2.2 slice's sign-off, since that slice is unchanged.
TOP_2_3_SIGNOFF  = diveq_top_2_3
TOP_2_3_FINAL    = $(SIGNOFF_OUT)/$(TOP_2_3_SIGNOFF)/layout/final.v
SIGNOFF_2_3_ARGS = $(SIGNOFF_ARGS)

.PHONY: signoff-2_3 signoff-top-2_3 checks-2_3 check-slice-sources-2_3 checks-levels-2_3 flat-views-2_3 flat-timing-2_3 spare-report-2_3

# The 2.2 slice, then the 2.3 top, then the own checks, benches and
# reports. The slice comes first, since the top's levels check reads its
# report and the top's timing views of the slice are written from its
# sign-off. make -k goes on past a failing level, so every result is seen.
signoff-2_3: signoff-slice-2_2 signoff-top-2_3 checks-2_3 bench-2_3 bench-2_3-netlists spare-report-2_3

# The frozen check compares the top with the routed 2.0 top, so that
# layout is made first if it is missing.
signoff-top-2_3: signoff-slice-2_2 top-2_3 top-2_0 slice-views-2_2
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(TOP_2_3_SIGNOFF).toml $(SIGNOFF_2_3_ARGS) --out $(SIGNOFF_OUT)/$(TOP_2_3_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$(TOP_2_3_SIGNOFF).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(TOP_2_3_SIGNOFF).log; false; }
	tail -1 $(SIGNOFF_OUT)/$(TOP_2_3_SIGNOFF).log

# The own checks of release 2.2 on the 2.2 slice and the 2.3 top
checks-2_3: check-slice-sources-2_3 checks-levels-2_3 flat-timing-2_3

# The slice files of the 2.3 tree must stay those of release 2.2, whose
# layout, sign-off and views release 2.3 takes. SLICE_SOURCES_2_2 may name
# another tree to see the check fail.
SLICE_SOURCES_2_2 ?= release_2_2/rtl
SLICE_SOURCE_FILES = slice_pkg.sv eq_slice.sv slice_crossing.sv slice_filter.sv slice_lms.sv slice_mac_lane.sv \
                     slice_ring_node.sv slice_taps.sv sram_1p_64x64.sv clock_gate.sv sync_cell.sv

check-slice-sources-2_3:
	@status=0; for file in $(SLICE_SOURCE_FILES); do \
	    cmp -s $(SLICE_SOURCES_2_2)/$$file $(RELEASE_2_3_RTL)/$$file || { echo "$$file differs from $(SLICE_SOURCES_2_2)"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "$(words $(SLICE_SOURCE_FILES)) slice files as in $(SLICE_SOURCES_2_2)"; \
	exit $$status

checks-levels-2_3:
	$(MAKE) --no-print-directory check-xstate check-latency check-utilization check-scan-shift \
	    CHECK_BUILD=build/checks_2_3 CHECK_DESIGN=designs/$(TOP_2_3_SIGNOFF).json TOP_FIFO=$(TOP_2_0_FIFO) \
	    SLICE_BUILD=$(SLICE_2_2_BUILD) TOP_BUILD=$(TOP_2_3_BUILD) SLICE_ABSTRACT=$(TOP_2_3_VIEWS) \
	    XSTATE_SLICE_NETLIST=$(SLICE_2_2_FINAL) XSTATE_TOP_NETLIST=$(TOP_2_3_FINAL) \
	    LATENCY_SLICE_NETLIST=$(SLICE_2_2_FINAL) LATENCY_TOP_NETLIST=$(TOP_2_3_FINAL) \
	    SCAN_SLICE_NETLIST=$(SLICE_2_2_FINAL) SCAN_TOP_NETLIST=$(TOP_2_3_FINAL)

# Flat timing of 2.2 on the files that the 2.3 hand-off writes from the
# signed-off levels, without its demand for a clean commit
FLAT_2_3_VIEWS = build/checks_2_3/handoff

flat-views-2_3:
	$(MAKE) --no-print-directory HANDOFF_RELEASE=2.3 HANDOFF_CLEAN= HANDOFF=$(FLAT_2_3_VIEWS) \
	    HANDOFF_WORK=$(FLAT_2_3_VIEWS)_work $(addprefix $(FLAT_2_3_VIEWS)/,$(FLAT_2_2_FILES))

flat-timing-2_3: flat-views-2_3
	$(MAKE) --no-print-directory check-flat-timing-2_2 FLAT_2_2_HANDOFF=$(FLAT_2_3_VIEWS) \
	    FLAT_2_2_BUILD=build/checks_2_3/flat_timing

# Spares of the 2.2 slice and the 2.3 top against the plans of 2.0
spare-report-2_3:
	@mkdir -p $(RELEASE_2_3_BUILD)/spares
	python3 checks/spare_report.py --def $(SLICE_2_2_BUILD)/final.def --plan $(SLICE_2_0_SPARES) \
	    $(addprefix --lef ,$(SPARE_2_2_LEFS)) --out $(RELEASE_2_3_BUILD)/spares/eq_slice.txt
	python3 checks/spare_report.py --def $(TOP_2_3_BUILD)/routed.def --plan $(TOP_2_0_SPARES) \
	    $(addprefix --lef ,$(SPARE_2_2_LEFS)) --out $(RELEASE_2_3_BUILD)/spares/diveq_top.txt
