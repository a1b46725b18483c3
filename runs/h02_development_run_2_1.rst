.. ==========================================================================
.. h02_development_run_2_1.rst : development run of release 2.1
.. ==========================================================================

=============================================
h02: Development Run of Release 2.1
=============================================

1. Run
======

On commit 444e13b, with the routed 2.0 top of the development build (DEF
9fc312c3, equal to run m09's), the development build signed off the 2.0
slice again (``make signoff-slice-2_0``, 13 minutes), rebuilt the change
(``make eco-2_1``), ran ``signoff run signoff/diveq_top_2_1.toml --record``
(15 minutes) and then the own checks of release 2.1: ``checks-2_1``,
``checks-change-2_1``, the netlist, torn-copy and capture benches (9
minutes) and ``check-survivors`` with its faults (9 minutes). The routed
DEF of the change is 973e9c20. The commits up to 991db19 add the survivor
proofs to ``make signoff`` and documents, and change no layout.

2. Sign-off
===========

``eq_slice_2_0`` gave ``SIGNOFF PASS`` with 30 checks, its record compared
with run g10. ``diveq_top_2_1`` gave ``SIGNOFF PASS`` with 31 checks (not
applicable: rebuilt, faults, and record, whose 21 figures this run wrote).
Its figures are listed in the following table beside those of the 2.0 top
in run g10.

================================== ===================== =====================
Figure                             2.0 top, g10          2.1 top, h02
================================== ===================== =====================
setup slack, slow (ns)             +0.439                +0.356
hold slack, fast (ns)              +0.101                +0.101
workload power (mW)                192.88                192.90
static drop (% of supply)          0.51                  0.51
synthesized cells                  19,226                19,248
die (um2)                          5,023,856             5,023,856
cells added, removed, moved,       -                     0, 0, 0, 0
resized
nets rerouted                      -                     22 (goal at most 22)
rate (kbaud)                       25,003                25,003
lines, branches (%)                99.7, 97.9            99.7, 97.9
mutants, all and control (%)       96.7, 90.0            96.7, 90.0
================================== ===================== =====================

The synthesized count is that of the patched RTL, which the proof compares
with; the layout keeps the 2.0 top's cells. The setup slack is 0.083 ns
below release 2.0's on the same path, ``scan_out[3]``, from the last
register of ``u_slice3``'s chain 3 through the feedthrough of ``u_slice2``.
The change does not touch it. The cause is the slice's views (finding
F17): the 2.1 configuration reads views written from the slice's signed-off
layout and parasitics, one corner a session, which equal the slice's
Liberty views of the 2.0 hand-off byte for byte, where the 2.0
configuration read the views of the slice's flow. The flat analysis on the
hand-off's files gives that path +0.141 ns, as it did for release 2.0; the
rest of the gap is the register that the port delay counts from (finding
F18, section 3). The margin of release 2.0's top analysis is therefore
given up for a more exact reading of the same layout, and the flat figure,
which counts for the integrator, is unchanged.

The mutant draw is that of the 2.0 top, whose survivors 24, 95 and 101
are now proved equivalent under the specification's bounds
(``check-survivors``); no mutant of the draw falls on the new enable terms.

3. Own checks
=============

Every own check of release 2.1 passed. The main lines are listed in the
following table.

================================== ==================================================
Check                              Result (run h02)
================================== ==================================================
flat timing on the hand-off's      func slow +0.141 / +0.200 ns, func fast +1.951 /
files                              +0.100 ns, shift slow +3.140 / +0.200 ns; insertion
                                   3.157 to 3.613 ns, skew 0.456 ns (slow)
four-state, RTL and netlists       pass
loop and branch latencies          loop 7, west to slice 9, slice to combiner 1, all
                                   four slices
utilization at the start           slice 52.0%, top strip 51.6% (the 2.0 placement)
scan shift                         chains of 3,977, 3,979, 3,983, 3,974 and 880
held wires, and their fault        22 nets changed by the patch, 0 others; the fault
                                   is refused
mask list, and its fault           9 masks: Metal1 to Metal5, Via1 to Via4
spare report                       8 taken, 431 left, every kind in reach for a second
                                   change
lockstep with 2.0, and mutants     20 runs pass; the three mutants caught
bench-2_1-netlists                 30 of 30 on the synthesized and final netlists
bench-2_1-torn                     top and every slice torn at 25 ns (``DESKEW2`` read
                                   as 511, 0 and others; ``EPOCH`` as 511 and 0), none
                                   at 13.3 ns
bench-2_1-capture                  108 copy bits kept on 2.0, taken on 2.1, on the RTL
                                   and the final netlists; both forced gates fail
check-survivors, and faults        7 of 7 proofs, 8 of 8 faults
================================== ==================================================

In the torn run the top tore in 34 of 44 trials at reference edges 38.64
to 38.94 ns after word 2, and the slices in 18 to 20. The flat check's
sources are the hand-off's files, written by the hand-off's rules from the
signed-off levels into ``build/checks_2_1/handoff``.

4. Hand-off
===========

``make handoff HANDOFF_CLEAN=`` into a scratch folder, from this run's
outputs and a work tree with uncommitted documents, wrote the 25 files of
the 2.1 set and a manifest. The slice's LEF, Liberty views, netlist and
constraints equal those of the 2.0 hand-off of run m09 byte for byte; its
GDS and SPEF differ there only in the dates that they carry. The hand-off
of the release comes from the closing run's clean clone.
