# ============================================================================
# place_repair.tcl : setup repair of the detailed placement
# ============================================================================

# Setup is repaired once the cells are legal, so that the placed slack shows
# what the layout reaches. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "Before setup repair:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/3_place_before_repair.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 3 >> $::env(REPORTS_DIR)/3_place_before_repair.rpt

repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement

puts "After setup repair:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
