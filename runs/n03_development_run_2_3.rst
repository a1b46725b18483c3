.. ==========================================================================
.. n03_development_run_2_3.rst : development run of release 2.3
.. ==========================================================================

==========================================
n03: Development Run of Release 2.3
==========================================

1. Run
======

``make -k signoff-2_3 SIGNOFF_ARGS=--record`` of commit c712b88 (one
document edit uncommitted), on the build of this session, recorded the
figures of both configurations of release 2.3: the 2.2 slice again and the
new top. make ended with status 0.

.. code-block:: text

   SIGNOFF PASS eq_slice_2_2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS diveq_top_2_3: 31 passed; not applicable: rebuilt, faults, record

The slice's figures equal those of run j03 (setup +0.238 ns, hold +0.093
ns, 41.918 mW), as its layout is the same. The top's power goal, open in
release 2.2, passes.

2. Top against release 2.2
==========================

The figures of the top are listed in the following table beside those of
the 2.2 top.

===================================== ================ ================
Figure                                2.3 (n03)        2.2 (j03, m11)
===================================== ================ ================
synthesized cells                     21,767           21,717
workload power (goal 194.4 mW)        192.39 mW        195.28 mW
setup, sign-off                       +0.465 ns        +0.284 ns
hold, sign-off                        +0.094 ns        +0.097 ns
flat setup on the hand-off, slow      +0.180 ns        +0.084 ns
flat hold on the hand-off, fast       +0.093 ns        +0.093 ns
core_clk insertion, flat, slow        3.869-4.278 ns   3.185-3.544 ns
core_clk skew, flat, slow             0.409 ns         0.359 ns
static drop, VDD                      0.55%            0.46%
global route, edges over capacity     2                0
detailed route violations             0                0
die area                              5,084,384 um2    5,084,384 um2
mutants (all, control)                90.0%, 80.0%     86.7%, 80.0%
coverage (lines, branches)            99.6%, 97.6%     99.7%, 97.6%
===================================== ================ ================

The smaller clock cells of run n01 lengthen the tree, so the insertion
delay grows by about 0.7 ns and stays within 5.1 ns, and they add about
370 buffers to the strip. The global route ends with two edges one track
over capacity, near the second carrier's MSE monitor and by FIFO 1, where
the 2.2 top had none; the detailed route is clean and the sign-off's
routing check passes. The three mutant survivors of the top, 24, 94 and
100, lie in the slice's unchanged code, as in release 2.2 (Verification
Plan, section 15); none lies in the top's own code, where release 2.2 left
0 and 4.

3. Own checks
=============

The four-state simulation found no unknown value on the final netlists;
loop and branch latencies are 7 and 8 cycles, equal for all four slices;
the starting utilization is 51.9% at both levels; every scan chain shifts
through (4,031, 4,034, 4,036, 4,024 and 892 flip-flops at the top); the
bench passed 37 of 37 on the RTL and 46 of 46 on both netlists; both spare
reports pass; the slice files of the 2.3 tree equal those of 2.2.

4. Not checked
==============

The top's DRC treats the slices and the FIFO SRAMs as black boxes and does
not check metal density, as in every release. The global-route overflow of
2 was not worked on.
