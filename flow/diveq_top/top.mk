# ============================================================================
# top.mk : synthesis and layout of the top level through placement
# ============================================================================

TOP_BUILD = build/diveq_top
TOP_FLOW  = flow/diveq_top

TOP_RTL ?= rtl/diveq_top.sv $(sort $(wildcard rtl/top_*.sv)) \
           rtl/sram_2p_256x32.sv rtl/sync_cell.sv rtl/clock_gate.sv
TOP_SDC ?= constraints/diveq_top_func.sdc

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
TOP_SCRIPTS = $(addprefix $(TOP_FLOW)/,config.tcl libraries.tcl lookup.tcl floorplan.tcl pins.tcl ties.tcl pdn.tcl blockages.tcl) \
              flow/common/make_tracks.tcl

# The layout scripts take their settings from config.tcl and only these paths from make.
TOP_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) \
             SLICE_LEF=$(TOP_SLICE_LEF) SLICE_SLOW_LIB=$(TOP_SLICE_SLOW) SLICE_FAST_LIB=$(TOP_SLICE_FAST) \
             NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP_BUILD) \
             $(layout)

.PHONY: synth-diveq_top floorplan-diveq_top place-diveq_top ci-diveq_top picture-diveq_top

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
	$(call write_stamp,$(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_FLOW)/config.tcl $(TOP_FLOW)/place.tcl,$(TOP_LAYOUT))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.stamp
	$(TOP_LAYOUT) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place.log 2>&1 \
	    || { tail -40 $(TOP_BUILD)/place.log; false; }
	head -3 $(TOP_BUILD)/place_timing.txt

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

ci-diveq_top: $(TOP_BUILD)/placed.odb
	$(TOP_LAYOUT) $(TOP_FLOW)/check.tcl > $(TOP_BUILD)/check.log 2>&1 \
	    || { tail -40 $(TOP_BUILD)/check.log; false; }
	cat $(TOP_BUILD)/check.txt

picture-diveq_top: $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(TOP_SRAM_DIR) \
	    SLICE_LEF=$(TOP_SLICE_LEF) SLICE_SLOW_LIB= SLICE_FAST_LIB= RESULTS_DIR=$(TOP_BUILD) \
	    openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/picture.log; false; }
