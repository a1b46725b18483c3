name,figure,value
eq_slice,bench_cycles,56989
eq_slice,bench_kbaud_min,22222
eq_slice,bench_switch_cycles_max,2459
eq_slice,cell_area_um2,354496
eq_slice,core_area_um2,987360
eq_slice,die_area_um2,1.01788e+06
eq_slice,excepted_endpoints,988
eq_slice,exceptions,8
eq_slice,hold_slack_ns,0.077753
eq_slice,max_delays_ns,9.5
eq_slice,period_ns,7.5
eq_slice,power_mw,42.5358
eq_slice,setup_slack_ns,0.248676
eq_slice,synth_cells,15782
eq_slice,timed_endpoints,18756
eq_slice,wire_length_um,1.2959e+06
