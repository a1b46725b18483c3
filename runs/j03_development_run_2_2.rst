.. ==========================================================================
.. j03_development_run_2_2.rst : development run of release 2.2
.. ==========================================================================

=============================================
j03: Development Run of Release 2.2
=============================================

1. Run
======

On commit c2c4a77 the development build ran ``make -k signoff-2_2
SIGNOFF_ARGS=--record``: the 2.2 slice to GDS, its sign-off (14 minutes),
the slice's views for the top written from its sign-off one corner a
session, the 2.2 top to GDS and its sign-off (20 minutes), then the own
checks, the bench on the RTL and on the netlists and the spare reports.
The routed 2.0 levels that the frozen checks start from were those of this
build (top DEF 9fc312c3, as run m09). The run wrote 20 figures of the
slice and 21 of the top to ``runs/signoff.csv``.

2. Sign-off
===========

``eq_slice_2_2`` gave ``SIGNOFF PASS`` with 30 checks. ``diveq_top_2_2``
passed 30 checks and failed one:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 195.28 (at most 194.4)
   SIGNOFF FAIL diveq_top_2_2 (not signed off): 30 passed; failed: goals

The goal now stands in ``signoff/pending`` with its cause (run j02), so
the same run gives ``SIGNOFF OPEN``. The figures are listed in the
following table beside those of release 2.0 (run m09) and the 2.1 top (run
m10).

================================== ================= =================
Figure                             2.0 / 2.1 (m09,   2.2 (j03)
                                   m10)
================================== ================= =================
slice setup / hold, slow (ns)      +0.279 / +0.092   +0.238 / +0.093
top setup / hold, slow (ns)        +0.439 / +0.101;  +0.284 / +0.097
                                   2.1 +0.356
slice power (mW)                   41.65             41.92
top power (mW)                     192.88; 2.1       195.28 (goal 194.4)
                                   192.90
static drop, slice / top (%)       0.13 / 0.51       0.14 / 0.46
synthesized cells, slice / top     16,549 / 19,226   16,489 / 21,717
die, top (um2)                     5,023,856         5,084,384
global-route overflow, top (edges) 6                 0
lines / branches, slice (%)        -                 99.4 / 98.6
lines / branches, top (%)          99.7 / 97.9       99.7 / 97.6
mutants all / control, slice (%)   93.3 / -          96.7 / 80.0
mutants all / control, top (%)     96.7 / 90.0       86.7 / 80.0
rate (kbaud)                       25,003            25,003
================================== ================= =================

The top's worst setup path is ``scan_out[3]``, the port path of a north
scan chain, as in releases 2.0 and 2.1. The top's global route ends with no
edge over capacity, where release 2.0 kept 6. The slice keeps the ports,
pins, pin order and outline of release 2.0, and the top its ports.

3. Own checks
=============

Four-state, loop and branch latencies, starting utilization and scan shift
through every chain passed on the final netlists of both levels. The
bench passed 33 of 33 runs on the RTL (the run list of the commit, before
``snap_wrap``) and 40 of 40 on the synthesized and final netlists. Both
spare reports passed. Flat timing did not run: it reads the hand-off's
files, and the hand-off stopped on the top's failing verdict. The
hand-off now goes on from a verdict that is open on the pending list alone
and names the open items in its output and manifest, so the closing run
gives the flat figures.

4. Mutant survivors
===================

The slice's draw left 90 (``snap_toggle`` never reset), 101 (bit 3 of the
sequence number's increment stuck at 1), 104 and 110. The top's draw left
24, 94 (``tap_command`` never reset), 100 and 101 (bit 1 of the increment's
operand stuck at 0, in ``u_slice1``). The run ``snap_wrap``, added after
this run, fails on both 101s applied by hand to copies of the RTL. 104, 110
and 24 are the mutants 103, 109 and 24 of release 2.0 on code that 2.2
keeps, which ``make check-survivors`` proved equivalent under the
specification's bounds at commit 9ec6afd; the proofs were not run on 2.2.
90 and 94 leave a register without reset that is loaded in every cycle or
whose first value the core's discard window after a reset absorbs, and 100
loads a lane register in every cycle that is read only after an issue.
They are argued equivalent at the ports, not proved.
