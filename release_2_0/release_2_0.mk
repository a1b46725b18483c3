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
# settings and spare plan of release 1.3 and the constraints of 2.0. The
# package comes first, ahead of the modules that import it.
SLICE_2_0_BUILD = build/eq_slice_2_0
SLICE_2_0_RTL   = $(RELEASE_2_0_RTL)/slice_pkg.sv $(RELEASE_2_0_RTL)/eq_slice.sv \
                  $(filter-out $(RELEASE_2_0_RTL)/slice_pkg.sv,$(sort $(wildcard $(RELEASE_2_0_RTL)/slice_*.sv))) \
                  $(addprefix $(RELEASE_2_0_RTL)/,sram_1p_64x64.sv clock_gate.sv sync_cell.sv)

# Thread count pinned for a repeatable layout
SLICE_2_0 = $(MAKE) --no-print-directory SLICE_BUILD=$(SLICE_2_0_BUILD) SLICE_RTL='$(SLICE_2_0_RTL)' \
            SLICE_SDC=constraints/eq_slice_2_0.sdc SLICE_VIEW_SDC=constraints/eq_slice_2_0_views.sdc \
            SLICE_CONFIG=flow/eq_slice/config_2_0.mk CTS_HOOK=$(CTS_HOOK_1_2) SYNTH_EFFORT=high \
            SLICE_SPARE_SCRIPTS='$(SPARE_SCRIPTS) flow/eq_slice/spares_2_0.json' SLICE_THREADS=6 \
            SLICE_GRT_SCRIPTS='$$(SLICE_STAGE_SCRIPTS) flow/eq_slice/global_route.tcl flow/eq_slice/global_route_2_0.tcl'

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

# The top runs the generic top targets in a folder of its own, with the
# constraints, settings and FIFO of release 2.0 and the views and stream of
# the 2.0 slice. Its outline is new, so its pins are placed by interface.
# The floorplan, with a feeder between the FIFOs of each carrier, its pins
# and the global route of the placed top have scripts of 2.0.
TOP_2_0_BUILD    = build/diveq_top_2_0
TOP_2_0_RTL      = $(RELEASE_2_0_RTL)/diveq_top.sv $(sort $(wildcard $(RELEASE_2_0_RTL)/top_*.sv)) \
                   $(addprefix $(RELEASE_2_0_RTL)/,sram_2p_512x32.sv sync_cell.sv clock_gate.sv)
TOP_2_0_FIFO     = RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_2_0_SDC      = constraints/diveq_top_2_0_func.sdc
TOP_2_0_HOLD_SDC = constraints/diveq_top_2_0.sdc
TOP_2_0_SETTINGS = flow/diveq_top/settings_2_0.tcl
TOP_2_0_SPARES   = flow/diveq_top/spares.json
TOP_2_0_NETLIST  = $(TOP_2_0_BUILD)/synth/diveq_top.v

# Thread count pinned for a repeatable layout
TOP_2_0_THREADS = 4

# TOP_2_0_VIEWS may name the views of an earlier slice, for a floorplan and
# placement made before the 2.0 slice is routed.
TOP_2_0_VIEWS ?= $(SLICE_2_0_BUILD)/abstract

TOP_2_0 = $(MAKE) --no-print-directory TOP_BUILD=$(TOP_2_0_BUILD) TOP_RTL='$(TOP_2_0_RTL)' \
          TOP_FIFO=$(TOP_2_0_FIFO) TOP_SDC=$(TOP_2_0_SDC) TOP_HOLD_SDC=$(TOP_2_0_HOLD_SDC) \
          SLICE_ABSTRACT=$(TOP_2_0_VIEWS) TOP_SLICE_GDS=$(SLICE_2_0_BUILD)/eq_slice.gds \
          TOP_SETTINGS=$(TOP_2_0_SETTINGS) TOP_SPARE_PLAN=$(TOP_2_0_SPARES) \
          TOP_SPARE_SCRIPTS='$(SPARE_SCRIPTS) $(TOP_2_0_SPARES)' LAYOUT_THREADS=$(TOP_2_0_THREADS)

# The stages after the floorplan take the floorplan of 2.0 as it stands.
TOP_2_0_LATER = $(TOP_2_0) -o $(TOP_2_0_BUILD)/floorplan.odb

