name,figure,value
diveq_top,bench_cycles,56989
diveq_top,bench_kbaud_min,22222
diveq_top,bench_switch_cycles_max,2459
diveq_top,cell_area_um2,309838
diveq_top,core_area_um2,5.14277e+06
diveq_top,die_area_um2,5.32409e+06
diveq_top,excepted_endpoints,5210
diveq_top,exceptions,13
diveq_top,hold_slack_ns,0.048337
diveq_top,max_delays_ns,47.5
diveq_top,period_ns,7.5
diveq_top,power_mw,193.154
diveq_top,setup_slack_ns,0.233856
diveq_top,synth_cells,15066
diveq_top,timed_endpoints,14596
diveq_top,wire_length_um,1.22309e+06
eq_slice,bench_cycles,56989
eq_slice,bench_kbaud_min,22222
eq_slice,bench_switch_cycles_max,2459
eq_slice,cell_area_um2,355258
eq_slice,core_area_um2,987360
eq_slice,die_area_um2,1.01788e+06
eq_slice,excepted_endpoints,988
eq_slice,exceptions,8
eq_slice,hold_slack_ns,0.069534
eq_slice,max_delays_ns,9.5
eq_slice,period_ns,7.5
eq_slice,power_mw,42.1938
eq_slice,setup_slack_ns,0.25784
eq_slice,synth_cells,15907
eq_slice,timed_endpoints,18756
eq_slice,wire_length_um,1.23866e+06
