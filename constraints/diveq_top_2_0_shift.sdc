# ============================================================================
# diveq_top_2_0_shift.sdc : top level of release 2.0, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/diveq_top_2_0.sdc
