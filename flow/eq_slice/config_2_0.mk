# ============================================================================
# config_2_0.mk : layout settings of the slice of release 2.0
# ============================================================================

include $(PROJECT_ROOT)/flow/eq_slice/config_1_3.mk

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

export SDC_FILE = $(PROJECT_ROOT)/constraints/eq_slice_2_0.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 1.2 froze the outline of release 1.1. This slice takes the outline
# that config.mk derives from its own netlist again, with the SRAM column
# and channels of release 1.x.
export DIE_AREA  = $(wordlist 1,4,$(SLICE_OUTLINE_BOXES))
export CORE_AREA = $(wordlist 5,8,$(SLICE_OUTLINE_BOXES))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The mix and rules of release 1.3. The ungated clock tree of the 2.0 slice
# reaches all eight flip-flop islands, where that of 1.3 reached seven, so
# the plan counts 16 core_clk spare flip-flops.
export SPARE_PLAN = $(FLOW_SCRIPTS)/eq_slice/spares_2_0.json

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/eq_slice/global_route_2_0.tcl
