.. ==========================================================================
.. g02_placed_timing_2_0.rst : placed timing of both 2.0 levels
.. ==========================================================================

===============================================
g02: Placed Timing of Both Release 2.0 Levels
===============================================

1. Rule
=======

Placed timing at the slow corner, in the functional mode, with the scan
flip-flops, clock gates, 5% OCV and 0.25 ns uncertainty in and ideal
clocks, must come within 5% of the 6.666 ns period before either level goes
on: worst slack no worse than -0.33 ns. Each iteration below is the flow's
placement of one form of the RTL, with the outline derived from its own
netlist at 52%.

2. Iterations
=============

The iterations are listed in the following table. Slack is the worst of
the level, and the worst register-to-register path is named by its RTL
registers.

==== ======== ====================================== ========= =========================================================
No.  Level    RTL and layout                         WNS (ns)  Worst path
==== ======== ====================================== ========= =========================================================
0    slice    1.4, outline 1,517 um                  +0.524    ``u_filter.sample_operand`` to
                                                               ``g_lane[0].u_lane.product_iq``, single-stage multiply
1    slice    1267760, eight partial products,       +0.593    ``u_filter.lane_sum_im`` to ``acc_im``; the LMS
              outline 1,644 um                                 accumulate ``grad_diff`` to ``entry_i`` +0.597
2    slice    3181dc6, four products then the        +0.446    ``sample_operand`` to the stage-1 products
              complex sum, outline 1,572 um
2b   slice    3181dc6 with the routing fixes of      +0.560    as 2
              run g03 (taken)
0    top      1.4 with the 512x32 FIFOs, 1.3 slice   +0.321    ``g_carrier[0].u_combiner.product_diversity_i``, then
              views                                            ``g_mse[0].u_mse.power`` +0.354 and the feeder's
                                                               pointer +0.499
1    top      6192243, 1,644 um slice                +0.306    ``scan_out[2]`` (output budget); registers +0.74 at the
                                                               MSE averages
2    top      6192243 and the feeder of the same     +0.317    ``scan_out[2]`` (output budget); registers +1.317 at
              day, 1,572 um slice, scripts of run              ``g_mse[1].u_mse.delta_low``, the controller's
              g05 (taken)                                      conditions +1.368
==== ======== ====================================== ========= =========================================================

Both levels met the rule at every iteration, the 1.4 RTL included, so no
iteration was forced by placed timing. The slice's first 2.0 form bought
0.07 ns of placed slack for 12.7% of area and lost 0.08 ns after routing
(+0.378 against +0.461 ns), which is why iteration 2 returned to one
register of products. The 2.0 top places with 1.3 ns of register-to-register
slack, where the 1.4 RTL had 0.32 ns: its MSE and controller stages are
held for the switch evaluation path and the rule n + 3 (specification,
section 12.3), and their figures after routing and sign-off are in run
g06.

3. Not checked
==============

The placed figures are the flow's own estimates. Their distance from the
sign-off's extracted timing is measured in run g04.
