# ============================================================================
# compact.mk : slice outline sized for the starting utilization
# ============================================================================

# The slice is built as config.mk sets it, with the outline and the
# placement density below. Make selects this file as SLICE_CONFIG, so that
# config.mk and the stamps that hash it stay as they are.
include $(PROJECT_ROOT)/flow/eq_slice/config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core holds the synthesized cells at TARGET_UTILIZATION over the core
# less the SRAMs and their halos, with the channels counted as placeable.
# Its height is the SRAM column alone. A lower core would not hold the
# column, and every row added under it narrows the slice, which closes the
# gap that the top leaves between its FIFO pairs.
SLICE_OPEN_ROWS = 0

SLICE_OUTLINE_BOXES := $(shell python3 $(FLOW_SCRIPTS)/eq_slice/outline.py \
    --netlist $(SYNTH_NETLIST_FILES) \
    --lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
    --lef $(SRAM_VIEWS)/lef/$(SRAM_CELL).lef \
    --sram $(SRAM_CELL) --site CoreSite --target $(TARGET_UTILIZATION) \
    --halo $(MACRO_HALO) --channel $(SRAM_CHANNEL) --open-rows $(SLICE_OPEN_ROWS) \
    --margin-x 4.80 --margin-y 7.56)

ifneq ($(words $(SLICE_OUTLINE_BOXES)),8)
$(error the compact outline could not be derived from $(SYNTH_NETLIST_FILES))
endif

export DIE_AREA  = $(wordlist 1,4,$(SLICE_OUTLINE_BOXES))
export CORE_AREA = $(wordlist 5,8,$(SLICE_OUTLINE_BOXES))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The channel floors count towards the starting utilization but are kept
# free for wires, so the logic east of the column is packed far above the
# target. The density follows from the placed netlist instead of a fixed
# value, with a tenth of the remaining room for spreading.
export PLACE_DENSITY_LB_ADDON = 0.10
