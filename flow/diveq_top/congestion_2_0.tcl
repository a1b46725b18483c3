# ============================================================================
# congestion_2_0.tcl : global route of the placed 2.0 top
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $threads

source $flow_dir/libraries.tcl
read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/parasitics_2_0.tcl

# Worst endpoints on placement parasitics
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/place_endpoints.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report

# The same layers and adjustments as the route stage, before any clock tree,
# diode or repair, so that the strip and its strap plan are judged as placed.
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes its report only when some edge overflows, so a clean
# route leaves an empty one.
set congestion $::env(RESULTS_DIR)/place_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
if {![file exists $congestion]} {
    close [open $congestion w]
}

# Worst endpoints on global-route parasitics
estimate_parasitics -global_routing
set report $::env(RESULTS_DIR)/place_grt_endpoints.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
