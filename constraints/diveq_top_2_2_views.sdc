# ============================================================================
# diveq_top_2_2_views.sdc : top level of release 2.2, timing views
# ============================================================================

set ::sdc_views 1
source constraints/diveq_top_2_2.sdc
