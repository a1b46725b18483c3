.. ==========================================================================
.. g10_development_run_2_0.rst : development run of release 2.0
.. ==========================================================================

=============================================
g10: Development Run of Release 2.0
=============================================

1. Run
======

``make -k signoff-2_0 SIGNOFF_ARGS=--record`` on commit 74c75eb built both
2.0 levels to GDS, ran the whole sign-off command on each, slice first,
recorded their figures in ``runs/signoff.csv``, and ran the own checks, the
bench of release 2.0 on the RTL and the netlists and the spare report. It
took 31 minutes. The slice is that of run g07 (F12), the top carries the
power change of run g08 (F10), the spare rule of F15, the trim-net rule of
run g09 (F11) and the new ECO stage, which gave eight endpoints a delay cell.
The later commits up to the closing run add a bench assertion, CI steps and
documents, and change no layout.

2. Sign-off
===========

Both levels gave ``SIGNOFF PASS``: ``eq_slice_2_0`` with 29 checks and
``diveq_top_2_0`` with 30 (not applicable: frozen, rebuilt, faults and
record, whose figures this run wrote). The figures are listed in the
following table beside those of the first full pass.

================================== ===================== =====================
Figure                             Slice, g06 / g10      Top, g06 / g10
================================== ===================== =====================
setup slack, slow (ns)             +0.251 / +0.279       +0.449 / +0.439
hold slack (ns)                    +0.080 / +0.092       +0.091 / +0.101
workload power (mW)                41.244 / 41.645       195.48 / 192.88
static drop (% of supply)          0.11 / 0.13           0.55 / 0.51
synthesized cells                  16,549 / 16,549       19,549 / 19,226
placed cells                       21,379 / 21,912       27,919 / 27,591
die (um2)                          853,842 / 853,842     5,035,962 / 5,023,856
rate (kbaud)                       25,003 / 25,003       25,003 / 25,003
lines, branches (%)                99.4, 98.6 / same     99.6, 98.6 / 99.7, 97.9
mutants, all and control (%)       93.3, 90.0 /          90.0, 85.0 /
                                   96.7, 90.0            96.7, 90.0
================================== ===================== =====================

The mutant figures of g10 count the extra runs of F14; by the design's own
bench alone, which binds at a release, they stay 93.3% and 90.0% at the
slice and 90.0% and 85.0% at the top. The top's setup slack is 0.010 ns
below that of the first pass. Its worst path is ``scan_out[3]``, from the
last register of ``u_slice3``'s chain 3 through the south slice's
feedthrough and the strip, and the 10 ps come from the slice of run g07,
whose chain ends elsewhere. It is kept, since the path has 0.44 ns and the
port's budget is the slice's (Budgets, section 5).

The sign-off's excerpt of the top::

    PASS  slack        48 of 48 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS diveq_top_2_0: 30 passed; not applicable: frozen, rebuilt, faults, record

3. Own checks
=============

Every own check passed. Their results are listed in the following table.

================================== ===========================================================
Check                              Result
================================== ===========================================================
four-state (RTL and final          XSTATE PASS on both
netlists)
loop bound and branch latencies    west to ``smp_valid`` 9, ``eq_valid`` to combiner 1, loop 7
(final netlists)                   cycles, equal for all four slices over 200 symbols each
utilization at the start           slice 52.0%, top strip 51.6% (whole core 41.4%)
flat timing on the sign-off's      func slow: setup +0.177, hold +0.200 ns; func fast: hold
parasitics                         +0.100 ns; insertion 3.157 to 3.613 ns, skew 0.456 ns
                                   (slow), 1.328 to 1.479 ns (fast); shift passes
scan shift through every chain     chains of 3,977, 3,979, 3,983, 3,974 and 880 flip-flops
bench-2_0 (RTL)                    22 of 22 with every assertion, 25,003 kbaud
bench-2_0-netlists                 16 of 16 on the synthesized and final netlists
spare report                       both levels pass; largest register distance 283.5 um at
                                   the top
================================== ===========================================================

The flat setup slack is the core reset's recovery into ``u_slice3``
through ``u_slice2``'s feedthrough, which the two levels time apart against
the slice's 3.5 ns input budget; it was +0.251 ns, on a slice register, in
the first pass.

4. Not run
==========

The layouts of releases 1.0 to 1.4, the hand-off and the release sign-off
were not run here; the closing run m09 runs them.
