.. ==========================================================================
.. m14_closing_run_2_4.rst : closing run of release 2.4 with the new top grid
.. ==========================================================================

===========================================================
m14: Closing Run of Release 2.4 with the New Top Grid
===========================================================

1. Run
======

Commit 8cfff02 was cloned afresh into an empty folder and built with one
``make -k signoff`` under an empty HOME, in 53 minutes. The run built the
routed 2.0 slice and top (the starts of the frozen checks) and both 2.4
levels, the top with its TopMetal2 pairs 5.0 um apart, signed off both 2.4
levels without ``--record``, so that each compared its figures with those
of the development run r02, and ran every own check of release 2.4. make
ended with status 0 and left the work tree clean. CI of the same commit
ran in another clean clone with an empty HOME.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS eq_slice_2_4: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS diveq_top_2_4: 31 passed; not applicable: lock, rebuilt, faults
   PASS  record       22 of 22 items passed (slice), 23 of 23 (top)

The lock check has nothing to compare in a clone outside the project's
folder; ``signoff lock`` passes in the project. The routed DEFs equal those
of the development build: 2.4 slice be9dba1c, 2.4 top 0081caae, 2.0 slice
9c7cc59a and 2.0 top 9fc312c3. The sign-off's figures, its mutation
percentages and survivors among them, equal those of run r02.

The own checks are listed in the following table.

================================== =================================
Own check                          Result
================================== =================================
sources against 2.3                equal but for the slice's ring node
                                   and the top's ID
four-state, slice and top          pass
loop and branch latencies          loop 7, west to slice 8, all four
utilization at the start           slice 52.1%, top strip 51.9%
scan shift                         every chain of both levels
flat timing on the hand-off        setup +0.386 ns, hold +0.091 ns,
                                   insertion 3.595 to 4.094 ns, skew
                                   0.499 ns
request check, 2.4 slice           12 seeds and the burst pass
request check, 2.3 slice           13 of 13 fail as they must
TM2.bR cases                       7 of 7 give their verdict
TM2.bR on the top's stream         0 markers
bench on the RTL and padded view   41 of 41
bench on both netlists             50 of 50
spare reports                      both pass
================================== =================================

``make handoff`` in the same clone wrote release 2.4 from the clean commit:
24 files and the manifest, which names commit 8cfff02, a clean work tree
and both sign-offs as PASS. The TM2.bR check on the hand-off's stream of
the top (``diveq_top.gds``, sha256 671276ae) gives 0 markers.

``signoff run --release`` on the databases of the closing run passed on
both levels (records 22 of 22 and 23 of 23), each with its own output
folder. Under the release bars the mutation runs count the design's own
bench alone, the twelve runs of release 2.0, and list the same mutants as
in run m13: in the slice 8 (an SRAM enable stuck at 1) beside 90, 103,
107 and 110, and in the top 5 and 20 (the MSE monitor's full-scale term
and one level of the nearest point) and 24 in the whole set, and 94, 100,
103 and 105 (a bit of the ``SNAP`` number's increment) in the control
set. Survivor 1 of the development and closing runs is not on the top's
list under the release bars. Both bars pass.

3. CI
=====

CI of commit 8cfff02 in a clean clone with an empty HOME passed 13 steps
in 15.6 minutes; it started 25 minutes after the closing run, beside its
second half:

.. code-block:: text

   ci-signoff-current         passed     541 s
   ci-bench-2_4               passed     243 s
   ci-topmetal2-cases         passed       3 s
   ci-early-top-2_4           passed      44 s
   13 passed, 0 failed, 0 skipped

4. Not checked
==============

The top's DRC treats the slices and the FIFO SRAMs as black boxes and does
not check metal density. Of the kit's recommended rules only TM2.bR is
measured, by the own check; the others concern pads, MIM capacitors and
bipolar devices, which the design does not have.
