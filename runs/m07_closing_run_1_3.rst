.. ==========================================================================
.. m07_closing_run_1_3.rst : closing run of release 1.3
.. ==========================================================================

=====================================
m07: Closing Run of Release 1.3
=====================================

1. Run
======

Run m07 is a clean ``make -k signoff SPARE_SIGNOFF_ARGS=--record`` of
commit dddb5ec, in a work tree of its own with an empty build folder, on
the machine's 15 cores, beside a CI run of the same commit. It took 110
minutes. It built both levels of release 1.0, patched the routed top with
the ECO of release 1.1, built both levels of release 1.2 and of release
1.3 from their sources, ran the sign-off command on all seven
configurations, and then the project's own checks on every top, the spare
report and its faults, ``make eco-bench``, ``make bench-1_2`` and the
lockstep check. ``make`` ended with status 0.

The first whole sign-off of each 1.3 configuration records its figures
(``--record``), so their record check writes ``runs/signoff.csv`` and
compares nothing; later runs compare with these rows. The earlier
configurations compared their figures with the rows recorded before.

2. Sign-off
===========

The verdicts are listed in the following table, with the time of the DRC,
the longest check of each run.

============================= ======= ============== ====== ================================== =======
Configuration                 Release Verdict        Checks Record                             DRC (s)
============================= ======= ============== ====== ================================== =======
``eq_slice``                  1.0     SIGNOFF PASS   30     compared, 20 of 20                 736
``diveq_top``                 1.0     SIGNOFF PASS   31     compared, 20 of 20                 844
``diveq_top_switch_counts``   1.1     SIGNOFF PASS   32     compared, 20 of 20                 886
``eq_slice_1_2``              1.2     SIGNOFF PASS   31     compared, 20 of 20                 738
``diveq_top_1_2``             1.2     SIGNOFF PASS   32     compared, 20 of 20                 914
``eq_slice_1_3``              1.3     SIGNOFF PASS   30     written (18 figures)               821
``diveq_top_1_3``             1.3     SIGNOFF PASS   31     written (18 figures)               932
============================= ======= ============== ====== ================================== =======

The routed DEFs of releases 1.0 to 1.2 came out byte for byte as in run m06
(slice be4a6f18 and 748742e4, tops 2af113bc, 378b5313 and 175ac52d), and
those of release 1.3 as in the development build of runs f01 and f02
(slice fd299d43, top 4b99bc60).

.. code-block:: text

    SIGNOFF PASS eq_slice_1_3: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  frozen       4 of 4 items passed, 89 s
    SIGNOFF PASS diveq_top_1_3: 31 passed; not applicable: rebuilt, faults, record
    PASS  frozen       4 of 4 items passed, 97 s
    PASS  levels       1 of 1 items passed, 0 s

Both 1.3 configurations prove the routed level equal to the synthesized
netlist of release 1.2 (``equiv``) and to the RTL (``rtl``), and keep the
ports, pins, pin order and outline of the routed 1.2 level (``frozen``).

3. Figures of release 1.3
=========================

The main figures of both levels are listed in the following table, beside
those of release 1.2 from the same run.

===================================== ============ ============ ============ ============
Figure                                Slice 1.2    Slice 1.3    Top 1.2      Top 1.3
===================================== ============ ============ ============ ============
setup slack, slow (ns)                +0.238       +0.322       +0.431       +0.401
hold slack (ns)                       +0.096       +0.082       +0.085       +0.069
clock skew, sign-off (ns)             0.188        0.196        0.177        0.225
workload power (mW)                   35.47        35.42        161.30       161.09
power of the spares (mW)              n/a          0.09         n/a          0.18
static drop (%)                       0.10         0.12         0.12         0.46
starting utilization (%)              52.7         52.7         52.1         52.2
cells synthesized                     16,183       16,183       14,420       14,420
cells placed                          20,103       20,967       20,305       20,798
spare cells                           n/a          598          n/a          578
global route, edges over              9            1            245          116
===================================== ============ ============ ============ ============

The spares draw their clock pins' power only: 0.09 mW a slice and 0.18 mW
in the top's own cells, 0.55 mW in all. The power goals of release 1.2
still hold (37.6 and 172.8 mW). The top's static drop rises from 0.12% to
0.46% of its 1.0% share with two thirds of the strip's straps gone (run
f01). The top's synthesized netlist reads the views of its own slice, so
its figures are those of the 1.3 build; its cell count equals 1.2's.

4. Own checks
=============

The project's own checks on the top of release 1.3 and its slice all
passed: the four-state check on the RTL and on the routed netlists, the
latency check (the loop within 13 cycles and equal branch latencies on
all four slices), utilization at the start (slice 52.7%, top strip 52.2%),
flat timing in both modes on the sign-off's parasitics, and the scan shift
through every chain. Their figures are listed in the following table.

===================================== ============================== ==============================
Figure                                Release 1.2 (m07)              Release 1.3 (m07)
===================================== ============================== ==============================
flat setup, func, slow (ns)           +0.237                         +0.322
flat hold, func, fast (ns)            +0.085                         +0.069
flat insertion, slow (ns)             3.187 to 3.556                 3.220 to 3.706
flat skew, slow / fast (ns)           0.370 / 0.182                  0.487 / 0.210
scan chains, top through slices       3,381, 3,386, 3,381, 3,374,    3,399, 3,403, 3,406, 3,400,
                                      842                            872
scan chains, slice                    719, 719, 718, 718, 148        722, 722, 722, 722, 154
===================================== ============================== ==============================

The spare report passed on both levels, and ``make spare-report-faults``
showed it failing on each of its four faults:

.. code-block:: text

    SPARES PASS (build/spares/eq_slice.txt)
    SPARES PASS (build/spares/diveq_top.txt)
    spare report fails as it must on final_floating_input.def
    spare report fails as it must on final_driven_output.def
    spare report fails as it must on final_clock_off_tree.def
    spare report fails as it must on final_missing_spare.def

The checks of the earlier releases passed as in run m06: the own checks on
the 1.0, ECO and 1.2 tops, ``make eco-bench`` (7 of 7, the count probe
passing), ``make bench-1_2`` (4 of 4, each reset probe 1,232 edges in reset
and no error) and the lockstep check (13 of 13).

5. Beside the run
=================

CI of commit dddb5ec passed in a clean clone, 13 steps in 28.0 minutes,
while the run went on. ``make handoff`` and ``signoff run --release`` on
the databases of m07 are given in the release note.

Not run in m07: the metal-only trial of run f03, which is not part of a
release, and the scan shift of the trial's netlist, which was run on its
own with the slice of m07 and passed through every chain.
