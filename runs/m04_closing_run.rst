.. ==========================================================================
.. m04_closing_run.rst : closing make signoff of release 1.0
.. ==========================================================================

===============================
m04: Closing Run of Release 1.0
===============================

1. Run
======

Commit ``8ad039c`` holds the sources of run m03 (commit ``8a2c636``) and
the figures that m03 recorded in ``runs/signoff.csv``. A clean checkout of
it, in a work tree of its own with an empty build folder, was built and
signed off with ``make -k signoff``, without ``--record``. The run took 29
minutes.

2. Result
=========

Both levels gave ``SIGNOFF PASS``, and this time the record check compared
the run's figures with those of m03:

.. code-block:: text

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS eq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS diveq_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks passed in the same run: utilization of both levels
(52.0% each), the four-state check, the latency check and the scan shift
simulation on the routed netlists, and flat timing in both modes.

.. code-block:: text

    Flat timing of diveq_top with 4 slices, mode func, corner slow
      setup   worst slack    0.429 ns   total      0.000 ns
      insertion delay  3.022 to 3.400 ns, limit 5.1 ns
      skew             0.378 ns, limit 0.8 ns
    Flat timing of diveq_top with 4 slices, mode func, corner fast
      hold    worst slack    0.074 ns   total      0.000 ns

The routed DEF of each level has the same checksum as in m03, so every
figure of m03 stands for this run as well. ``make handoff`` then wrote the
21 files of the hand-off from this run's databases; its manifest names
commit ``8ad039c``, with only the run's own log files untracked in the
work tree.

3. Not checked
==============

The open item of m03 stands: two gcell edges one track over the derated
Metal2 capacity at the slice's global route. A stricter copy of the kit's
antenna deck was run afterwards on this run's merged top GDS and reported
no violation. That script has since been removed from the project, because
antennas are checked by the sign-off command and the requirements rule out
the project's own copies of its checks, so its result is no assurance.

``signoff run --release`` on this run's databases gave ``SIGNOFF PASS`` at
both levels with the release bars applied.
