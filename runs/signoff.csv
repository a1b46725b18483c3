name,figure,value
diveq_top,bench_cycles,56989
diveq_top,bench_kbaud_min,22222
diveq_top,bench_switch_cycles_carrier0_forced,1300
diveq_top,bench_switch_cycles_carrier1_fade,2459
diveq_top,bench_switch_cycles_max,2459
diveq_top,cell_area_um2,308673
diveq_top,core_area_um2,4.29795e+06
diveq_top,die_area_um2,4.46408e+06
diveq_top,excepted_endpoints,5210
diveq_top,exceptions,13
diveq_top,hold_slack_ns,0.052109
diveq_top,max_delays_ns,47.5
diveq_top,period_ns,7.5
diveq_top,power_mw,192
diveq_top,setup_slack_ns,0.703583
diveq_top,synth_cells,15137
diveq_top,timed_endpoints,14596
diveq_top,wire_length_um,1.23943e+06
diveq_top_1_2,bench_cycles,56989
diveq_top_1_2,bench_kbaud_min,22222
diveq_top_1_2,bench_switch_cycles_carrier0_forced,1300
diveq_top_1_2,bench_switch_cycles_carrier1_fade,2459
diveq_top_1_2,bench_switch_cycles_max,2459
diveq_top_1_2,cell_area_um2,312512
diveq_top_1_2,core_area_um2,4.28652e+06
diveq_top_1_2,die_area_um2,4.45252e+06
diveq_top_1_2,excepted_endpoints,5296
diveq_top_1_2,exceptions,13
diveq_top_1_2,hold_slack_ns,0.08514
diveq_top_1_2,max_delays_ns,47.5
diveq_top_1_2,period_ns,7.5
diveq_top_1_2,power_mw,161.303
diveq_top_1_2,setup_slack_ns,0.431301
diveq_top_1_2,synth_cells,14420
diveq_top_1_2,timed_endpoints,14660
diveq_top_1_2,wire_length_um,1.22138e+06
diveq_top_1_3,bench_cycles,56989
diveq_top_1_3,bench_kbaud_min,22222
diveq_top_1_3,bench_switch_cycles_carrier0_forced,1300
diveq_top_1_3,bench_switch_cycles_carrier1_fade,2459
diveq_top_1_3,bench_switch_cycles_max,2459
diveq_top_1_3,cell_area_um2,319715
diveq_top_1_3,core_area_um2,4.28652e+06
diveq_top_1_3,die_area_um2,4.45252e+06
diveq_top_1_3,excepted_endpoints,5296
diveq_top_1_3,exceptions,13
diveq_top_1_3,hold_slack_ns,0.069497
diveq_top_1_3,max_delays_ns,47.5
diveq_top_1_3,period_ns,7.5
diveq_top_1_3,power_mw,161.086
diveq_top_1_3,setup_slack_ns,0.40063
diveq_top_1_3,synth_cells,14420
diveq_top_1_3,timed_endpoints,14732
diveq_top_1_3,wire_length_um,1.23651e+06
diveq_top_1_4,bench_cycles,56989
diveq_top_1_4,bench_kbaud_min,22222
diveq_top_1_4,bench_switch_cycles_carrier0_fade,4316
diveq_top_1_4,bench_switch_cycles_carrier0_forced,1300
diveq_top_1_4,bench_switch_cycles_carrier1_fade,2459
diveq_top_1_4,bench_switch_cycles_carrier1_forced,1057
diveq_top_1_4,bench_switch_cycles_max,2459
diveq_top_1_4,cell_area_um2,319715
diveq_top_1_4,core_area_um2,4.28652e+06
diveq_top_1_4,die_area_um2,4.45252e+06
diveq_top_1_4,excepted_endpoints,5320
diveq_top_1_4,exceptions,13
diveq_top_1_4,hold_slack_ns,0.069489
diveq_top_1_4,max_delays_ns,47.5
diveq_top_1_4,period_ns,7.5
diveq_top_1_4,power_mw,161.091
diveq_top_1_4,setup_slack_ns,0.083331
diveq_top_1_4,synth_cells,14385
diveq_top_1_4,timed_endpoints,14756
diveq_top_1_4,wire_length_um,1.24435e+06
diveq_top_2_0,bench_cycles,56993
diveq_top_2_0,bench_kbaud_min,25003
diveq_top_2_0,bench_switch_cycles_carrier0_fade,5662
diveq_top_2_0,bench_switch_cycles_carrier0_forced,1308
diveq_top_2_0,bench_switch_cycles_carrier1_fade,2515
diveq_top_2_0,bench_switch_cycles_carrier1_forced,1071
diveq_top_2_0,bench_switch_cycles_max,2515
diveq_top_2_0,cell_area_um2,458938
diveq_top_2_0,core_area_um2,4.84842e+06
diveq_top_2_0,die_area_um2,5.02386e+06
diveq_top_2_0,excepted_endpoints,8034
diveq_top_2_0,exceptions,15
diveq_top_2_0,hold_slack_ns,0.101477
diveq_top_2_0,max_delays_ns,46.666
diveq_top_2_0,multicycles,3
diveq_top_2_0,period_ns,6.666
diveq_top_2_0,power_mw,192.875
diveq_top_2_0,setup_slack_ns,0.438649
diveq_top_2_0,synth_cells,19226
diveq_top_2_0,timed_endpoints,21654
diveq_top_2_0,wire_length_um,1.50916e+06
diveq_top_2_1,bench_cycles,56993
diveq_top_2_1,bench_kbaud_min,25003
diveq_top_2_1,bench_switch_cycles_carrier0_fade,5662
diveq_top_2_1,bench_switch_cycles_carrier0_forced,1308
diveq_top_2_1,bench_switch_cycles_carrier1_fade,2515
diveq_top_2_1,bench_switch_cycles_carrier1_forced,1071
diveq_top_2_1,bench_switch_cycles_max,2515
diveq_top_2_1,cell_area_um2,458938
diveq_top_2_1,core_area_um2,4.84842e+06
diveq_top_2_1,die_area_um2,5.02386e+06
diveq_top_2_1,excepted_endpoints,8034
diveq_top_2_1,exceptions,15
diveq_top_2_1,hold_slack_ns,0.10112
diveq_top_2_1,max_delays_ns,46.666
diveq_top_2_1,multicycles,3
diveq_top_2_1,period_ns,6.666
diveq_top_2_1,power_mw,192.904
diveq_top_2_1,setup_slack_ns,0.355594
diveq_top_2_1,synth_cells,19248
diveq_top_2_1,timed_endpoints,21654
diveq_top_2_1,wire_length_um,1.51114e+06
diveq_top_2_2,bench_cycles,56993
diveq_top_2_2,bench_kbaud_min,25003
diveq_top_2_2,bench_switch_cycles_carrier0_fade,2164
diveq_top_2_2,bench_switch_cycles_carrier0_forced,1308
diveq_top_2_2,bench_switch_cycles_carrier1_fade,1783
diveq_top_2_2,bench_switch_cycles_carrier1_forced,1071
diveq_top_2_2,bench_switch_cycles_max,1783
diveq_top_2_2,cell_area_um2,499383
diveq_top_2_2,core_area_um2,4.90828e+06
diveq_top_2_2,die_area_um2,5.08438e+06
diveq_top_2_2,excepted_endpoints,8304
diveq_top_2_2,exceptions,17
diveq_top_2_2,hold_slack_ns,0.097287
diveq_top_2_2,max_delays_ns,46.666
diveq_top_2_2,multicycles,3
diveq_top_2_2,period_ns,6.666
diveq_top_2_2,power_mw,195.282
diveq_top_2_2,setup_slack_ns,0.284166
diveq_top_2_2,synth_cells,21717
diveq_top_2_2,timed_endpoints,22712
diveq_top_2_2,wire_length_um,1.59671e+06
diveq_top_2_3,bench_cycles,56993
diveq_top_2_3,bench_kbaud_min,25003
diveq_top_2_3,bench_switch_cycles_carrier0_fade,2182
diveq_top_2_3,bench_switch_cycles_carrier0_forced,1308
diveq_top_2_3,bench_switch_cycles_carrier1_fade,1783
diveq_top_2_3,bench_switch_cycles_carrier1_forced,1071
diveq_top_2_3,bench_switch_cycles_max,1783
diveq_top_2_3,cell_area_um2,487899
diveq_top_2_3,core_area_um2,4.90828e+06
diveq_top_2_3,die_area_um2,5.08438e+06
diveq_top_2_3,excepted_endpoints,8320
diveq_top_2_3,exceptions,17
diveq_top_2_3,hold_slack_ns,0.093785
diveq_top_2_3,max_delays_ns,46.666
diveq_top_2_3,multicycles,3
diveq_top_2_3,period_ns,6.666
diveq_top_2_3,power_mw,192.386
diveq_top_2_3,setup_slack_ns,0.464702
diveq_top_2_3,synth_cells,21767
diveq_top_2_3,timed_endpoints,22768
diveq_top_2_3,wire_length_um,1.5925e+06
diveq_top_2_4,bench_cycles,56993
diveq_top_2_4,bench_kbaud_min,25003
diveq_top_2_4,bench_switch_cycles_carrier0_fade,2182
diveq_top_2_4,bench_switch_cycles_carrier0_forced,1308
diveq_top_2_4,bench_switch_cycles_carrier1_fade,1783
diveq_top_2_4,bench_switch_cycles_carrier1_forced,1071
diveq_top_2_4,bench_switch_cycles_max,1783
diveq_top_2_4,cell_area_um2,488124
diveq_top_2_4,core_area_um2,4.90828e+06
diveq_top_2_4,die_area_um2,5.08438e+06
diveq_top_2_4,excepted_endpoints,8320
diveq_top_2_4,exceptions,17
diveq_top_2_4,hold_slack_ns,0.097279
diveq_top_2_4,max_delays_ns,46.666
diveq_top_2_4,multicycles,3
diveq_top_2_4,period_ns,6.666
diveq_top_2_4,power_mw,193.068
diveq_top_2_4,setup_slack_ns,0.501368
diveq_top_2_4,synth_cells,21758
diveq_top_2_4,timed_endpoints,22772
diveq_top_2_4,wire_length_um,1.57202e+06
diveq_top_switch_counts,bench_cycles,56989
diveq_top_switch_counts,bench_kbaud_min,22222
diveq_top_switch_counts,bench_switch_cycles_carrier0_forced,1300
diveq_top_switch_counts,bench_switch_cycles_carrier1_fade,2459
diveq_top_switch_counts,bench_switch_cycles_max,2459
diveq_top_switch_counts,cell_area_um2,309391
diveq_top_switch_counts,core_area_um2,4.29795e+06
diveq_top_switch_counts,die_area_um2,4.46408e+06
diveq_top_switch_counts,excepted_endpoints,5226
diveq_top_switch_counts,exceptions,13
diveq_top_switch_counts,hold_slack_ns,0.052349
diveq_top_switch_counts,max_delays_ns,47.5
diveq_top_switch_counts,period_ns,7.5
diveq_top_switch_counts,power_mw,192.054
diveq_top_switch_counts,setup_slack_ns,0.703583
diveq_top_switch_counts,synth_cells,15128
diveq_top_switch_counts,timed_endpoints,14632
diveq_top_switch_counts,wire_length_um,1.24578e+06
eq_slice,bench_cycles,56989
eq_slice,bench_kbaud_min,22222
eq_slice,bench_switch_cycles_carrier0_forced,1300
eq_slice,bench_switch_cycles_carrier1_fade,2459
eq_slice,bench_switch_cycles_max,2459
eq_slice,cell_area_um2,349931
eq_slice,core_area_um2,787196
eq_slice,die_area_um2,814912
eq_slice,excepted_endpoints,988
eq_slice,exceptions,8
eq_slice,hold_slack_ns,0.083239
eq_slice,max_delays_ns,9.5
eq_slice,period_ns,7.5
eq_slice,power_mw,41.8448
eq_slice,setup_slack_ns,0.423531
eq_slice,synth_cells,15830
eq_slice,timed_endpoints,18756
eq_slice,wire_length_um,1.06801e+06
eq_slice_1_2,bench_cycles,56989
eq_slice_1_2,bench_kbaud_min,22222
eq_slice_1_2,bench_switch_cycles_carrier0_forced,1300
eq_slice_1_2,bench_switch_cycles_carrier1_fade,2459
eq_slice_1_2,bench_switch_cycles_max,2459
eq_slice_1_2,cell_area_um2,353545
eq_slice_1_2,core_area_um2,787196
eq_slice_1_2,die_area_um2,814912
eq_slice_1_2,excepted_endpoints,988
eq_slice_1_2,exceptions,8
eq_slice_1_2,hold_slack_ns,0.096024
eq_slice_1_2,max_delays_ns,9.5
eq_slice_1_2,period_ns,7.5
eq_slice_1_2,power_mw,35.4664
eq_slice_1_2,setup_slack_ns,0.23778
eq_slice_1_2,synth_cells,16183
eq_slice_1_2,timed_endpoints,18822
eq_slice_1_2,wire_length_um,1.13614e+06
eq_slice_1_3,bench_cycles,56989
eq_slice_1_3,bench_kbaud_min,22222
eq_slice_1_3,bench_switch_cycles_carrier0_forced,1300
eq_slice_1_3,bench_switch_cycles_carrier1_fade,2459
eq_slice_1_3,bench_switch_cycles_max,2459
eq_slice_1_3,cell_area_um2,361100
eq_slice_1_3,core_area_um2,787196
eq_slice_1_3,die_area_um2,814912
eq_slice_1_3,excepted_endpoints,988
eq_slice_1_3,exceptions,8
eq_slice_1_3,hold_slack_ns,0.081592
eq_slice_1_3,max_delays_ns,9.5
eq_slice_1_3,period_ns,7.5
eq_slice_1_3,power_mw,35.4238
eq_slice_1_3,setup_slack_ns,0.322087
eq_slice_1_3,synth_cells,16183
eq_slice_1_3,timed_endpoints,18862
eq_slice_1_3,wire_length_um,1.13397e+06
eq_slice_2_0,bench_cycles,56993
eq_slice_2_0,bench_kbaud_min,25003
eq_slice_2_0,bench_switch_cycles_carrier0_fade,5662
eq_slice_2_0,bench_switch_cycles_carrier0_forced,1308
eq_slice_2_0,bench_switch_cycles_carrier1_fade,2515
eq_slice_2_0,bench_switch_cycles_carrier1_forced,1071
eq_slice_2_0,bench_switch_cycles_max,2515
eq_slice_2_0,cell_area_um2,386291
eq_slice_2_0,core_area_um2,825044
eq_slice_2_0,die_area_um2,853842
eq_slice_2_0,excepted_endpoints,988
eq_slice_2_0,exceptions,8
eq_slice_2_0,hold_slack_ns,0.091523
eq_slice_2_0,max_delays_ns,8.666
eq_slice_2_0,period_ns,6.666
eq_slice_2_0,power_mw,41.6453
eq_slice_2_0,setup_slack_ns,0.279408
eq_slice_2_0,synth_cells,16549
eq_slice_2_0,timed_endpoints,20570
eq_slice_2_0,wire_length_um,1.16951e+06
eq_slice_2_2,bench_cycles,56993
eq_slice_2_2,bench_kbaud_min,25003
eq_slice_2_2,bench_switch_cycles_carrier0_fade,2164
eq_slice_2_2,bench_switch_cycles_carrier0_forced,1308
eq_slice_2_2,bench_switch_cycles_carrier1_fade,1783
eq_slice_2_2,bench_switch_cycles_carrier1_forced,1071
eq_slice_2_2,bench_switch_cycles_max,1783
eq_slice_2_2,cell_area_um2,388955
eq_slice_2_2,core_area_um2,825044
eq_slice_2_2,die_area_um2,853842
eq_slice_2_2,excepted_endpoints,1026
eq_slice_2_2,exceptions,11
eq_slice_2_2,hold_slack_ns,0.092721
eq_slice_2_2,max_delays_ns,48.666
eq_slice_2_2,period_ns,6.666
eq_slice_2_2,power_mw,41.9176
eq_slice_2_2,setup_slack_ns,0.237536
eq_slice_2_2,synth_cells,16489
eq_slice_2_2,timed_endpoints,20464
eq_slice_2_2,wire_length_um,1.18385e+06
eq_slice_2_4,bench_cycles,56993
eq_slice_2_4,bench_kbaud_min,25003
eq_slice_2_4,bench_switch_cycles_carrier0_fade,2182
eq_slice_2_4,bench_switch_cycles_carrier0_forced,1308
eq_slice_2_4,bench_switch_cycles_carrier1_fade,1783
eq_slice_2_4,bench_switch_cycles_carrier1_forced,1071
eq_slice_2_4,bench_switch_cycles_max,1783
eq_slice_2_4,cell_area_um2,386514
eq_slice_2_4,core_area_um2,825044
eq_slice_2_4,die_area_um2,853842
eq_slice_2_4,excepted_endpoints,1050
eq_slice_2_4,exceptions,11
eq_slice_2_4,hold_slack_ns,0.090624
eq_slice_2_4,max_delays_ns,48.666
eq_slice_2_4,period_ns,6.666
eq_slice_2_4,power_mw,41.9999
eq_slice_2_4,setup_slack_ns,0.300522
eq_slice_2_4,synth_cells,16623
eq_slice_2_4,timed_endpoints,20518
eq_slice_2_4,wire_length_um,1.18677e+06
