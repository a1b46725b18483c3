# ============================================================================
# diveq_top_shift.sdc : top level, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/diveq_top.sdc
