# ============================================================================
# config_1_3.mk : layout settings of the slice of release 1.3
# ============================================================================

include $(PROJECT_ROOT)/flow/eq_slice/config_1_2.mk

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The islands are set after global placement, ahead of the scan chains, so
# that their flip-flops join a chain of their clock.
export SPARE_PLAN            = $(FLOW_SCRIPTS)/eq_slice/spares.json
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/place_spares.tcl

# A gate that merges the read data of two SRAMs one gate after their read
# registers is held east of the column with the bank multiplexers.
export JOINED_DEPTH = 2
