.. ==========================================================================
.. m08_closing_run_1_4.rst : closing run of release 1.4
.. ==========================================================================

=====================================
m08: Closing Run of Release 1.4
=====================================

1. Run
======

Run m08 is a clean ``make -k signoff-all`` of commit f25398b, in a work
tree of its own with an empty build folder, on the machine's 15 cores,
beside a CI run of the same commit. It took 112 minutes. It built both
levels of release 1.0, patched the routed 1.0 top with the ECO of release
1.1, built both levels of releases 1.2 and 1.3 from their sources, made the
metal-only change of release 1.4 on the routed 1.3 top, ran the sign-off
command on all eight configurations, and then the project's own checks on
every top, the spare reports and their faults, the mask list and its
fault, the held-wire check and its fault, ``make eco-bench``, ``make
bench-1_2``, ``make bench-1_4``, both lockstep checks and the lockstep
mutant, and wrote the change list. ``make`` ended with status 0, and the
work tree was still clean at the end: the run changed no committed file.

Every configuration compared its figures with the rows of
``runs/signoff.csv`` that were recorded before: those of release 1.4 by the
development run of run e03 at commit ff87bc8, whose sources are those of
f25398b (the later commits change only documents).

2. Sign-off
===========

The verdicts are listed in the following table, with the time of the DRC,
the longest check of each run.

============================= ======= ============== ====== ================================== =======
Configuration                 Release Verdict        Checks Record                             DRC (s)
============================= ======= ============== ====== ================================== =======
``eq_slice``                  1.0     SIGNOFF PASS   30     compared, 20 of 20                 635
``diveq_top``                 1.0     SIGNOFF PASS   31     compared, 20 of 20                 762
``diveq_top_switch_counts``   1.1     SIGNOFF PASS   32     compared, 20 of 20                 780
``eq_slice_1_2``              1.2     SIGNOFF PASS   31     compared, 20 of 20                 628
``diveq_top_1_2``             1.2     SIGNOFF PASS   32     compared, 20 of 20                 754
``eq_slice_1_3``              1.3     SIGNOFF PASS   31     compared, 20 of 20                 645
``diveq_top_1_3``             1.3     SIGNOFF PASS   32     compared, 20 of 20                 796
``diveq_top_1_4``             1.4     SIGNOFF PASS   32     compared, 22 of 22                 818
============================= ======= ============== ====== ================================== =======

The routed DEFs came out byte for byte as before: slices be4a6f18,
748742e4 and fd299d43, tops 2af113bc, 378b5313 (ECO of 1.1), 175ac52d and
4b99bc60 (as in run m07), and the 1.4 top 38077d75 (as in the development
run of run e03). The start of the 1.4 change is the routed 1.3 top of this
run, checked against 4b99bc60 before the change began.

.. code-block:: text

    PASS  crossings    7 of 7 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  frozen       9 of 9 items passed, 77 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS diveq_top_1_4: 32 passed; not applicable: rebuilt, faults

The 1.4 top proves the routed netlist equal to the synthesized netlist of
the 1.4 RTL (``equiv``) and to that RTL (``rtl``), runs the crossings check
with the new crossings listed, and keeps the ports, pins, pin order,
outline, base layers, placement, clock tree, TopVia2 and TopMetal2 of the
routed 1.3 top (``frozen``), with 0 cells added, removed, moved and
resized and 110 nets rerouted against the goal of 110 (``goals``).

3. Figures of release 1.4
=========================

The main figures of the 1.4 top are listed in the following table, beside
those of the 1.3 top from the same run. The slice of release 1.4 is the
1.3 slice: setup +0.322 ns, hold +0.082 ns, 35.42 mW.

===================================== ============ ============
Figure                                Top 1.3      Top 1.4
===================================== ============ ============
setup slack, slow (ns)                +0.401       +0.083
hold slack (ns)                       +0.069       +0.069
workload power (mW)                   161.09       161.09
cells synthesized                     14,420       14,385
timed endpoints                       14,732       14,756
nets rerouted                         n/a          110
mutants, all / control (%)            90.0 / 80.0  93.3 / 85.0
lines / branches covered (%)          99.7 / 98.6  99.7 / 98.6
===================================== ============ ============

