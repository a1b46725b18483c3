.. ==========================================================================
.. r02_development_run_2_4.rst : development run of the 2.4 top's new grid
.. ==========================================================================

===================================================
r02: Development Run of Release 2.4, New Top Grid
===================================================

1. Run
======

``make -k signoff-2_4 SIGNOFF_ARGS=--record`` of commit e3d5e69, on the
build of this session, recorded the figures of both configurations of
release 2.4 again, with the top laid out anew with its TopMetal2 pairs
5.0 um apart (run r01). make ended with no failed target in about 53 minutes.

.. code-block:: text

   SIGNOFF PASS eq_slice_2_4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS diveq_top_2_4: 31 passed; not applicable: rebuilt, faults, record

The slice is the released one (DEF be9dba1c), and its recorded figures
came out as in run q04. The top's routed DEF is 0081caae; five of its
recorded figures changed (``runs/signoff.csv``).

2. Figures
==========

The figures are listed in the following table beside those of run q04,
the development run of the released 2.4 top with straps 3.0 um apart.

===================================== ================ ================
Figure                                r02              q04
===================================== ================ ================
synthesized cells, slice / top        16,623 / 21,758  16,623 / 21,758
workload power, slice (goal 42.3 mW)  42.00 mW         42.00 mW
workload power, top (goal 194.4 mW)   193.07 mW        193.08 mW
setup, sign-off, slice / top          +0.301 / +0.501  +0.301 / +0.446
hold, sign-off, slice / top           +0.091 / +0.097  +0.091 / +0.090
flat setup on the hand-off, slow      +0.386 ns        +0.386 ns
flat hold on the hand-off, fast       +0.091 ns        +0.091 ns
core_clk insertion, flat, slow        3.595-4.094 ns   3.591-4.071 ns
core_clk skew, flat, slow             0.499 ns         0.480 ns
static drop, slice / top              0.13% / 0.43%    0.13% / 0.50%
global route, edges over capacity     0 / 0            0 / 0
detailed route violations             0 / 0            0 / 0
TM2.bR markers, top (own check)       0                25 (run r01)
mutants slice (all, control)          100.0%, 80.0%    96.7%, 80.0%
mutants top (all, control)            93.3%, 90.0%     90.0%, 80.0%
coverage slice (lines, branches)      99.5%, 98.6%     99.5%, 98.3%
coverage top (lines, branches)        99.7%, 97.8%     99.7%, 97.5%
===================================== ================ ================

The flat setup slack equals that of q04 to the picosecond; the two runs'
worst paths were not compared. The mutation run of the sign-off gave other percentages than in q04 on the
same slice sources and layout; why its draw differs between the two runs
was not examined. The slice's control survivors are 90, 103, 107 and 110,
as in q04. The top lists survivor 1 (``u_slice2.u_taps.req_slot`` is
never reset) and 24 among all mutants, and 94 and 100 among the control
mutants, all in the slice's code; survivor 1 is new on the list and has
neither a proof nor an argument. The control bar of the design's own bench
alone reads 80.0% at both levels, as in q04.

3. Own checks
=============

Every own check of release 2.4 passed. The four-state simulation found no
unknown value on the final netlists. Loop and branch latencies are 7 and
8 cycles, equal for all four slices. The starting utilization is 52.1% in
the slice and 51.9% in the top's strip. Every scan chain shifts through
(793, 793, 793, 792 and 165 flip-flops in the slice, 4,031, 4,030, 4,040,
4,026 and 928 at the top). The bench passed 41 of 41 on the RTL and the
padded view and 50 of 50 on both netlists. The request check passed its
12 seeds and burst on the 2.4 RTL and failed all 13 on the 2.3 RTL as it
must. Both spare reports pass, and the 2.4 tree equals the 2.3 tree but
for the slice's ring node and the top's ID. The rule check TM2.bR passed
its seven cases and found no marker on the top's stream:

.. code-block:: text

   TM2.bR on build/diveq_top_2_4/diveq_top.gds (diveq_top): space 5.0 um beside
   TopMetal2 wider than 5.0 um over a run of more than 50.0 um
   TopMetal2 polygons 50, wide parts 50, spaces under 5.0 um over the run 0
   markers 0
   TM2.bR: PASS: 0 markers

The routed DEFs of the 2.0 levels, built again with the changed grid
script, are unchanged (9c7cc59a, 9fc312c3).

4. Not checked
==============

The top's DRC treats the slices and the FIFO SRAMs as black boxes and does
not check metal density, as in every release. The kit's other recommended
rules (pads, MIM and bipolar counts) concern devices that the design does
not have and were not run. ``make bench-2_4-on-2_3`` is not part of the
run and ran at commit 4464b7c.
