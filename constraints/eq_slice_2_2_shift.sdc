# ============================================================================
# eq_slice_2_2_shift.sdc : equalizer slice of release 2.2, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/eq_slice_2_2.sdc
