# ============================================================================
# eq_slice_2_0_shift.sdc : equalizer slice of release 2.0, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/eq_slice_2_0.sdc
