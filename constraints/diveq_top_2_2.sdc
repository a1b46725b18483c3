# ============================================================================
# diveq_top_2_2.sdc : top-level constraints of release 2.2, every mode
# ============================================================================

source constraints/diveq_top_2_0.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The slices of release 2.2 read test_mode, which the north slices take
# through the feedthroughs of the slice below, as they take scan_en. Their
# pins get the port's value here.
if {$::sdc_mode eq "func"} {
    set_case_analysis 0 [get_pins {u_slice1/test_mode u_slice3/test_mode}]
} elseif {$::sdc_mode eq "shift"} {
    set_case_analysis 1 [get_pins {u_slice1/test_mode u_slice3/test_mode}]
}
