# ============================================================================
# diveq_top_2_0_func.sdc : top level of release 2.0, functional mode
# ============================================================================

set ::sdc_mode func
source constraints/diveq_top_2_0.sdc
