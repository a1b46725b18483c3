# ============================================================================
# diveq_top_2_2_func.sdc : top level of release 2.2, functional mode
# ============================================================================

set ::sdc_mode func
source constraints/diveq_top_2_2.sdc
