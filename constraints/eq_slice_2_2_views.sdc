# ============================================================================
# eq_slice_2_2_views.sdc : equalizer slice of release 2.2, timing views
# ============================================================================

set ::sdc_views 1
source constraints/eq_slice_2_2.sdc
