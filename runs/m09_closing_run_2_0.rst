.. ==========================================================================
.. m09_closing_run_2_0.rst : closing run of release 2.0
.. ==========================================================================

=====================================
m09: Closing Run of Release 2.0
=====================================

1. Run
======

Run m09 is a clean ``make -k signoff-all`` of commit 2fbdccc, in a fresh
clone with an empty build folder and an empty HOME, on the machine's 15
cores, beside a CI run of the same commit for its first 20 minutes. It took
160 minutes. It built both levels of release 1.0, patched the routed 1.0
top with the ECO of release 1.1, built both levels of releases 1.2 and 1.3,
made the metal-only change of release 1.4 on the routed 1.3 top, built both
levels of release 2.0 from their sources (the top through its ECO stage),
ran the sign-off command on all ten configurations, and then the own
checks of every release. ``make`` ended with status 0, and the work
tree was still clean at the end: the run changed no committed file.

Every configuration compared its figures with the rows of
``runs/signoff.csv`` that were recorded before: those of release 2.0 by
the development run g10 at commit 74c75eb, whose layouts are those of
2fbdccc (the later commits add a bench assertion, CI steps and documents).

2. Sign-off
===========

The verdicts are listed in the following table, with the time of the DRC,
the longest check of each run.

============================= ======= ============== ====== ================================== =======
Configuration                 Release Verdict        Checks Record                             DRC (s)
============================= ======= ============== ====== ================================== =======
``eq_slice``                  1.0     SIGNOFF PASS   29     compared, 20 of 20                 789
``diveq_top``                 1.0     SIGNOFF PASS   30     compared, 20 of 20                 862
``diveq_top_switch_counts``   1.1     SIGNOFF PASS   31     compared, 20 of 20                 834
``eq_slice_1_2``              1.2     SIGNOFF PASS   30     compared, 20 of 20                 731
``diveq_top_1_2``             1.2     SIGNOFF PASS   31     compared, 20 of 20                 919
``eq_slice_1_3``              1.3     SIGNOFF PASS   30     compared, 20 of 20                 712
``diveq_top_1_3``             1.3     SIGNOFF PASS   31     compared, 20 of 20                 932
``diveq_top_1_4``             1.4     SIGNOFF PASS   31     compared, 22 of 22                 950
``eq_slice_2_0``              2.0     SIGNOFF PASS   29     compared, 22 of 22                 721
``diveq_top_2_0``             2.0     SIGNOFF PASS   30     compared, 23 of 23                 921
============================= ======= ============== ====== ================================== =======

Every configuration lists ``lock`` as not applicable here: the lock check
compares the project with a locked copy that lies beside the project's own
work tree and not beside a fresh clone. ``signoff lock`` passes in the
project's work tree with 50 files. The earlier configurations therefore
count one check less than in run m08.
The routed DEFs of releases 1.0 to 1.4 came out byte for byte as in run
m08, as the following hashes show (first eight hex digits of SHA-256, the
same in both runs).

.. code-block:: text

    be4a6f18  eq_slice/final.def              (1.0)
    2af113bc  diveq_top/routed.def            (1.0)
    378b5313  eco/switch_counts/routed.def    (1.1)
    748742e4  eq_slice_1_2/final.def          (1.2)
    175ac52d  diveq_top_1_2/routed.def        (1.2)
    fd299d43  eq_slice_1_3/final.def          (1.3)
    4b99bc60  diveq_top_1_3/routed.def        (1.3)
    38077d75  eco/metal_revertive/routed.def  (1.4)

The 2.0 layouts equal those of the development run g10: slice 9c7cc59a,
top 9fc312c3.

3. Figures of release 2.0
=========================

The figures of both 2.0 levels equal those of run g10 to the digits that
the records give. They are listed in the following table.

================================== =====================================
Figure                             Slice / top
================================== =====================================
setup slack, slow (ns)             +0.279 / +0.439
hold slack (ns)                    +0.092 / +0.101
workload power (mW)                41.645 / 192.875 (goals 42.3 / 194.4)
static drop (% of supply)          0.13 / 0.51 (shares 2.0 / 1.0)
die (um2)                          853,842 / 5,023,856 (goals 866,000 /
                                   5,089,000)
placed cells                       21,912 / 27,591
rate (kbaud)                       25,003 / 25,003
lines, branches (%)                99.4, 98.6 / 99.7, 97.9
mutants, all and control (%)       96.7, 90.0 / 96.7, 90.0 (own bench
                                   alone 93.3, 90.0 / 90.0, 85.0)
================================== =====================================

4. Own checks
=============

Every own check of every release passed. Those of release 2.0 gave the
figures of the following table.

================================== ===========================================================
Check                              Result
================================== ===========================================================
four-state (RTL and final          XSTATE PASS on both
netlists)
loop bound and branch latencies    west to ``smp_valid`` 9, ``eq_valid`` to combiner 1, loop 7
                                   cycles, all four slices, 200 symbols each
utilization at the start           slice 52.0%, top strip 51.6%
flat timing                        func slow: setup +0.177, hold +0.200 ns; fast: hold +0.100
                                   ns; insertion 3.157 to 3.613 ns (slow) and 1.328 to 1.479
                                   ns (fast), skew 0.456 and 0.151 ns; shift passes
scan shift                         chains of 3,977, 3,979, 3,983, 3,974 and 880 flip-flops
bench-2_0, bench-2_0-netlists      22 of 22, 16 of 16
spare report                       both levels pass, 14 and 30 ``core_clk`` spare flip-flops
================================== ===========================================================

The checks of the earlier releases passed as in run m08, each fault check
failing as it must: the own checks on the 1.0, ECO, 1.2, 1.3 and 1.4 tops,
the spare reports of both 1.3 levels and the 1.4 top and their four
faults, the mask list and its fault, the held-wire check (110 nets changed,
0 others) and its fault, ``make eco-bench`` (7 of 7), ``make bench-1_2``
(4 of 4), ``make bench-1_4`` (13 of 13), both lockstep checks (13 of 13)
and the lockstep mutant (67,021 mismatches).

5. Beside the run
=================

CI of commit 2fbdccc passed in a clean clone with an empty HOME, 19 steps
in 19.9 minutes (1,196 s), during the run's first 20 minutes: the sign-off
checks of the current configurations took 687 s and the 2.0 vectors, bench
and lockstep 293 s. After the run, ``make handoff`` in the run's clone
wrote the 23 files of release 2.0 and a manifest that names commit 2fbdccc
with a clean work tree and both sign-off records, after the corner check of
both levels' views and the multicycle reasons. Its flat netlist gave setup
+0.141 ns and hold +0.200 ns in the functional mode at the slow corner
(``scan_out[3]``), and +3.141 and +0.200 ns in the shift mode.

.. code-block:: text

    release    2.0
    commit     2fbdccc25cd9c637dc67143ba91f6fc170d24aca
    work tree  clean
    sign-off   eq_slice_2_0 PASS
    sign-off   diveq_top_2_0 PASS

After the hand-off, on the run's databases and each with its own output
folder, ``signoff run --release`` gave ``SIGNOFF PASS`` for both 2.0
levels, one after the other, with their records compared.

.. code-block:: text

    SIGNOFF PASS eq_slice_2_0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS diveq_top_2_0: 30 passed; not applicable: lock, frozen, rebuilt, faults
