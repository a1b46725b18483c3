.. ==========================================================================
.. m12_closing_run_2_3.rst : closing run of release 2.3
.. ==========================================================================

=====================================
m12: Closing Run of Release 2.3
=====================================

1. Run
======

Commit 0c296a5 was cloned afresh into an empty folder and built with one
``make -k signoff`` under an empty HOME, in 48 minutes. The run built the
routed 2.0 slice and top (the starts of the frozen checks), the 2.2 slice
and the 2.3 top, signed off the 2.2 slice and the 2.3 top without
``--record``, so that each compared its figures with those of the
development run n03, and ran every own check of release 2.3. make ended
with status 0 and left the work tree clean. CI of the same commit ran
beside it in another clean clone with an empty HOME.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS eq_slice_2_2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS diveq_top_2_3: 31 passed; not applicable: lock, rebuilt, faults
   PASS  record       22 of 22 items passed (slice), 23 of 23 (top)

The lock check has nothing to compare in a clone outside the project's
folder; ``signoff lock`` passes in the project. The routed DEFs equal those
of the development build: 2.3 top 4c167ff9, 2.2 slice 216540db, 2.0 top
9fc312c3 and 2.0 slice 9c7cc59a.

The own checks are listed in the following table.

================================== =================================
Own check                          Result
================================== =================================
slice sources against 2.2          11 files equal
four-state, final netlists         no unknown value, both levels
latencies                          loop 7, west to slice 8, all four
utilization                        51.9% at both levels
scan shift                         every chain of both levels
flat timing, func, slow            +0.180 ns setup, insertion 3.869
                                   to 4.278 ns, skew 0.409 ns
flat timing, func, fast            +0.093 ns hold
bench on the RTL                   37 of 37 (35 runs, 2 padded)
bench on both netlists             46 of 46
spare reports                      both pass
================================== =================================

CI of 0c296a5 passed its 12 steps in 11.8 minutes. On the clone's
databases, ``signoff run --release`` of the top gave ``SIGNOFF PASS`` (31
checks), and ``make handoff`` wrote release 2.3 from the clean commit: 24
files and a manifest that names commit 0c296a5, a clean work tree and both
sign-offs as passed. The slice's ``--release`` run passed in run m11 on the
same layout.

3. Not run
==========

The configurations of releases 1.0, 2.0 and 2.2 were not signed off in
this run (``make -k signoff-all``); their sources and scripts are unchanged
but for the gated clock tree settings, and the routed 2.0 and 2.2 tops came
out unchanged with them (run n01).
