.. ==========================================================================
.. m11_closing_run_2_2.rst : closing run of release 2.2
.. ==========================================================================

=====================================
m11: Closing Run of Release 2.2
=====================================

1. Run
======

Commit d791c9d was cloned afresh into an empty folder and built with one
``make -k signoff`` under an empty HOME, in about 55 minutes. The run built
the routed 2.0 slice and top (the starts of the frozen checks) and the 2.2
slice and top, signed off both 2.2 levels without ``--record``, so that each
compared its figures with those of the development run j03, and ran every
own check of release 2.2. make ended with status 0. CI of the same commit
ran beside it in a clean clone with an empty HOME.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS eq_slice_2_2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN diveq_top_2_2 (not signed off): 30 passed; open: goals;
               not applicable: lock, rebuilt, faults
   PASS  record       22 of 22 items passed (slice), 23 of 23 (top)

The lock check has nothing to compare in a clone outside the project's
folder; ``signoff lock`` passes in the project (96 files, the pending row
allowed). The top's open item is its power goal, 195.28 mW against
194.4 mW, as in run j03 (``signoff/pending``).

The routed DEFs equal those of the development build: 2.2 slice 216540db,
2.2 top 0f6379dc, 2.0 slice 9c7cc59a and 2.0 top 9fc312c3, the last two as
in run m09.

================================== =================================
Own check                          Result
================================== =================================
flat timing on the hand-off, func  setup +0.084 ns (slow), hold
                                   +0.093 ns (fast), +0.267 ns (slow)
insertion delay, flat, slow / fast 3.185 to 3.544 ns / 1.312 to
                                   1.478 ns
skew, flat, slow / fast            0.359 ns / 0.165 ns
four-state, RTL and netlists       pass, no unknown control output
latency, final netlists            loop 7, west to slice 8, slice to
                                   combiner 1, all four
utilization at the start           slice 51.9%, top strip 51.7%
scan shift                         every chain of both levels
bench-2_2                          34 of 34 (32 runs and the padded
                                   view)
bench-2_2-netlists                 40 of 40
spare reports                      both pass
================================== =================================

The flat setup slack of +0.084 ns is the smallest margin of the release;
it is counted from the register that the port delays take as their
reference on the flat design (finding F18), here
``g_mse[0].u_mse.fast_step[16]``, and the top's own analysis gives +0.284
ns.

The mutant checks left slice 90, 104 and 110 and top 0, 4, 24, 94 and
100 (Verification Plan, section 15.3); ``snap_wrap`` killed both 101s of
run j03. The bars hold: slice 96.7% and 80.0%, top 86.7% and 80.0%.

3. Release steps
================

``signoff run --release`` of the slice on the run's databases: ``SIGNOFF PASS``, 30 checks.
The top cannot pass the release bars while its power goal is open, and was
not run with them. ``make handoff`` wrote release 2.2 (24 files and a
manifest) from the clean commit; the manifest names the top's sign-off as
``OPEN``. Its printed line named no open item, since it looked for failed
checks only, and was mended after the run to name the pending ones.

CI of d791c9d: 12 steps passed in 814 s (13.6 minutes) beside the
closing run.
