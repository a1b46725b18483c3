# ============================================================================
# config_2_0.mk : layout settings of the slice of release 2.0
# ============================================================================

include $(PROJECT_ROOT)/flow/eq_slice/config_1_3.mk

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

export SDC_FILE = $(PROJECT_ROOT)/constraints/eq_slice_2_0.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every stage takes the via resistances of the technology and the sign-off's
# capacitance factor of each corner in place of the platform's RC file. The
# stage reports of 2.0 extract the routed slice as the sign-off does.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/eq_slice/parasitics_2_0.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 1.2 froze the outline of release 1.1. This slice takes the outline
# that config.mk derives from its own netlist again, with the SRAM column
# and channels of release 1.x.
export DIE_AREA  = $(wordlist 1,4,$(SLICE_OUTLINE_BOXES))
export CORE_AREA = $(wordlist 5,8,$(SLICE_OUTLINE_BOXES))

# The read multiplexers of the A banks join channels 110 um apart, and every
# net between the two runs down the column's east edge. At 42% their region
# was 18 um wide and its wires crowded the gcells beside the strap at
# x = 812.2 um. At 21% it is 36 um wide, and the wires spread over twice the
# gcell columns.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/eq_slice/macros_2_0.tcl
export JOINED_REGION_FILL  = 21

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The open area is placed at about 85%. The placer's own routing estimate
# left its top 1% of gcells at 1.12 of capacity, over the tap crossbar
# between u_taps, u_lms and the filter lanes, and global routing overflowed
# there. The placer swells cells against 90% of capacity instead.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# Ceiling of the open area from the routed run of this outline, which
# placed it at 85.2% with no global-route overflow and a clean route. The
# channel regions, at 20.8%, keep the ceiling of release 1.x.
export DENSITY_CEILING_OPEN = 86

# Detailed placement reads the platform's RC file after the design's, so its
# setup repair sets the parasitics of 2.0 again first.
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/eq_slice/place_repair_2_0.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup margin of the repair on global routes, the last one before the
# routed slice is extracted. With the parasitics of 2.0 the extraction read
# at most 0.018 ns more setup slack than the sign-off's at any endpoint
# within 1 ns of failing, so the margin covers that and no more. Hold keeps
# the 0.1 ns of release 1.x, since the flow read at most 0.015 ns more hold
# slack than the sign-off.
export GLOBAL_ROUTE_SETUP_MARGIN = 0.02

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/eq_slice/global_route_margin_2_0.tcl
