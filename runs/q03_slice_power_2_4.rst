.. ==========================================================================
.. q03_slice_power_2_4.rst : workload power of the 2.4 slice
.. ==========================================================================

======================================
q03: Workload Power of the 2.4 Slice
======================================

1. Cause
========

The whole sign-off of the 2.4 slice of commit 7247527 passed every check
but its power goal:

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
   figures: ... power_mw=42.367 ... setup_slack_ns=0.23186 hold_slack_ns=0.087489

The slice read 0.45 mW above the 2.2 slice (41.92 mW, run j03). By the
sign-off's power table, sorted by instance:

============================== ========= =========
Share (mW)                     2.2 slice 2.4 slice
============================== ========= =========
clock tree cells and nets      3.742     3.961
combinational                  9.900     10.199
sequential                     16.146    16.077
SRAMs                          12.130    12.130
============================== ========= =========

The nine registers that the mend adds run on ``ring_clk`` and count for
next to nothing. The core clock's tree took 671 buffers and 71.3 mm of
wire, against 657 and 67.0 mm in 2.2, with 125 leaf clusters of six or
seven sinks against 37, and synthesis rebuilt much of the logic around the
changed module (16,623 cells against 16,489).

2. Runs
=======

Each try laid out the slice again from its clock tree stage with the 2.4
netlist and placement, at 6 threads, and was judged by ``signoff run
--only power,slack`` on a copy of the configuration outside the repository
that named the try's files.

=================================================== ======== =========== ==================
Try                                                 Power    Setup (ns)  Tree buffers, wire
=================================================== ======== =========== ==================
first 2.4 slice                                     42.367   +0.232      671, 71.3 mm
s1: recovery asked at 0.3 ns, nothing resized       42.034   +0.294      671, 71.3 mm
s2: recovery, 50% of paths, 0.1 ns kept             42.000   +0.301      671, 71.3 mm
s3: leaf clusters up to 150 um wide                 --       --          683, 72.3 mm
=================================================== ======== =========== ==================

The stock flow's ``RECOVER_POWER`` ends in an error in this flow, whose
power report needs one of its two corners named, so the recovery runs in
the project's repair behind the clock tree (``flow/common/cts_repair.tcl``)
when the settings ask for it. In s1 it resized nothing, since the slack
asked for lay above the worst path's, yet the layout that followed from
the same stage read 0.33 mW less: the spread of the later stages alone. In
s2 it sized 707 cells down and 125 up, for 0.03 mW less than s1. Try s3
filled the leaf clusters (345 of eight sinks against 280) but took more
buffers and wire, and was not judged further.

3. Result
=========

Release 2.4 takes s2 (``flow/eq_slice/config_2_4.mk``): the slice reads
42.00 mW against 42.3 mW. Most of the 0.37 mW comes from the spread of the
layout and not from the recovery itself, so the margin of 0.3 mW is of the
size of that spread. The 2.2 slice placed and clocked again with the
changed scripts gives the same DEF (216540db).

4. Not checked
==============

The tries were signed off for power and slack only. The chosen layout is
signed off as a whole in run q04.
