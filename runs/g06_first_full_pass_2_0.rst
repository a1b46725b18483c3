.. ==========================================================================
.. g06_first_full_pass_2_0.rst : first full pass of release 2.0
.. ==========================================================================

============================================
g06: First Full Pass of Release 2.0
============================================

1. Run
======

``make -k signoff-2_0 SIGNOFF_ARGS=--record`` on commit 6b3413c and later
(the sources of the first full pass; the later commits change documents,
runs and the picture rule only) built both 2.0 levels to GDS, ran the whole
sign-off command on each, slice first, recorded their figures, and ran the
own checks, the bench of release 2.0 on the RTL and the netlists and the
spare report. The slice's layout is that of run g03 with the gated held
word and the flow's scan-out share (run g05), and the top's that of run
g05. The RTL is that of commit 2c76893, which freezes it.

2. Sign-off
===========

The verdicts are listed in the following table.

================== ============== ==============================================
Configuration      Verdict        Checks
================== ============== ==============================================
``eq_slice_2_0``   SIGNOFF PASS   29 passed; not applicable: frozen, rebuilt,
                                  levels, faults, record
``diveq_top_2_0``  SIGNOFF FAIL   29 passed; failed: goals (power 195.48 mW
                                  against 194.4 mW); not applicable: frozen,
                                  rebuilt, faults, record
================== ============== ==============================================

A first run of the slice, before the held word was gated, failed its power
goal with 42.531 mW against 42.3 mW; the held word's 64 flip-flops took
0.40 mW of clock power at no data toggle. With the gate the slice reads
41.244 mW. That first run, and the one after it, also failed the record
check, which has no figures to compare until a run records them; this run
recorded both levels.

The figures of both levels are listed in the following table.

================================== ===================== =====================
Figure                             Slice                 Top
================================== ===================== =====================
setup slack, slow (ns)             +0.251                +0.449
hold slack (ns)                    +0.080                +0.091
workload power (mW)                41.244 (goal 42.3)    195.48 (goal 194.4)
static drop (% of supply)          0.11 (share 2.0)      0.55 (share 1.0)
clock skew, own registers (ns)     0.183                 0.176
synthesized cells                  16,549                19,549
placed cells                       21,379                27,919
die (um2)                          853,842               5,035,962
rate (kbaud)                       25,003                25,003
longest switch (cycles)            5,662                 5,662
lines, branches (own bench)        99.4%, 98.6%          99.6%, 98.6%
mutants, all and control           93.3%, 90.0%          90.0%, 85.0%
================================== ===================== =====================

The sign-off's excerpt of the slice::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS eq_slice_2_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off's excerpt of the top::

    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    FAIL  goals        2 of 3 items passed
            fail power_mw: 195.48 (at most 194.4)
    SIGNOFF FAIL diveq_top_2_0 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

The top misses its power goal by 1.08 mW (0.56%). Each slice counts with
the 41.24 mW of its own run, so the top's own logic and FIFOs take 30.5 mW,
where those of release 1.2 took 19.4 mW at 7.5 ns, or 21.9 mW scaled to
150 MHz. The difference is the top's new registers, most of them the MSE
monitor's carry-save stages and split adds, which placement shows to be
more than timing needs (1.3 ns of register-to-register slack, run g02).
Trimming them is the next change of the RTL, under the freeze's rule, with
this run as its reason. It was not made in this pass.

3. Own checks
=============

Every own check passed. Their results are listed in the following
table.

================================== ===========================================================
Check                              Result
================================== ===========================================================
four-state (RTL and final          XSTATE PASS on both
netlists)
loop bound and branch latencies    west to ``smp_valid`` 9, ``eq_valid`` to combiner 1, loop 7
(final netlists)                   cycles, equal for all four slices over 200 symbols each
utilization at the start           slice 52.0%, top strip 51.6% (whole core 41.5%)
flat timing on the sign-off's      func slow: setup +0.251, hold +0.184 ns; func fast: hold
parasitics                         +0.080 ns; insertion 3.322 to 3.687 ns (slow), skew 0.366
                                   ns (slow) and 0.218 ns (fast); shift passes at both corners
scan shift through every chain     chains of 3,994, 3,996, 4,000, 3,994 and 880 flip-flops
bench-2_0 (RTL)                    19 of 19: 17 runs and the padded workload and snapshots,
                                   with every assertion, 25,003 kbaud
bench-2_0-netlists                 10 of 10: five extra runs on the synthesized and final
                                   netlists with the FIFO check
spare report                       both levels pass; largest register distance 286.1 um at
                                   the top
================================== ===========================================================

4. Mutant survivors
===================

The survivors that the sign-off names are listed below; none has a new
test yet, and each is open.

* Slice 7: ``u_bank0_a``'s enable stuck at 1. The macro's output changes
  only on a read, and the read register loads only after one, so an extra
  access is not seen.
* Slice 26: ``u_crossing.core_held`` never reset. The held word is gated
  since this release, and the ring reads 0 while the core is in reset
  through ``running_synced``, so no port shows it.
* Slice 103 and 109 (control): ``u_taps.stream_valid`` stuck at 1 and the
  error take's count condition stuck at 1.
* Top 5: ``!full_scale[branch_p]`` stuck at 1 in the MSE's fresh delta;
  top 18: the nearest point's 4-QAM level; top 24: a slice's
  ``signs_agree`` never reset; top 95, 101 and 104 (control): a slice's
  ``tap_command`` never reset, ``readback_issue`` stuck at 1 and the taps'
  ``next_enable`` part condition stuck at 1.

5. Not run
==========

* The layouts of releases 1.0 to 1.4 were not built again. No script that
  they run changed; the shared files that changed (the Makefile, the own
  checks' make include, the floorplan check, CI) keep every 1.x recipe and
  result as before, and CI's lock, design and placement checks of 1.x
  pass.
* ``make handoff`` of release 2.0, the hand-off's flat netlist and the
  release sign-off (``--release``) were not run: release 2.0 is not
  released.
