# ============================================================================
# eq_slice_shift.sdc : equalizer slice, scan shift mode
# ============================================================================

set ::sdc_mode shift
source constraints/eq_slice.sdc
