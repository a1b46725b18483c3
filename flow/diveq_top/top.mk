# ============================================================================
# top.mk : synthesis and layout of the top level
# ============================================================================

TOP_BUILD = build/diveq_top
TOP_FLOW  = flow/diveq_top

TOP_RTL ?= rtl/diveq_top.sv $(sort $(wildcard rtl/top_*.sv)) \
           rtl/sram_2p_256x32.sv rtl/sync_cell.sv rtl/clock_gate.sv
# Setup is repaired in the functional mode. Hold is repaired on the flow's constraints, which
# leave scan_en and test_mode free, so that the shift paths are repaired too.
TOP_SDC      ?= constraints/diveq_top_func.sdc
TOP_HOLD_SDC ?= constraints/diveq_top.sdc

# The slice is a black box, read from the abstract and timing views of its own flow.
SLICE_ABSTRACT ?= build/eq_slice/abstract
TOP_SLICE_LEF  ?= $(SLICE_ABSTRACT)/eq_slice.lef
TOP_SLICE_SLOW ?= $(SLICE_ABSTRACT)/eq_slice_slow.lib
TOP_SLICE_FAST ?= $(SLICE_ABSTRACT)/eq_slice_fast.lib

PDK_ROOT     ?= /opt/pdk
TOP_SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_FIFO      = RM_IHPSG13_2P_256x32_c2_bm_bist

TOP_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(TOP_SRAM_DIR)/lib/$(TOP_FIFO)_slow_1p08V_125C.lib $(TOP_SLICE_SLOW)
TOP_LEFS    = $(CELL_LEF) $(TOP_SRAM_DIR)/lef/$(TOP_FIFO).lef $(TOP_SLICE_LEF)
TOP_NETLIST = $(TOP_BUILD)/synth/diveq_top.v
TOP_GDS     = $(TOP_BUILD)/diveq_top.gds
TOP_SCRIPTS = $(addprefix $(TOP_FLOW)/,config.tcl libraries.tcl lookup.tcl floorplan.tcl pins.tcl ties.tcl pdn.tcl blockages.tcl) $(TOP_SETTINGS) \
              flow/common/make_tracks.tcl $(if $(TOP_KEEP_PINS),$(TOP_FLOW)/pins_kept.tcl $(TOP_KEEP_PINS))

# The layout scripts take their settings from config.tcl and only these paths from make.
TOP_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) \
             SLICE_LEF=$(TOP_SLICE_LEF) SLICE_SLOW_LIB=$(TOP_SLICE_SLOW) SLICE_FAST_LIB=$(TOP_SLICE_FAST) \
             NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) HOLD_SDC_FILE=$(TOP_HOLD_SDC) RESULTS_DIR=$(TOP_BUILD) \
             $(if $(TOP_KEEP_PINS),KEEP_PINS_DEF=$(TOP_KEEP_PINS) )$(if $(TOP_SETTINGS),TOP_SETTINGS=$(TOP_SETTINGS) )$(if $(TOP_SPARE_PLAN),SPARE_PLAN=$(TOP_SPARE_PLAN) )$(layout)

.PHONY: synth-diveq_top floorplan-diveq_top place-diveq_top clock-diveq_top route-diveq_top gds-diveq_top \
        ci-diveq_top picture-diveq_top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-diveq_top: $(TOP_NETLIST)

$(TOP_BUILD)/synth.stamp: FORCE
	$(call write_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_LIBS) $(TOP_LEFS),$(TOP_RTL))

$(TOP_NETLIST): $(TOP_BUILD)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,diveq_top,$(TOP_RTL),$(TOP_SDC),$(@D),$(TOP_LIBS),$(TOP_LEFS)) \
	    > $(TOP_BUILD)/synth.log 2>&1 || { tail -40 $(TOP_BUILD)/synth.log; false; }
	grep -A12 '^cells ' $(TOP_BUILD)/synth.log

# ----------------------------------------------------------------------------
# Floorplan, pins, ties, power grid and blockages
# ----------------------------------------------------------------------------

floorplan-diveq_top: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/floorplan.stamp: $(TOP_NETLIST) FORCE
	$(call write_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_LEFS) $(TOP_SLICE_FAST) $(TOP_SCRIPTS),$(TOP_LAYOUT))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(TOP_LAYOUT) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 \
	    || { tail -40 $(TOP_BUILD)/floorplan.log; false; }
	cat $(TOP_BUILD)/floorplan.txt

# ----------------------------------------------------------------------------
# Global placement, repair and detailed placement
# ----------------------------------------------------------------------------

