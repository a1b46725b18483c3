# ============================================================================
# eq_slice_func.sdc : equalizer slice, functional mode
# ============================================================================

set ::sdc_mode func
source constraints/eq_slice.sdc
