# ============================================================================
# eq_slice_2_0_views.sdc : equalizer slice of release 2.0, timing views
# ============================================================================

set ::sdc_views 1
source constraints/eq_slice_2_0.sdc
