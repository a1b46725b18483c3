run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
s01,4478426,eq_slice,grt,0.486,0.000,0.101,1973,,344584,,"SRAMs in name order; tightest area 135% at the west end of the column; slack from the repair on global routes; flow changes uncommitted"
s02-before,6bd607b,eq_slice,grt,0.678,0.000,0.101,2621,,354644,19985,"same netlist as s02-after with the SRAMs in name order; RTL and flow changes uncommitted"
s02-after,6bd607b,eq_slice,grt,0.584,0.000,0.099,150,,354630,20124,"bank partners side by side and joining cells east of the column; RTL and flow changes uncommitted"
s03-before,6bd607b,eq_slice,final,0.678,0.000,0.090,67,0,350219,19642,"no skew bound: core_clk skew 890 ps; RTL and flow changes uncommitted"
s03-after,6bd607b,eq_slice,final,0.471,0.000,0.078,69,0,354630,20124,"CTS_MAX_SKEW 0.3: core_clk skew 288 ps; RTL and flow changes uncommitted"
s04,6bd607b,eq_slice,signoff timing,0.402,0.000,0.080,,,354630,20124,"layout of s03-after; all eight timing checks pass; RTL and flow changes uncommitted"
s05,6bd607b,eq_slice,signoff,0.402,0.000,0.080,69,0,354630,20124,"SIGNOFF PASS on the layout of s03-after; its inputs were rebuilt from new RTL during the run, repeated as s06"
t01,ca8fd2a,diveq_top,place,0.702,0.000,-0.541,,,285073,17946,"views of the routed slice; vertical channel 30.24 um; strip 71 rows; scan stitched; ideal clocks; flow changes uncommitted"
t02-before,ca8fd2a,diveq_top,cts,0.946,0.000,0.054,,,,,"trunk to a centre root; builder alone at the macro pins: flat skew 0.749 ns at slow; flow changes uncommitted"
t02-after,ca8fd2a,diveq_top,cts,0.908,0.000,0.080,,,297522,18629,"slice and FIFO clock pins trimmed: flat skew 0.375 ns at slow; flow changes uncommitted"
t03,ca8fd2a,diveq_top,final,0.897,0.000,0.064,109,0,309473,20426,"extracted; flat setup +0.836 hold +0.060, insertion 3.52 to 3.92 ns, skew 0.405 ns; sign-off timing groups pass; flow changes uncommitted"
s06,d5dc4f5,eq_slice,signoff,0.885,0.000,0.070,27,0,356426,20301,"SIGNOFF PASS; flow WNS +0.433 and hold +0.088; exclusive joining regions; slice_taps.sv edit and flow changes uncommitted; inputs rebuilt during the run after the checks had read them"
s07,06e3bc9,eq_slice,signoff,0.249,0.000,0.078,21,0,354496,20078,"SIGNOFF PASS on frozen copies; flow WNS +0.309 and hold +0.084; layout stages and the frozen-copy target uncommitted at the start"
c01,fd67fb0,eq_slice,final,0.591,0.000,0.068,0,0,350970,19554,"compact outline 1543.20 x 529.20 um derived from the synthesized area: starting utilization 52.0%, area outside the channels 82.8% full, floorplan check fails; sign-off slack and electrical pass with setup +0.500 and hold +0.090; 6 threads; flow files uncommitted"
t04,af19f29,diveq_top,signoff,0.901,0.000,0.112,215,0,308789,20658,"SIGNOFF FAIL: 29 passed, gatesim (slice RTL start state, pending) and record (no row yet) failed; port registers held at their edges; flow changes uncommitted"
s08,e69097a,eq_slice,signoff,0.258,0.000,0.070,,0,355258,20422,"SIGNOFF PASS on the final RTL (clock gates open in reset); flow WNS +0.431 and hold +0.086; layout rebuilt in about a minute and a half from the changed netlist"
c02,8fdc8b3,eq_slice,grt,0.432,0.000,0.099,1200,,352630,19920,"compact outline with the LMS scaled gradients and old taps of lanes 0 and 2 in the SRAM channels: starting utilization 52.0%, floorplan check fails (channels 41.0 to 47.2%, open area 76.2%, placed cells 65% of the placeable core on average); global route overflow 1200, not routed; first layout with the accumulators over whole channels failed global routing with 40046; flow files uncommitted"
t05,b1bcdf8,diveq_top,signoff,0.234,0.000,0.048,277,0,309838,20517,"SIGNOFF PASS, 30 checks, recorded; slice of e69097a with its clock gates open in reset; flat skew 0.396 ns, insertion 2.99 to 3.39 ns; flow changes uncommitted"
m01,bfbef41,both,make signoff,0.057,0.000,0.087,,0,,,"one make -k signoff run: eq_slice SIGNOFF PASS (29 passed), diveq_top SIGNOFF PASS (31 passed); flat setup and hold from extracted parasitics; own checks pass but utilization"
s09-exp_a,2d84f14,eq_slice,grt,0.335,0.000,0.100,33,,352063,19847,"six rows under the SRAM column, die 1478.88 x 551.88; nets round the column's west end overflow; outline changes uncommitted"
s09-exp_b,2d84f14,eq_slice,grt,0.512,0.000,0.098,5,,351863,19909,"channels 43 um, die 1500.00 x 544.32; Metal2 held back 65%; outline changes uncommitted"
s09-exp_c,2d84f14,eq_slice,grt,0.615,0.000,0.102,8,,350448,,"channels 40 um (outline of c01) on the final netlist; outline changes uncommitted"
s09-exp_d,2d84f14,eq_slice,grt,0.434,0.000,0.102,6,,350727,,"channels 47 um, die 1458.72 x 559.44 (top ratio 2.00); outline changes uncommitted"
s09,2f2f38e,eq_slice,final,0.482,0.000,0.077,2,0,350849,19831,"chosen outline 1500.00 x 544.32 um, starting utilization 52.0%; one gcell edge 2 tracks over the derated Metal2 capacity at global route; open area placed at 82.1%"
s10,17e1add,eq_slice,signoff slack,0.311,0.000,0.084,4,0,349292,19724,"SLEW_MARGIN 70: repair to 30% of the slew limit; worst path moves from the LMS-to-channel nets (+0.163 in m02) to a filter lane; flow WNS +0.391; config change uncommitted"
m02,c0cf8fb,both,make signoff,0.160,0.000,0.083,,0,,,"clean checkout, --record: eq_slice SIGNOFF PASS (29), diveq_top SIGNOFF PASS (30); flat setup and hold from extracted parasitics; own checks pass, utilization included"
m03,8a2c636,both,make signoff,0.429,0.000,0.074,2,0,,,"clean checkout, --record: eq_slice SIGNOFF PASS (29), setup +0.424 hold +0.083, die 1497.12 x 544.32; diveq_top SIGNOFF PASS (30), setup +0.704 hold +0.052, die 3059.52 x 1459.08; flat setup and hold from extracted parasitics; own checks pass"
t06,978eaa3,diveq_top,final,0.635,0.000,0.067,,0,,,"top round the s09 slice: die 3065.28 x 1459.08, ratio 2.10, strip 51.6%; estimated flat setup -0.068 on the north slices reset recovery, fixed by holding the core reset synchronizer at the centre (11f6d98)"
m04,8ad039c,both,make signoff,0.429,0.000,0.074,2,0,,,"closing run of release 1.0: clean make -k signoff without --record; eq_slice SIGNOFF PASS (30, record compared), diveq_top SIGNOFF PASS (31); own checks pass; layouts identical to m03"
e01,724b524,diveq_top,eco,0.704,0.000,0.052,,0,,,"release 1.1 ECO on the routed top of m04: 77 cells added, 30 removed, 0 resized or moved, 190 nets rerouted; SIGNOFF PASS (31) with --record; own checks on the ECO top pass; flat setup +0.429 hold +0.073"
m05,b0f0ce7,all,make signoff,0.429,0.000,0.073,2,0,,,"closing run of release 1.1: clean make -k signoff; eq_slice SIGNOFF PASS (30), diveq_top 1.0 SIGNOFF PASS (31), ECO top SIGNOFF PASS (32), every record check compared; DEFs identical to m04 and e01; own checks and make eco-bench pass; 45 minutes"
p02-r00,3c1f428,eq_slice,final,0.505,0.000,0.091,2,0,349931,19779,"release 1.1 RTL through the release 1.2 flow (folders and settings before 3c1f428, uncommitted): DEF equal to release 1.0's; workload power 41.84 mW"
p02-r01,3c1f428,eq_slice,final,0.414,0.000,0.097,,0,362376,20881,"RTL patch with the accumulator register file, tree as in 1.1 (uncommitted, committed in 3c1f428 with the slew setting): 35.77 mW; starting utilization 53.7%"
p04-e1,3c1f428,eq_slice,final,0.559,0.000,0.100,4,0,362399,20831,"r01 with repair slew to 50% of the limit: 36.03 mW, dropped"
p04-e2,3c1f428,eq_slice,final,0.413,0.000,0.053,1,0,367920,21615,"r01 with repair slew to 20% of the limit: 36.26 mW, dropped"
p04-e3,3c1f428,eq_slice,final,0.465,0.000,0.085,9,0,361245,20929,"r01 with leaves aimed at 0.25 ns: 34.97 mW, tree skew 336 ps over the 0.3 ns bound, dropped"
p04-e4,3c1f428,eq_slice,final,0.390,0.000,0.090,9,0,359598,20916,"r01 with leaves aimed at 0.18 ns: 35.08 mW, skew 261 ps, taken"
p04-e5,3c1f428,eq_slice,final,0.170,0.000,0.094,10,0,358642,20932,"e4 then power recovery by sizing: 35.04 mW for 0.22 ns of setup slack, dropped"
p03,2247eec,eq_slice,final,0.352,0.000,0.095,9,0,353545,20103,"three accumulator banks and the longer synthesis search: starting utilization 52.7%, 35.47 mW"
p05,35c4b08,diveq_top,final,0.408,0.000,0.065,,0,,,"1.2 top with the pins of 1.1, the strip derived again (die 1455.30 high) and the gated trees built first; flat skew 0.355 ns (0.885 with the gated nets listed with the main tree); scan stitching of gated flip-flops fixed in the next commit"
p06,2f960d1,both 1.2,signoff --record,0.431,0.000,0.085,9,0,,,"recording sign-off of the 1.2 slice (SIGNOFF PASS, 30 checks, 35.47 mW, setup +0.238 ns) and the 1.2 top (SIGNOFF PASS, 31 checks, 161.30 mW, setup +0.431 ns, hold +0.085 ns) on the development build; figures written to runs/signoff.csv"
m06,821c23c,all,make signoff,0.237,0.000,0.085,9,0,,,"closing run of release 1.2: clean make -k signoff; SIGNOFF PASS for eq_slice (30), diveq_top 1.0 (31), ECO top (32), eq_slice_1_2 (31) and diveq_top_1_2 (32), every record check compared; DEFs equal to m05, e01 and p06; own checks, eco-bench, bench-1_2 with the reset probe and the lockstep check pass; power 35.47 and 161.30 mW; 72 minutes"
f01-e0,6b000f1,diveq_top,route,0.342,0.000,0.065,263,0,,,"1.3 top with the first spare plan and every TopMetal1 pair (75.6 um); first global route 485 edges; flow's extraction; settings in a scratch file; flow changes uncommitted"
f01-e2,6b000f1,diveq_top,route,0.348,0.000,0.057,64,0,,,"every third strap pair (226.8 um), first spare plan; first pass 83 edges"
f01-e5,84a76f8,diveq_top,route,0.649,0.000,0.065,52,0,,,"every second pair, each rail on every second pair, intermediate spare plan"
f01-e10,15102d7,diveq_top,route,0.392,0.000,0.058,161,0,,,"every third pair, release 1.3 spare plan; first pass 157 edges"
f01-e7,15102d7,diveq_top,route,0.466,0.000,0.095,136,0,,,"as e10 with Metal3 held back 45% in global routing: the derating is not what holds the overflow"
f01-e8,15102d7,diveq_top,route,0.395,0.000,0.049,116,0,,,"every third pair and none at x = 680 to 1160 and 1940 to 2000 um (the release's grid, committed as a5bf364); first pass 38 edges; remaining edges in carrier 0's stretch"
f01-slice,40c4d78,eq_slice,final,0.399,0.000,0.071,1,0,,,"1.3 slice with joining depth 2 and the release spare plan: 1 edge, from 9 in 1.2"
f02,40c4d78,both 1.3,final,0.395,0.000,0.049,116,0,,,"spare plan of release 1.3 built: slice 598 spare cells in 17 islands, top 578 in 16; spare report passes on both and fails on its four faults; slice tree 1.58 to 1.89 ns with flip-flops only where the ungated tree reaches (2.54 to 2.83 ns with flip-flops in every island)"
f03,8b7b683,diveq_top,metal-only trial,-1.594,-49.4,0.070,,0,,,"metal-only trial of a 116-gate change on the routed 1.3 top: fits the spares, frozen base layers and equivalence pass, setup misses by 1.59 ns at sign-off with 26 spare buffers (5.23 ns without); not a release"
m07,dddb5ec,all,make signoff,0.322,0.000,0.069,116,0,,,"closing run of release 1.3: clean make -k signoff SPARE_SIGNOFF_ARGS=--record; SIGNOFF PASS for eq_slice (30), diveq_top 1.0 (31), ECO top (32), eq_slice_1_2 (31), diveq_top_1_2 (32), eq_slice_1_3 (30) and diveq_top_1_3 (31); earlier records compared, 1.3 recorded; DEFs equal to m06 and to the development build; own checks, spare report and its faults, eco-bench, bench-1_2 and lockstep pass; power 35.42 and 161.09 mW; 110 minutes"
e02,2d2fdd4,diveq_top,metal-only plan,0.333,0.000,,,,,,"timing plan of the release 1.4 change on its chosen spares, wires estimated from placement: 0.483 before, 0.333 planned, 14 endpoints under 0.5 ns behind the two start nets"
e03-A2,2d2fdd4,diveq_top,metal-only route,-0.362,-3.888,0.090,,0,,,"new functions at seven nets, function synthesized with only the rewired nets late, spares by wire length: 22 endpoints fail on both start paths"
e03-A3,2d2fdd4,diveq_top,metal-only route,0.283,0.000,0.090,,0,,,"budget from the routed top's arrival times, spares chosen by slack: timing met, equivalence fails on 39 registers (a select net matched by signature only; spare outputs not named)"
e03-A4,2d2fdd4,diveq_top,metal-only signoff,0.083,0.000,0.069,,0,,,"every match proved, spare outputs named: sign-off passes all but the nets_rerouted goal (110 against 102, now 110); 44 spares, 0 cells added, removed, moved or resized, 110 nets rerouted, no other net moved; figures recorded; power 161.09 mW"
m08,f25398b,all,make signoff-all,0.083,0.000,0.069,116,0,,,"closing run of release 1.4: clean make -k signoff-all; SIGNOFF PASS for eq_slice (30), diveq_top 1.0 (31), ECO top (32), eq_slice_1_2 (31), diveq_top_1_2 (32), eq_slice_1_3 (31), diveq_top_1_3 (32) and diveq_top_1_4 (32), every record compared; DEFs equal to m07 and, for 1.4, to the development run of e03; own checks, spare reports, mask list, held wires, each with its fault, eco-bench, bench-1_2, bench-1_4 and both lockstep checks pass; power 35.42 and 161.09 mW; 112 minutes"
g01,3181dc6,both,synth,,,,,,,"first synthesis of release 2.0 at 6.666 ns: slice 17,462 cells (1267760) then 16,631 (3181dc6), top 19,539; 1.4 RTL 16,379 and 14,539"
g02-slice-i0,1267760,eq_slice,place,0.524,0.000,,,,275435,16379,"1.4 slice RTL at 6.666 ns, outline 1,517 um"
g02-slice-i1,1267760,eq_slice,place,0.593,0.000,,,,310424,17462,"first 2.0 slice, eight partial products; routed +0.378"
g02-slice-i2,3181dc6,eq_slice,place,0.446,0.000,,,,290215,16631,"products then complex sum, early pick removed"
g02-top-i0,6192243,diveq_top,place,0.321,0.000,,15,,,14539,"1.4 top RTL with the 512x32 FIFOs, 1.3 slice views"
g02-top-i1,6192243,diveq_top,place,0.306,0.000,,1,,,19517,"2.0 top RTL, 1,644 um slice"
g03-base,3181dc6,eq_slice,final,0.237,0.000,0.094,2,0,388229,22028,"2 edges over Metal2 at the column end"
g03-e6,3181dc6,eq_slice,final,0.271,0.000,0.086,0,0,388487,21737,"flip-flops not joined, A-bank multiplexer region twice as wide, routability target 0.9"
g05-c17,2906577,diveq_top,final,0.236,0.000,0.094,3,0,,,"six rows free under the south slices' pin fields; spare reach fails at 312 um"
g05-d-F,2906577,diveq_top,final,0.226,0.000,0.069,9,0,,,"west pins spread, FIFO side keep-outs, corner squares; spare reach passes"
g05-final,6b3413c,diveq_top,final,0.250,0.000,0.091,13,0,,19549,"first full pass layout on the final slice; 4 edges short of tracks at the slices' clock trim nets"
g06,6b3413c,both,make -k signoff-2_0,0.251,0.000,0.080,13,0,,,"first full pass of release 2.0: eq_slice_2_0 SIGNOFF PASS (29), diveq_top_2_0 SIGNOFF FAIL on the power goal only (195.48 mW against 194.4; 29 passed); slice 41.24 mW; top setup +0.449 hold +0.091; flat +0.251/+0.080, insertion 3.322-3.687 ns, skew 0.366 ns; every own check passes; figures recorded"
g07,50661e4,eq_slice,final,0.279,0.000,0.092,0,0,,16549,"slice flow with the sign-off's parasitics (F12): flow at most 0.018 ns optimistic near failing, setup margin 0.02 ns on the repair on global routes; 41.645 mW"
g08,8b8eb42,diveq_top,final,0.439,0.000,0.086,6,0,,19226,"top power change after freeze (F10): clock gates on held registers, MSE difference chosen before its register; 192.87 mW (own logic 26.29, g06 30.50); levels and record failed for want of a slice report and new figures"
g09,74c75eb,diveq_top,global route,0.185,0.000,0.088,6,0,,19226,"overflow attempts (F11): trim nets on the default rule (13 -> 2 on the g06 netlist), strap pairs at 690 and 917 um, Metal5 over the FIFOs and a 51% strip tried and not taken; 6 edges at the final layout, open"
g10,74c75eb,both,make -k signoff-2_0,0.279,0.000,0.092,6,0,,,"development run of release 2.0 with --record: eq_slice_2_0 SIGNOFF PASS (29), diveq_top_2_0 SIGNOFF PASS (30); slice 41.645 mW, top 192.88 mW; top setup +0.439 hold +0.101 after the ECO stage (8 cells); flat +0.177/+0.100, insertion 3.157-3.613 ns, skew 0.456 ns; every own check passes; 31 min"
m09,2fbdccc,all,make -k signoff-all,0.279,0.000,0.092,6,0,,,"closing run of release 2.0 in a fresh clone with an empty HOME: SIGNOFF PASS for all ten configurations, records compared; 1.x DEFs equal to m08, 2.0 DEFs equal to g10; every own check passes; 160 min; hand-off of 2.0 from the clean commit"
h01-a1,c0de11b,diveq_top,metal plan,0.149,0.000,,,,,,"2.1 change, phase term from the snapshot enable: copy gate 0.244 ns planned through the core reset tree; not routed (uncommitted)"
h01-a2,c0de11b,diveq_top,metal route,0.191,0.000,0.101,,,,,"phase halves, multiplexer as buffer on the new enable: five held nets moved, a clock net among them (uncommitted)"
h01-a3,c0de11b,diveq_top,metal route,0.191,0.000,0.101,,,,,"buffer kinds buf and buf8 only: held wires pass; sign-off fanout 9 on the busy flag (uncommitted)"
h01-a4,5b995b2,diveq_top,metal route,0.191,0.000,0.101,6,0,,,"other nets of equal function offered by fanout: 8 spares, 22 nets routed, held wires pass"
h02,444e13b,diveq_top,signoff,0.356,0.000,0.101,6,0,5023856,19248,"development run of release 2.1 with --record: eq_slice_2_0 SIGNOFF PASS (30), diveq_top_2_1 SIGNOFF PASS (31); 192.90 mW; flat +0.141/+0.100; every own check of 2.1 passed"
m10,991db19,all,make -k signoff-all,0.356,0.000,0.101,6,0,,,"closing run of release 2.1 in a fresh clone with an empty HOME, 177 min: SIGNOFF PASS for all eleven configurations, records compared; DEFs of 1.0 to 2.0 equal to m09, 2.1 top 973e9c20 as h02; every own check passed; --release PASS on the 2.1 top; hand-off of 2.1 from the clean commit"
j01-a,77f5896,diveq_top,route,-0.097,-0.190,0.074,13,0,,21717,"first 2.2 top: feeder start pointer path from the delays' copy through about 40 gates; hold ECO stopped on a do-not-touch spare flip-flop"
j01-b,a7df599,diveq_top,eco,0.067,0.000,0.105,2,0,5084384,21717,"C - D registered in the feeder; hold ECO leaves do-not-touch pins as routed; worst path scan_out[2]"
j01-c,a7df599,eq_slice,final,0.155,0.000,0.175,0,0,853842,16493,"2.2 slice on the 2.0 outline; a sign-off check run failed shift-mode recovery of the request channel by 16.321 ns under the 6.666 ns crossing bound, then passed at +0.285/+0.087 with the 2.2 constraints"
j02-a,1bac609,eq_slice,signoff,0.285,0.000,0.087,0,0,853842,16489,"first 2.2 sign-off: slice 42.332 mW against 42.3; the layout's repair on global routes chased core_rst_n through the test_mode bypass at the 6.666 ns crossing bound (376 cones rebuilt, 4,427 cells resized)"
j02-b,7ed7c25,eq_slice,power,0.238,0.000,0.093,0,0,853842,16489,"slice layout on the 2.2 constraints (test_mode held low in the layout's mode): 41.918 mW; top about 195.1 mW with it"
j03,c2c4a77,eq_slice+diveq_top,signoff,0.284,0.000,0.097,0,0,5084384,21717,"development run of release 2.2 with --record: eq_slice_2_2 SIGNOFF PASS (30); diveq_top_2_2 30 checks pass, power goal 195.28 mW against 194.4 (pending); slice +0.238/+0.093; top global-route overflow 0"
m11,d791c9d,eq_slice+diveq_top,make -k signoff,0.284,0.000,0.097,0,0,5084384,21717,"closing run of release 2.2 in a fresh clone with an empty HOME: eq_slice_2_2 SIGNOFF PASS (30), diveq_top_2_2 SIGNOFF OPEN (power goal pending), records compared, DEFs equal to j03; flat +0.084/+0.093, insertion 3.185-3.544, skew 0.359; every own check passed; --release PASS on the slice; hand-off of 2.2 from the clean commit"
n02,e797e1a,eq_slice+diveq_top,probes,,,,,,,,"outcomes of release 2.2 and 2.0 measured by simulation for the documents: first symbol, delay change before the start, epoch start, SNAP cut, readback at a swap, ring reset release, shift mode exit, QAM/LEAK in flight, MSE restart, long delay; switch bounds 25,165 (2.0/2.1) and 38,889 (2.2); latency bound 31"
n01,e797e1a,diveq_top,clock+route+eco,0.255,0.000,0.101,,,,,"clock tree cells on the placed 2.2 top: without sg13g2_buf_16 193.83 mW (setup +0.214), without sg13g2_buf_16 and sg13g2_buf_8 192.52 mW (setup +0.255) against 195.28 mW; taken for release 2.3"
n03,c712b88,eq_slice+diveq_top,signoff,0.465,0.000,0.094,2,0,5084384,21767,"development run of release 2.3 with --record: eq_slice_2_2 SIGNOFF PASS (30), diveq_top_2_3 SIGNOFF PASS (31), 192.39 mW; flat +0.180/+0.093, insertion 3.869-4.278, skew 0.409; top global route 2 edges one track over, detailed route clean"
m12,0c296a5,eq_slice+diveq_top,make -k signoff,0.465,0.000,0.094,2,0,5084384,21767,"closing run of release 2.3 in a fresh clone with an empty HOME: eq_slice_2_2 SIGNOFF PASS (30), diveq_top_2_3 SIGNOFF PASS (31), records compared, DEFs equal to n03; flat +0.180/+0.093, insertion 3.869-4.278, skew 0.409; every own check passed; hand-off of 2.3 from the clean commit; CI 11.8 min"
q01,fd9a309,eq_slice+diveq_top,layout+signoff,0.236,0.000,0.096,0,,,16627,"first layout of both 2.4 levels (top +0.374/+0.102, overflow 0); the slice's sign-off failed its crossing check: the ring clock's chain ended on the first stage of the core reset's synchronizer, which drove scan_out[4]; stopped before any record"
q02,7247527,diveq_top,place+clock+route+eco,0.357,0.000,0.100,0,0,5084384,21758,"global-route overflow of the 2.4 top: baseline 6 edges, density 0.55 8, full router rounds 6, Metal3 40% held back 1, placer routability target 0.9 2 and 0.8 4; 0.9 taken (as the slice since 2.0), 0 edges on the final slice"
q03,7247527,eq_slice,cts+grt+route,0.301,0.000,0.091,0,0,853842,16623,"slice power 42.367 mW against 42.3: rerun with a no-op recovery 42.034, power recovery 50%/0.1 ns (707 cells down) 42.000 mW taken, wider leaf clusters more buffers and wire; most of the gain is the layout's spread"
q04,08aebe2,eq_slice+diveq_top,signoff,0.446,0.000,0.090,0,0,5084384,21758,"development run of release 2.4 with --record: eq_slice_2_4 SIGNOFF PASS (30) 42.00 mW, diveq_top_2_4 SIGNOFF PASS (31) 193.08 mW; flat +0.386/+0.091, insertion 3.591-4.071, skew 0.480; global route 0 at both levels; every own check passed"
m13,735b4ff,eq_slice+diveq_top,make -k signoff,0.446,0.000,0.090,0,0,5084384,21758,"closing run of release 2.4 in a fresh clone with an empty HOME: eq_slice_2_4 SIGNOFF PASS (30), diveq_top_2_4 SIGNOFF PASS (31), records compared, DEFs equal to q04; flat +0.386/+0.091, insertion 3.591-4.071, skew 0.480; every own check passed; --release PASS on both levels; hand-off of 2.4 from the clean commit; CI 14.2 min"
r01,aeb096f,diveq_top,layout+rule check,0.423,0.000,0.101,0,0,5084384,21758,"TopMetal2 pairs of the top 3.0 um apart break the kit's recommended rule TM2.bR: own check 25 markers on the 2.4 top of 849ab15 (DEF 19adfc0c rebuilt) and on the 2.0 top, the kit's deck 0 (it separates the layer from its own opening); pairs 5.0 um apart in the 2.4 settings: 0 markers, placement unchanged, global route 0, ECO +0.423/+0.101"
r02,e3d5e69,eq_slice+diveq_top,signoff,0.501,0.000,0.097,0,0,5084384,21758,"development run of release 2.4 with the new top grid, --record: eq_slice_2_4 SIGNOFF PASS (30) as q04, diveq_top_2_4 SIGNOFF PASS (31) 193.07 mW, IR 0.43%; flat +0.386/+0.091, insertion 3.595-4.094, skew 0.499; TM2.bR 0 markers; every own check passed"
m14,8cfff02,eq_slice+diveq_top,make -k signoff,0.501,0.000,0.097,0,0,5084384,21758,"closing run of release 2.4 with the top's TopMetal2 pairs 5.0 um apart, in a fresh clone with an empty HOME: eq_slice_2_4 SIGNOFF PASS (30), diveq_top_2_4 SIGNOFF PASS (31), records compared, DEFs equal to r02; flat +0.386/+0.091, insertion 3.595-4.094, skew 0.499; TM2.bR 0 markers (and on the hand-off's stream); every own check passed; --release PASS on both levels; hand-off of 2.4 from the clean commit; CI 15.6 min"