TOP_2_0_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) SLICE_LEF=$(TOP_2_0_VIEWS)/eq_slice.lef \
                 SLICE_SLOW_LIB=$(TOP_2_0_VIEWS)/eq_slice_slow.lib SLICE_FAST_LIB=$(TOP_2_0_VIEWS)/eq_slice_fast.lib \
                 NETLIST=$(TOP_2_0_NETLIST) SDC_FILE=$(TOP_2_0_SDC) HOLD_SDC_FILE=$(TOP_2_0_HOLD_SDC) \
                 RESULTS_DIR=$(TOP_2_0_BUILD) TOP_SETTINGS=$(TOP_2_0_SETTINGS) SPARE_PLAN=$(TOP_2_0_SPARES) $(layout)
TOP_2_0_LEFS   = $(CELL_LEF) $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef $(TOP_2_0_VIEWS)/eq_slice.lef
TOP_2_0_FLOORPLAN_SCRIPTS = $(addprefix $(TOP_FLOW)/,config.tcl libraries.tcl lookup.tcl floorplan_2_0.tcl pins_2_0.tcl \
                            ties.tcl pdn.tcl blockages.tcl) $(TOP_2_0_SETTINGS) \
                            $(addprefix flow/common/,make_tracks.tcl scan_swap.tcl)

.PHONY: synth-top-2_0 floorplan-top-2_0 place-top-2_0 grt-top-2_0 ci-top-2_0 clock-top-2_0 route-top-2_0 top-2_0

synth-top-2_0:
	$(TOP_2_0) synth-diveq_top

floorplan-top-2_0: $(TOP_2_0_BUILD)/floorplan.def

$(TOP_2_0_BUILD)/floorplan_2_0.stamp: synth-top-2_0 FORCE
	$(call write_stamp,$(TOP_2_0_NETLIST) $(TOP_2_0_SDC) $(TOP_2_0_LEFS) $(TOP_2_0_VIEWS)/eq_slice_fast.lib \
	    $(TOP_2_0_FLOORPLAN_SCRIPTS),$(TOP_2_0_LAYOUT))

$(TOP_2_0_BUILD)/floorplan.def: LAYOUT_THREADS = $(TOP_2_0_THREADS)
$(TOP_2_0_BUILD)/floorplan.def: $(TOP_2_0_BUILD)/floorplan_2_0.stamp
	$(TOP_2_0_LAYOUT) $(TOP_FLOW)/floorplan_2_0.tcl > $(TOP_2_0_BUILD)/floorplan.log 2>&1 \
	    || { tail -40 $(TOP_2_0_BUILD)/floorplan.log; false; }
	cat $(TOP_2_0_BUILD)/floorplan.txt

place-top-2_0: floorplan-top-2_0
	$(TOP_2_0_LATER) place-diveq_top

# Global route of the placed top, with a map of the gcell edges over
# capacity, on which the strip and its straps are judged
grt-top-2_0: $(TOP_2_0_BUILD)/place_congestion.png

$(TOP_2_0_BUILD)/place_congestion.stamp: place-top-2_0 FORCE
	$(call write_stamp,$(TOP_2_0_BUILD)/placed.odb $(TOP_2_0_SDC) $(addprefix $(TOP_FLOW)/,config.tcl libraries.tcl \
	    congestion_2_0.tcl) $(TOP_2_0_SETTINGS),$(TOP_2_0_LAYOUT))

$(TOP_2_0_BUILD)/place_congestion.png: LAYOUT_THREADS = $(TOP_2_0_THREADS)
$(TOP_2_0_BUILD)/place_congestion.png: $(TOP_2_0_BUILD)/place_congestion.stamp flow/common/congestion_map.py
	$(TOP_2_0_LAYOUT) $(TOP_FLOW)/congestion_2_0.tcl > $(TOP_2_0_BUILD)/congestion.log 2>&1 \
	    || { tail -40 $(TOP_2_0_BUILD)/congestion.log; false; }
	python3 flow/common/congestion_map.py --def $(TOP_2_0_BUILD)/placed.def \
	    --lef $(TOP_SRAM_DIR)/lef/$(TOP_2_0_FIFO).lef --lef $(TOP_2_0_VIEWS)/eq_slice.lef \
	    --report $(TOP_2_0_BUILD)/place_congestion.rpt --scale 0.25 --out $@
	head -2 $(TOP_2_0_BUILD)/place_endpoints.txt

# Floorplan rules and the starting utilization of the placed top
ci-top-2_0: floorplan-top-2_0
	$(TOP_2_0_LATER) ci-diveq_top

clock-top-2_0: floorplan-top-2_0
	$(TOP_2_0_LATER) clock-diveq_top

route-top-2_0: floorplan-top-2_0
	$(TOP_2_0_LATER) route-diveq_top

top-2_0: slice-2_0 floorplan-top-2_0
	$(TOP_2_0_LATER) gds-diveq_top
