# ============================================================================
# eq_slice_2_2_func.sdc : equalizer slice of release 2.2, functional mode
# ============================================================================

set ::sdc_mode func
source constraints/eq_slice_2_2.sdc