Coverage counts the design's own bench with the extra runs; by the own
bench alone, which is what binds at a release, it is 99.6% of lines and
98.4% of branches. The mutant figures are the own bench's alone. The
bench's switch figures are those of the development run: forced switch
1,300 and 1,057 cycles, fade switch 2,459 and 4,316 cycles, 22,222 kbaud.

4. Own checks
=============

The project's own checks on the 1.4 top passed: the four-state check on
the RTL and the routed netlists, the latency check (loop 6 cycles, equal
branch latencies on all four slices), flat timing in both modes on the
sign-off's parasitics, and the scan shift through every chain. Their
figures are listed in the following table, beside those of release 1.3.

===================================== ============================== ==============================
Figure                                Release 1.3 (m08)              Release 1.4 (m08)
===================================== ============================== ==============================
flat setup, func, slow (ns)           +0.322                         +0.083
flat hold, func, fast (ns)            +0.069                         +0.069
flat insertion, slow (ns)             3.220 to 3.706                 3.223 to 3.715
flat skew, slow / fast (ns)           0.487 / 0.210                  0.492 / 0.210
scan chains, top through slices       3,399, 3,403, 3,406, 3,400,    3,399, 3,403, 3,406, 3,400,
                                      872                            872
===================================== ============================== ==============================

The checks of the change passed, and each was seen to fail on its fault:

.. code-block:: text

    SPARES PASS (build/spares/diveq_top_1_4.txt)
    Spares taken: 44, left: 397, gates freed and tied low: 0
    MASKS PASS (build/masks/masks.txt)
    Masks to make again (11): Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1
    mask list fails as it must on base_shapes.gds
    HELD WIRES PASS: 110 nets changed by the patch, 0 others rerouted
    held wires fails as it must on a moved wire
    spare report fails as it must on final_floating_input.def
    spare report fails as it must on final_driven_output.def
    spare report fails as it must on final_clock_off_tree.def
    spare report fails as it must on final_missing_spare.def

The spare report of the 1.4 top lists the ``ring_clk`` flip-flops as the
kind that a second change of this size would be short of (4 taken, 2
left). ``make bench-1_4`` passed 13 of 13 (the reset probe and the extra
runs on RTL, synthesized and routed netlists); the lockstep of 1.4 against
1.3 with ``CTRL`` bits 2 to 5 at 0 passed 13 of 13 runs with no mismatch,
and its mutant was caught (67,021 mismatches on ``ring_out_data``). The
checks of the earlier releases passed as in run m07: the own checks on the
1.0, ECO, 1.2 and 1.3 tops, the spare reports of both 1.3 levels, ``make
eco-bench`` (7 of 7, the count probe passing), ``make bench-1_2`` (4 of 4,
each reset probe 1,232 edges in reset and no error) and the lockstep of
1.2 against 1.1 (13 of 13).

5. Beside the run
=================

CI of commit f25398b passed in a clean clone with an empty HOME, 14 steps
in 11.7 minutes (703 s), while the run went on; the bench, mutants and
coverage of the 1.4 top took 416 s and those of the 1.3 slice 212 s.
After the run, on its databases, ``signoff run --release`` of
``diveq_top_1_4`` gave ``SIGNOFF PASS`` (32 checks, record 22 of 22, DRC
240 s in a run of its own), and ``make handoff`` wrote the views of release
1.4, the change list and the mask list. The hand-off manifest names commit
f25398b with a clean work tree and the sign-off reports of
``eq_slice_1_3`` and ``diveq_top_1_4`` (finding F7).

.. code-block:: text

    SIGNOFF PASS diveq_top_1_4: 32 passed; not applicable: rebuilt, faults
    release    1.4
    commit     f25398ba7346aa9ac8134e09a819be0bd795bd61
    work tree  clean
