.. ==========================================================================
.. m10_closing_run_2_1.rst : closing run of release 2.1
.. ==========================================================================

=====================================
m10: Closing Run of Release 2.1
=====================================

1. Run
======

Run m10 is a clean ``make -k signoff-all`` of commit 991db19, in a fresh
clone with an empty build folder and an empty HOME, on the machine's 15
cores, beside a CI run of the same commit for its first 20 minutes. It took
177 minutes. It built every level of releases 1.0 to 2.0 as run m09 did,
made the metal-only change of release 2.1 on the routed 2.0 top, ran the
sign-off command on all eleven configurations, and then the own checks of
every release. ``make`` ended with status 0, and the work tree was still
clean at the end. Every configuration compared its figures with the rows
of ``runs/signoff.csv``: those of the 2.1 top were recorded by the
development run h02 at commit 444e13b, whose layout is that of 991db19
(the later commits add the survivor proofs to ``make signoff`` and
documents).

2. Sign-off
===========

The verdicts are listed in the following table, with the time of the DRC.

============================= ======= ============== ====== ================================== =======
Configuration                 Release Verdict        Checks Record                             DRC (s)
============================= ======= ============== ====== ================================== =======
``eq_slice``                  1.0     SIGNOFF PASS   29     compared, 20 of 20                 720
``diveq_top``                 1.0     SIGNOFF PASS   30     compared, 20 of 20                 727
``diveq_top_switch_counts``   1.1     SIGNOFF PASS   31     compared, 20 of 20                 744
``eq_slice_1_2``              1.2     SIGNOFF PASS   30     compared, 20 of 20                 717
``diveq_top_1_2``             1.2     SIGNOFF PASS   31     compared, 20 of 20                 802
``eq_slice_1_3``              1.3     SIGNOFF PASS   30     compared, 20 of 20                 673
``diveq_top_1_3``             1.3     SIGNOFF PASS   31     compared, 20 of 20                 769
``diveq_top_1_4``             1.4     SIGNOFF PASS   31     compared, 22 of 22                 843
``eq_slice_2_0``              2.0     SIGNOFF PASS   29     compared, 22 of 22                 668
``diveq_top_2_0``             2.0     SIGNOFF PASS   30     compared, 23 of 23                 849
``diveq_top_2_1``             2.1     SIGNOFF PASS   31     compared, 23 of 23                 861
============================= ======= ============== ====== ================================== =======

``lock`` is not applicable in a fresh clone, as in run m09; ``signoff
lock`` passes in the project's work tree with 96 files. The routed DEFs
came out byte for byte as in run m09 for releases 1.0 to 2.0, and as in the
development run h02 for release 2.1 (first eight hex digits of SHA-256).

.. code-block:: text

    be4a6f18  eq_slice/final.def              (1.0)
    2af113bc  diveq_top/routed.def            (1.0)
    378b5313  eco/switch_counts/routed.def    (1.1)
    748742e4  eq_slice_1_2/final.def          (1.2)
    175ac52d  diveq_top_1_2/routed.def        (1.2)
    fd299d43  eq_slice_1_3/final.def          (1.3)
    4b99bc60  diveq_top_1_3/routed.def        (1.3)
    38077d75  eco/metal_revertive/routed.def  (1.4)
    9c7cc59a  eq_slice_2_0/final.def          (2.0)
    9fc312c3  diveq_top_2_0/routed.def        (2.0)
    973e9c20  eco/metal_refresh/routed.def    (2.1)

3. Figures of release 2.1
=========================

The figures of the 2.1 top equal those of run h02 to the digits that the
records give: setup +0.356 ns, hold +0.101 ns, 192.90 mW against 194.4,
static drop 0.51%, 0 cells added, removed, moved or resized, 22 nets
rerouted against a goal of 22, 25,003 kbaud, lines 99.7% and branches
97.9%, mutants 96.7% and 90.0%.

4. Own checks
=============

Every own check of every release passed, those of releases 1.0 to 2.0 as
in run m09. Those of release 2.1 gave the figures of run h02: flat timing
on the hand-off's files (func slow +0.141 / +0.200 ns, fast hold +0.100
ns, insertion 3.157 to 3.613 ns, skew 0.456 ns), four-state, loop 7 and
west to slice 9 in all four slices, utilization 52.0% and 51.6%, scan shift
through chains of 3,977, 3,979, 3,983, 3,974 and 880, held wires (22 nets,
0 others) and its fault, the mask list (9 masks) and its fault, the spare
report (8 taken, 431 left), the lockstep with 2.0 (20 runs) and its three
mutants, ``bench-2_1`` (28 runs), the netlist runs (30 of 30), the period
sweep (6 of 6), the torn copy, the capture pulse, and the survivor proofs
(7 of 7, faults 8 of 8).

5. Beside the run
=================

CI of commit 991db19 passed in a clean clone with an empty HOME, 20 steps
in 19.3 minutes (1,159 s): the current configurations' sign-off checks
took 656 s and the 2.1 vectors, bench, period sweep and lockstep 332 s.
After the run, ``make handoff`` in the run's clone wrote the 25 files of
release 2.1 and a manifest that names commit 991db19 with a clean work tree
and both sign-off records. Its flat netlist gave setup +0.141 ns and hold
+0.200 ns in the functional mode at the slow corner and +3.140 and +0.200
ns in the shift mode. ``make handoff HANDOFF_RELEASE=2.0`` in the same
clone wrote release 2.0's set, and the 11 slice files of both sets are
equal byte for byte. ``signoff run --release`` on the 2.1 top gave SIGNOFF
PASS with 32 checks on the development run's databases (run h02), and
on this run's (section 6).

.. code-block:: text

    release    2.1
    commit     991db19a1fe4ce29be17e62c473c416daa166893
    work tree  clean

6. Release sign-off
===================

``signoff run signoff/diveq_top_2_1.toml --release`` in the run's clone,
on its databases, gave SIGNOFF PASS with 31 checks in 6 minutes (``lock``
not applicable in the clone, as above), with its record compared, 23 of
23. The release bars found nothing open.
