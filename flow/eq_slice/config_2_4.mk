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
# (run p01).
export SCAN_RESET_SYNCHRONIZERS = 1
