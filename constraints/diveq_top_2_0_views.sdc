# ============================================================================
# diveq_top_2_0_views.sdc : top level of release 2.0, timing views
# ============================================================================

set ::sdc_views 1
source constraints/diveq_top_2_0.sdc
