.. ==========================================================================
.. q04_development_run_2_4.rst : development run of release 2.4
.. ==========================================================================

==========================================
q04: Development Run of Release 2.4
==========================================

1. Run
======

``make -k signoff-2_4 SIGNOFF_ARGS=--record`` of commit 08aebe2, on the
build of this session, recorded the figures of both configurations of
release 2.4, from the layouts of runs q02 and q03. make ended with status
0 in 50 minutes.

.. code-block:: text

   SIGNOFF PASS eq_slice_2_4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS diveq_top_2_4: 31 passed; not applicable: rebuilt, faults, record

2. Figures
==========

The figures of both levels are listed in the following table beside those
of the 2.2 slice and the 2.3 top.

===================================== ================ ================
Figure                                2.4 (q04)        2.2 slice, 2.3 top
===================================== ================ ================
synthesized cells, slice / top        16,623 / 21,758  16,489 / 21,767
workload power, slice (goal 42.3 mW)  42.00 mW         41.92 mW
workload power, top (goal 194.4 mW)   193.08 mW        192.39 mW
setup, sign-off, slice / top          +0.301 / +0.446  +0.238 / +0.465
hold, sign-off, slice / top           +0.091 / +0.090  +0.093 / +0.094
flat setup on the hand-off, slow      +0.386 ns        +0.180 ns
flat hold on the hand-off, fast       +0.091 ns        +0.093 ns
core_clk insertion, flat, slow        3.591-4.071 ns   3.869-4.278 ns
core_clk skew, flat, slow             0.480 ns         0.409 ns
static drop, slice / top (VDD)        0.13% / 0.50%    0.14% / 0.55%
global route, edges over capacity     0 / 0            0 / 2
detailed route violations             0 / 0            0 / 0
mutants slice (all, control)          96.7%, 80.0%     96.7%, 80.0%
mutants top (all, control)            90.0%, 80.0%     90.0%, 80.0%
coverage slice (lines, branches)      99.5%, 98.3%     99.4%, 98.6%
coverage top (lines, branches)        99.7%, 97.5%     99.6%, 97.6%
===================================== ================ ================

The top's power rises by 0.69 mW: four slices at 42.00 mW in place of
41.92 mW account for 0.32 mW of it. The slice's control survivors are 90,
103, 107 and 110, and the top's are 24, 94 and 100, all in the slice's
code (Verification Plan, section 17.3).

3. Own checks
=============

The four-state simulation found no unknown value on the final netlists.
Loop and branch latencies are 7 and 8 cycles, equal for all four slices.
The starting utilization is 52.1% in the slice and 51.9% in the top's
strip. Every scan chain shifts through (793, 793, 793, 792 and 165
flip-flops in the slice, 4,031, 4,030, 4,040, 4,026 and 928 at the top).
The bench passed 41 of 41 on the RTL and the padded view and 50 of 50 on
both netlists. The request check passed its 12 seeds and burst on the 2.4
RTL and failed all 13 on the 2.3 RTL as it must. Both spare reports pass,
and the 2.4 tree equals the 2.3 tree but for the slice's ring node and
the top's ID. The routed DEFs of the 2.0 levels, built again with the
changed scripts, are unchanged (9c7cc59a, 9fc312c3).

4. Not checked
==============

The top's DRC treats the slices and the FIFO SRAMs as black boxes and does
not check metal density, as in every release. ``make bench-2_4-on-2_3``
is not part of the run and ran at commit 4464b7c.
