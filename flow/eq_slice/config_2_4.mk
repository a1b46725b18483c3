# ============================================================================
# config_2_4.mk : layout settings of the slice of release 2.4
# ============================================================================

include $(PROJECT_ROOT)/flow/eq_slice/config_2_2.mk

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The core reset's synchronizer in the ring node keeps its second stage
# right after its first in the chain. Left free, the first stage can end a
# chain and drive scan_out, which the sign-off's crossing check refuses
# (run q01).
export SCAN_RESET_SYNCHRONIZERS = 1

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# After the repair behind the clock tree, cells off the critical paths are
# sized down while every path keeps 0.1 ns of setup slack. The first 2.4
# slice read 42.37 mW against the goal of 42.3 mW, 0.45 mW above the 2.2
# slice, mostly in its clock tree and the logic that synthesis rebuilt. With
# the recovery, which sized 707 cells down, the slice read 42.00 mW (run
# q03).
export RECOVER_POWER_PERCENT = 50
export RECOVER_POWER_MARGIN  = 0.1
