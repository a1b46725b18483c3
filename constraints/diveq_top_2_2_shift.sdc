# ============================================================================
# diveq_top_2_2_shift.sdc : top level of release 2.2, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/diveq_top_2_2.sdc
