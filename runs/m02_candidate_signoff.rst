.. ==========================================================================
.. m02_candidate_signoff.rst : whole sign-off of both levels on the new outline
.. ==========================================================================

=====================================================
m02: Whole Sign-off of Both Levels on the New Outline
=====================================================

1. Run
======

Both levels were rebuilt from a clean checkout of commit ``c0cf8fb`` in a
work tree of their own, with an empty build folder, and signed off with
``make -k signoff SIGNOFF_ARGS=--record``. The run took 41 minutes. Its
figures were written to ``runs/signoff.csv`` and are those of this layout.

2. Result
=========

Both levels gave ``SIGNOFF PASS``: ``eq_slice`` with 29 checks passed and
``diveq_top`` with 30 (its record check had nothing to compare, as the
figures were being recorded). The project's own checks all passed, among
them utilization, now at both levels. The main figures are listed in the
following table.

===================================== ===================== =====================
Figure                                eq_slice              diveq_top
===================================== ===================== =====================
die (um)                              1,500.00 x 544.32     3,065.28 x 1,459.08
die area, goal (um2)                  816,480, 827,000      4,472,489, 4,540,000
starting utilization                  52.0%                 51.6% (strip)
placed cells                          19,831                20,747
setup slack, slow (ns)                +0.163                +0.600
hold slack (ns)                       +0.071                +0.089
clock skew, port skew (ns)            0.159, 0.088          0.128, 0.042
power (mW)                            41.9                  191.5
static drop (%)                       0.13                  0.14
router and DRC violations             0, 0                  0, 0
mutants, all / control (%)            96.7 / 90.0           100 / 85.0
===================================== ===================== =====================

Flat timing across both levels, from the sign-off's extracted parasitics,
passed in both modes:

.. code-block:: text

    Flat timing of diveq_top with 4 slices, mode func, corner slow
    Parasitics: extracted
      setup   worst slack    0.160 ns   total      0.000 ns
      insertion delay  3.003 to 3.373 ns, limit 5.1 ns
      skew             0.371 ns, limit 0.8 ns
    Flat timing of diveq_top with 4 slices, mode func, corner fast
      hold    worst slack    0.083 ns   total      0.000 ns

The four-state check passed on the routed netlists of both levels, so the
scan outputs are no longer unknown after reset. The latency check read the
synthesized netlists in this run, and the scan shift simulation the
netlists of the clock tree stage; later commits move both to the routed
netlists.

3. Diagnosis and what followed
==============================

The flat setup slack equals the slice's own worst path, from the LMS
update into a channel write register (+0.163 ns in the slice's sign-off).
Run s10 traced it to two long nets that repair left near its slew target
and moved the target, which raised the slice's sign-off slack to
+0.311 ns. The estimated flat timing of this layout had shown a second
path close to the limit, the north slices' reset from the core reset
synchronizer near its west port. The synchronizer is now held at the
centre of the strip (commit ``11f6d98``), which took that path from
-0.068 to +0.187 ns in the estimated flat timing. Neither change is in
this run.

4. Not checked
==============

The global route of the slice ended with one gcell edge two tracks over
the derated capacity (run s09). The kit's stricter antenna deck was not
run on the merged GDS.
