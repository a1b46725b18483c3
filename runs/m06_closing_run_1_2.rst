.. ==========================================================================
.. m06_closing_run_1_2.rst : closing make signoff of release 1.2
.. ==========================================================================

===============================
m06: Closing Run of Release 1.2
===============================

1. Run
======

Commit ``821c23c`` holds release 1.2: its RTL patch, both levels' builds and
sign-off configurations, the figures that run p06 recorded for them, and
the reset probe of ``make bench-1_2``. A clean checkout of it, in a work
tree of its own with an empty build folder, was built and signed off with
``make -k signoff``, without ``--record``. The run rebuilt the slice and
top of release 1.0, patched the routed top with the ECO of release 1.1,
built both levels of release 1.2 from their patched sources, and signed off
all five. It took 72 minutes, with a CI run of the same commit beside it for
the first 24.

A first start of the same run at commit ``616900e`` was stopped after the
sign-off of the 1.0 slice (which passed), so that the closing run would
hold the reset probe.

2. Result
=========

Every level gave ``SIGNOFF PASS``, and the record check of each compared
the run's figures with those recorded before, m03's for release 1.0, e01's
for the ECO top and p06's for release 1.2:

.. code-block:: text

    SIGNOFF PASS eq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS diveq_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS diveq_top_switch_counts: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS eq_slice_1_2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS diveq_top_1_2: 32 passed; not applicable: rebuilt, faults

The routed DEFs of release 1.0 and of the ECO top have the checksums of
runs m05 and e01 (``be4a6f18``, ``2af113bc``, ``378b5313``), and those of
release 1.2 the checksums of the recording run p06 (slice ``748742e4``, top
``175ac52d``), so every figure of those runs stands for this run as well.

The main figures of release 1.2 are listed in the following table.

===================================== ============ ============
Figure                                Slice 1.2    Top 1.2
===================================== ============ ============
workload power (mW)                   35.47        161.30
goal (mW)                             37.6         172.8
setup slack, slow (ns)                +0.238       +0.431
hold slack (ns)                       +0.096       +0.085
static drop (%)                       0.10         0.12
clock skew, sign-off (ns)             0.188        0.177
mutants, all / control (%)            96.7 / 90    90 / 80
lines / branches covered (%)          99.4 / 98.5  99.7 / 98.6
===================================== ============ ============

The project's own checks passed on the top of each release: utilization,
the four-state check, the latency check and the scan shift simulation on
the routed netlists, and flat timing in both modes. ``make eco-bench``
passed its seven runs, ``make bench-1_2`` its four with the reset probe,
and the lockstep check its 13. The following lines are those of release
1.2.

.. code-block:: text

    Flat timing of diveq_top with 4 slices, mode func, corner slow
      setup   worst slack    0.237 ns   total      0.000 ns
      insertion delay  3.187 to 3.556 ns, limit 5.1 ns
      skew             0.370 ns, limit 0.8 ns
    Flat timing of diveq_top with 4 slices, mode func, corner fast
      hold    worst slack    0.085 ns   total      0.000 ns
      skew             0.182 ns, limit 0.8 ns
    level       chain   length   shifted out after
    diveq_top   0       3381     3381 cycles
    diveq_top   1       3386     3386 cycles
    diveq_top   2       3381     3381 cycles
    diveq_top   3       3374     3374 cycles
    diveq_top   4       842      842 cycles
      utilization                                            52.7 %   (target 52 %, accepted 51 to 53 %)
      utilization                                            52.1 %   (target 52 %, accepted 51 to 53 %)
    RESET PROBE diveq_tb.dut.u_slice1.u_lms.u_reset_probe: 1232 edges in reset, 0 errors
    4 passed, 0 failed
    13 passed, 0 failed

``make handoff`` then wrote the 21 files of the hand-off of release 1.2 from
this run's databases; its manifest names release 1.2, commit ``821c23c``
and a clean work tree, and its flat check of the functional mode reads
setup +0.237 ns and hold +0.248 ns at the slow corner. With
``HANDOFF_RELEASE=1.1`` it wrote that of release 1.1 into another folder.

``signoff run --release`` on this run's databases gave ``SIGNOFF PASS``
with the release bars for ``eq_slice_1_2`` (31 checks) and
``diveq_top_1_2`` (32 checks), in 12 minutes for both. At the release the
sign-off leaves out the kit's extra DRC rules for a design of more than
10,000 cells, as its note says; the run above had them.

CI passed in a clean clone of the same commit: 11 steps in 23.4 minutes,
of which the lock, design, bench and mutants of the 1.2 top took 7.3.

3. Not checked
==============

The open items of m05 stand: gcell edges over the adjusted capacity at the
global route of both levels (in release 1.2 the slice has 9 and the top
245, each with free tracks), and the top's DRC and LVS with the slices and
SRAMs as black boxes. The items that release 1.2 adds are listed in its
release note.
