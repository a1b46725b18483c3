# ============================================================================
# eq_slice_views.sdc : equalizer slice, for its timing views
# ============================================================================

set ::sdc_views 1
source constraints/eq_slice.sdc