place-diveq_top: $(TOP_BUILD)/placed.odb

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.odb FORCE
	$(call write_stamp,$(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(addprefix $(TOP_FLOW)/,config.tcl libraries.tcl lookup.tcl place.tcl scan_stitch.tcl) $(TOP_SETTINGS) $(TOP_SPARE_SCRIPTS),$(TOP_LAYOUT))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.stamp
	$(TOP_LAYOUT) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place.log 2>&1 \
	    || { tail -40 $(TOP_BUILD)/place.log; false; }
	head -3 $(TOP_BUILD)/place_timing.txt

# ----------------------------------------------------------------------------
# Clock trunk and trees, setup and hold repair
# ----------------------------------------------------------------------------

clock-diveq_top: $(TOP_BUILD)/clocked.odb

$(TOP_BUILD)/clock.stamp: $(TOP_BUILD)/placed.odb FORCE
	$(call write_stamp,$(TOP_BUILD)/placed.odb $(TOP_SDC) $(TOP_HOLD_SDC) $(addprefix $(TOP_FLOW)/,config.tcl clock.tcl clock_report.tcl hold.tcl) $(TOP_SETTINGS),$(TOP_LAYOUT))

$(TOP_BUILD)/clocked.odb: $(TOP_BUILD)/clock.stamp
	$(TOP_LAYOUT) $(TOP_FLOW)/clock.tcl > $(TOP_BUILD)/clock.log 2>&1 \
	    || { tail -40 $(TOP_BUILD)/clock.log; false; }
	head -4 $(TOP_BUILD)/clock_timing.txt
	grep flat $(TOP_BUILD)/clock_arrivals.txt

# ----------------------------------------------------------------------------
# Antenna diodes, global and detailed routing, fill
# ----------------------------------------------------------------------------

route-diveq_top: $(TOP_BUILD)/routed.def

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/clocked.odb FORCE
	$(call write_stamp,$(TOP_BUILD)/clocked.odb $(TOP_SDC) $(TOP_HOLD_SDC) $(addprefix $(TOP_FLOW)/,config.tcl route.tcl clock_report.tcl hold.tcl) $(TOP_SETTINGS),$(TOP_LAYOUT))

$(TOP_BUILD)/routed.def: $(TOP_BUILD)/route.stamp
	$(TOP_LAYOUT) $(TOP_FLOW)/route.tcl > $(TOP_BUILD)/route.log 2>&1 \
	    || { tail -40 $(TOP_BUILD)/route.log; false; }
	cat $(TOP_BUILD)/route_timing.txt | sed -n '/^==/,/^tns min/p'

# ----------------------------------------------------------------------------
# Layout stream, merged with the cells, the FIFOs and the slice
# ----------------------------------------------------------------------------

gds-diveq_top: $(TOP_GDS)

TOP_SLICE_GDS ?= build/eq_slice/eq_slice.gds
TOP_STREAM     = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TOP_SRAM_DIR)/gds/$(TOP_FIFO).gds $(TOP_SLICE_GDS)

$(TOP_GDS): $(TOP_BUILD)/routed.def $(TOP_STREAM) $(TOP_FLOW)/gds.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd def_file=$(TOP_BUILD)/routed.def \
	    -rd lefs='$(TECH_LEF) $(TOP_LEFS)' -rd gds='$(TOP_STREAM)' -rd out=$@ \
	    -r $(TOP_FLOW)/gds.py > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; false; }
	tail -2 $(TOP_BUILD)/gds.log

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

# The floorplan rules, then the starting utilization as the sign-off's own
# check measures it
ci-diveq_top: $(TOP_BUILD)/placed.odb
	$(TOP_LAYOUT) $(TOP_FLOW)/check.tcl > $(TOP_BUILD)/check.log 2>&1 \
	    || { tail -40 $(TOP_BUILD)/check.log; false; }
	cat $(TOP_BUILD)/check.txt
	python3 checks/utilization.py --top diveq_top --report $(TOP_BUILD)/synth.log \
	    --floorplan $(TOP_BUILD)/floorplan.def $(addprefix --lef ,$(TECH_LEF) $(TOP_LEFS)) \
	    $(addprefix --halo ,$(UTILIZATION_TOP_HALOS)) --strip-below eq_slice

picture-diveq_top: $(TOP_BUILD)/placed.png $(TOP_BUILD)/routed.png $(TOP_BUILD)/clock_tree.png

TOP_PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) \
              SLICE_LEF=$(TOP_SLICE_LEF) SLICE_SLOW_LIB= SLICE_FAST_LIB= \
              openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
              || { tail -20 $(TOP_BUILD)/picture.log; false; }

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_NETS=all $(TOP_PICTURE)

$(TOP_BUILD)/clock_tree.png: $(TOP_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_NETS=clock $(TOP_PICTURE)

# Small picture of the routed top for the README, committed with this rule
# as its generator
doc/layout.png: $(TOP_BUILD)/routed.def $(TOP_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$(abspath $@) PICTURE_NETS=all PICTURE_RESOLUTION=4 $(TOP_PICTURE)
