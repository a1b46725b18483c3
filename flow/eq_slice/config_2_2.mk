# ============================================================================
# config_2_2.mk : layout settings of the slice of release 2.2
# ============================================================================

include $(PROJECT_ROOT)/flow/eq_slice/config_2_0.mk

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The 2.2 constraints hold test_mode low in the layout's mode. With the 2.0
# file the core reset's test_mode path into the ring domain, which neither
# sign-off mode times at the crossing bound, drew thousands of cells from
# the repair on global routes (run j02).
export SDC_FILE = $(PROJECT_ROOT)/constraints/eq_slice_2_2.sdc
