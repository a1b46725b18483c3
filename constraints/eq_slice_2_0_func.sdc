# ============================================================================
# eq_slice_2_0_func.sdc : equalizer slice of release 2.0, functional mode
# ============================================================================

set ::sdc_mode func
source constraints/eq_slice_2_0.sdc
