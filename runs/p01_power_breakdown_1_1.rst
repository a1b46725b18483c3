.. ==========================================================================
.. p01_power_breakdown_1_1.rst : workload power of release 1.1 by class and unit
.. ==========================================================================

==================================================
p01: Workload Power of Release 1.1, Class and Unit
==================================================

1. Run
======

The tables below split the sign-off's power check of the closing run m05
(commit ``b0f0ce7``, release 1.1) by class and by unit. They were written by
``flow/common/power_breakdown.py`` from the sign-off's per-instance table
(``power/instances.tsv``) and the workload's activity
(``activity/activity.tcl``) of the slice (``eq_slice_full``) and the ECO top
(``diveq_top_switch_counts``). The workload is the bench run ``workload`` at
7.5 ns, typical corner, without glitch power. The script's totals equal the
sign-off's figures: 41.845 mW for the slice, and 24.68 mW for the top's own
logic and FIFOs, to which the sign-off adds 41.84 mW for each slice
(192.05 mW).

2. Slice
========

The slice's power by class is given in the following table.

=============================== ======== ======== ======
Class                           mW       share    cells
=============================== ======== ======== ======
Flip-flops (sequential)         18.34    43.8%    3,015
SRAM macros                     10.78    25.8%    4
Combinational                   7.58     18.1%    16,083
Clock network (buffers)         5.07     12.1%    753
Clock gates                     0.02     0.0%     7
Bus repeaters (feedthroughs)    0.05     0.1%     140
=============================== ======== ======== ======

Internal power is 31.84 mW of the total and switching 10.00 mW; leakage is
below 0.01 mW. By unit, the largest rows are these.

=============================== ======== =================================================
Unit                            mW       Note
=============================== ======== =================================================
Tap SRAMs                       10.78    two macros read in every cycle, 39 pJ a read
LMS gradient accumulators       8.04     864 flip-flops that shift in every active cycle
Filter lanes                    5.83     multipliers and their product registers
Clock tree                      5.09     729 buffers, 19 to 22 levels, leaves at 84 ps
Filter, rest                    3.20     operands, lane sums, round accumulator, output
Tap banks (logic)               3.19     read registers, tap stream, control
LMS, rest                       2.80     gradient terms, epochs, update
Repair buffers                  1.13     2,451 buffers of timing and slew repair
Filter history                  0.84     520 flip-flops behind a gate, one cycle in six
Crossing                        0.72     copies of configuration and core values
=============================== ======== =================================================

The registers that cost most, with the rate at which their clock pin and
their output toggle, are the following.

=============================== ===== ====== ============ ==============
Register                        bits  mW     clock rate   Q toggles per
                                                          cycle
=============================== ===== ====== ============ ==============
``u_lms.acc_q``                 432   3.75   0.95         0.46
``u_lms.acc_i``                 432   3.75   0.95         0.46
``u_filter.history``            520   0.84   0.16         0.08
``u_taps.tap_stream``           72    0.76   1.00         0.53
``u_taps.read_a``               96    0.76   1.00         0.25
``u_filter...product_*`` (4)    264   2.48   1.00         0.48
``u_taps.read_b``               48    0.40   1.00         0.30
``u_crossing.core_held``        64    0.36   1.00         0.00
=============================== ===== ====== ============ ==============

A flip-flop whose clock runs and whose output stands still costs about
5.3 uW, and one whose output toggles in half the cycles about 9 uW. The
busiest nets are the filter's step count, the crossing's refresh count and
the inverter chains that timing repair put on them, each at one toggle a
cycle.

3. Top
======

The top's own logic by class, without the four slices, is given in the
following table.

=============================== ======== ======== ======
Class                           mW       share    cells
=============================== ======== ======== ======
Flip-flops (sequential)         11.08    44.9%    2,038
Clock network                   5.50     22.3%    438
FIFO SRAMs                      3.45     14.0%    4
Combinational                   2.79     11.3%    43,967
Bus stations and repeaters      1.86     7.5%     299
=============================== ======== ======== ======

By unit the clock tree (5.50 mW), the MSE monitors (4.34), the FIFO SRAMs
(3.45), the combiners (2.56), the FIFO logic (2.07), the stations (1.96) and
the core bridge (1.41) lead. Almost every flip-flop of the top is clocked in
every cycle, while most load new data once a symbol or less: the combiners'
input registers (128 bits, 0.71 mW, outputs toggle 0.08 a cycle), the core
bridge's configuration copy (100 bits, 0.58 mW, never toggles), the MSE
averages (108 bits, 0.57 mW), the FIFOs' read and write registers (240 bits,
1.54 mW) and the MSE pipeline (about 330 bits, 1.6 mW).

4. Reading
==========

In the slice, the accumulator shift register and the ungated registers that
load rarely account for most of the flip-flop power, and the clock tree is
deep because its leaves aim at the libraries' 84 ps. The SRAM power is that
of the reads that the filter needs, two a step; the idle bank costs nothing.
In the top, nearly all of the flip-flop power is clock power of registers
that hold. These rows are what runs p02 to p04 attack: gated storage for the
accumulators, loads only where values are used, and the tree's slew aim.
