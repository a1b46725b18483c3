# ============================================================================
# diveq_top_func.sdc : top level, functional mode
# ============================================================================

set ::sdc_mode func
source constraints/diveq_top.sdc
