.. ==========================================================================
.. m01_make_signoff.rst : one make signoff run over both levels
.. ==========================================================================

=======================================
m01: One Sign-off Run over Both Levels
=======================================

1. Run
======

``make -k signoff`` ran from commit ``bfbef41`` with the layouts of runs s08
and t05 up to date. It ran the sign-off command on ``eq_slice``, then on
``diveq_top``, whose levels check read the slice's report of the same run,
and then the project's own checks, with flat timing read from the final
netlists and the parasitics that the sign-off command extracted.

2. Result
=========

Both levels passed, and every own check passed but utilization, which is
listed in the pending list with its three attempts.

.. code-block:: text

    SIGNOFF PASS eq_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS diveq_top: 31 passed; not applicable: frozen, rebuilt, faults
    XSTATE PASS  LATENCY PASS  FLAT TIMING PASS  SCAN SHIFT PASS
    UTILIZATION FAIL

The flat figures of the run are given in the following table.

=========================== ============== ==============
Figure                      slow, func     fast, func
=========================== ============== ==============
setup slack (ns)            +0.057         +2.519
hold slack (ns)             +0.195         +0.087
insertion delay (ns)        3.076 to 3.485 1.250 to 1.421
skew (ns)                   0.408          0.171
=========================== ============== ==============
