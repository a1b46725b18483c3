.. ==========================================================================
.. n02_document_probes.rst : outcomes measured for the documents
.. ==========================================================================

=============================================
n02: Outcomes Measured for the Documents
=============================================

1. Runs
=======

The specification, the interface and the integration notes of release 2.2
were read against the design, and every outcome that they left open or
stated wrongly was measured before its text was written (design review,
section 13). The measurements are simulations of the RTL of release 2.2
(``release_2_2/rtl``) and of release 2.0 (``release_2_0/rtl``) at commit
e797e1a: the project's bench with probe modules bound into the design,
and small testbenches of their own that aim ring writes at chosen core
edges and sweep the ring phase over every core phase. The probe files and
logs were throw-away and are not in the repository. Each probe printed an
edge whose place is known (the edges of the latency table of specification
section 12.3, the start edge 70 of section 14.2, the reset stages) to show
that it counts as the specification does. Every bench run that carried a
probe still ended in ``BENCH PASS``.

2. Feeder and latency
=====================

The first symbol of the 2.0 feeder depends on when the traffic starts.
With samples from the release, the pointers stay at ``C - D`` and the
queued pairs are read first, far behind their writes. The 2.2 feeder reads
every symbol at the same distance.

================================== ======================= ==================
Case (full rate)                   First symbol, u_west to Later symbols
                                   feeder sample valid
================================== ======================= ==================
2.0, traffic from edge 5           58 to 63                58 to 63
2.0, traffic from edge 66          9                       9
2.0, from edge 66, paused          9                       8 after the pause
2.2, 12 start phases, skews 1-4    8                       8
================================== ======================= ==================

A delay written before the start gave the first read (the FIFO taking it)
five edges after the core's copy took the delay on 2.0, with traffic or
paused, and 4 to 9 edges at full rate on 2.2, where no start comes while
no sample arrives. The slice's input register takes the feeder's sample
valid one edge later, and the filter output follows 12 to 17 cycles after
it, by the step counter's phase. From the west port register to the east
port the latency reached 31 cycles on 2.2 in ``deskew_deep`` (1,800
symbols), so the bound of specification section 14.2 is 31, not 30.

3. Slice
========

An epoch takes E and ``mu`` at the first edge of the round of its first
symbol, from the copy as it stood before that edge: of 90 writes of
``STEP`` and ``EPOCH``, every copy one edge or more before the round was
taken and none at or after its first edge. A ``SNAP`` was copied with
update J when the slice's configuration copy took it at most six edges
after the first edge of the round of J + 6 (63 of 63) and with the next
update from seven edges on (23 of 23). The copy came 15 core edges after
the ring edge of word 3 in all 84 writes and 341 bench writes. A second
``SNAP`` that replaced an armed one at exactly seven edges left update J
without a copy in 8 of 8 tries. A working-set request was served 2 to 7
cycles after the core took it, by its tap, and returned the old set up to
the first edge of the first round filtered with the new set and the new set
after it (426 requests). Releases 2.0 and 2.2 gave the same figures.

4. Resets, shift mode and monitors
==================================

After a ring reset the ring logic left reset at the fourth ring edge after
the rise of ``ring_rst_n`` and the busy flag of every node fell at the
sixth, at every release offset from 10 ns before an edge to 20 ns after
it. A rise at the same instant as an edge was taken at that edge or
at the next, by the simulator's order of events. The copies took the
reset values at the third core edge after the flag fell, and in
``test_mode`` the flag fell at the second ring edge. For the shift mode,
both orders of reset assertion and ``test_mode`` were run from a random
start state, seven runs of ``snap_ring_reset``, each passing, and the whole
state one cycle before the release equalled that of a start from unknown
values (6,702 variables).

``QAM`` changes at edges -4 to 0 of a symbol acted on it and those at 1 to
4 did not; ``LEAK`` changes up to edge 10 acted on both monitors, one at
edge 11 on branch 1 only. An update in flight at an MSE restart was dropped
or applied after it, at every pipeline position, for both averages (72
runs). A standby delay change from 0 to 300 or 509 soon after a core reset
wrapped the pointer, read words never written, set no overrun flag, and
left the branch's averages unknown in simulation until the next restart.

5. Switch bound
===============

The terms of the switch bound were traced on the same runs. The filter
output to the state register took 16 edges on every symbol. The FIFO term
is ``3 x 510`` cycles, since the first faded sample can be the first of
its pair on the delayed branch. The standby's recovery counts from the
hold, up to 20 symbols after the first faded evaluation. The corrected
bounds are listed in the following table.

============ ========================== ==========================
Release      Stated before              Measured terms give
============ ========================== ==========================
2.0, 2.1     26,733 cycles              25,165 cycles
2.2          38,765 cycles              38,889 cycles
============ ========================== ==========================

Reasoning on the same terms found that a loss of the branch that a running
crossfade makes active is not held off the active's training, and that at
``LEAK`` 11 the switch back can exceed 50,000 cycles (design review T-2).
No run of this record shows that case; release 2.3 adds the run.

6. Not run
==========

No probe ran on a netlist, so the seventh ring edge and the fourth core
edge of a synchronizer that misses are inferred, not seen. The MSE restart
of release 2.0 and a long delay change after a core reset in traffic were
read from the RTL, not simulated. The shift mode was entered by a random
state rather than by shifting the chains.
