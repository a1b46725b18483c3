.. ==========================================================================
.. release_2.2.rst : release note of version 2.2
.. ==========================================================================

===================================
Diversity Equalizer: Release 2.2
===================================

1. Release
==========

Release 2.2 mends three faults of release 2.1 that were found at the ports
against the documents: a standby delay above about 490 samples overran the
deskew FIFO after a feeder start with samples queued, a sudden loss of the
active branch at ``LEAK`` 9 to 11 left the standby unconverged so that no
fade switch came, and the ring's readback was wrong after a reset of the
other clock domain. It is a new layout of both levels from the sources in
``release_2_2/``, with the floorplan, scripts, constraints and settings of
release 2.0. The specification's section 14 and the interface's section 8
give the release's function, and section 16 of the integration notes what
changes for the integrator.

The changes from release 2.1, each with its reason:

- Until its start the feeder points at the newest pair that both branches
  have counted, and it starts at an edge that completes a pair, so no
  sample waits beyond its delay at full rate and ``D`` up to 509 sets no
  overrun flag (Specification, section 14.2; design review F20, K-1).
- Each MSE monitor keeps a fast average with a leak of 3 beside its own.
  While the active branch's fast or slow figure exceeds ``FADE_THR`` the
  standby is held and measured against its own nearest point, so a sudden
  loss reaches its training for at most 20 symbols; the switch bound is
  38,889 cycles for every ``LEAK`` and ``HOLDOFF`` under the threshold
  conditions of section 14.3 (F21). A first plan that held the standby on
  each decision that differed from its own point was dropped before any
  layout, since a slipped or rotated standby would then look converged
  (K-2).
- The slice's request channel (sequence numbers and command toggles of
  ``SNAP`` and ``TAP_SEL``) is cleared by the core reset at both ends and
  kept through a ring reset, the ring sees every core reset through a reset
  synchronizer on ``ring_clk``, an armed copy needs its slot in the core's
  configuration, and the held core values of slice and top keep their value
  through a core reset (Specification, section 14.4; F22 to F26, which
  close Q-1 and Q-2 of release 2.1).
- ``ID`` reads 0xD202 at the top and 0xE202 at every slice.
- The ECO and metal-only stages of releases 1.1, 1.4 and 2.1, and the
  layouts of releases 1.2 and 1.3, whose top keeps the pins of the 1.1 ECO,
  are outside the build and CI. Their files stay in the tree and run at
  commit 9ec6afd.

2. Closing run
==============

The closing run is m11: one clean ``make -k signoff`` of commit d791c9d in
a fresh clone with an empty build folder and an empty HOME, in about 55
minutes. The slice gives ``SIGNOFF PASS`` with 30 checks and the top
``SIGNOFF OPEN``: 30 checks pass and its power goal is open on the pending
list. Both compare their figures with the development run j03, and the
routed DEFs equal j03's. Every own check passed, flat timing on the
hand-off's files among them. ``signoff run --release`` passes on the
slice; the top cannot pass the release bars while its goal is open.
``make handoff`` wrote release 2.2 from the clean commit, with a manifest
that names the top's sign-off as open. CI of the commit passed in 13.6
minutes. Its record is ``runs/m11_closing_run_2_2.rst``.

The main figures of release 2.2 are listed in the following table beside
those of release 2.1 (run m10). The sign-off figures are those of the
development run j03, which recorded them, and the closing run compared its
own with them.

===================================== ================= =================
Figure                                Release 2.1 (m10) Release 2.2
===================================== ================= =================
``ID`` of the top / slice             0xD201 / 0xE200   0xD202 / 0xE202
setup slack, slice / top (ns)         +0.279 / +0.356   +0.238 / +0.284
hold slack, slice / top (ns)          +0.092 / +0.101   +0.093 / +0.097
flat setup / hold (ns)                +0.141 / +0.100   +0.084 / +0.093
flat insertion (ns)                   3.157 to 3.613    3.185 to 3.544
flat skew, slow (ns)                  0.456             0.359
power, slice / top (mW)               41.65 / 192.90    41.92 / 195.28
static drop, slice / top (%)          0.13 / 0.51       0.14 / 0.46
synthesized cells, slice / top        16,549 / 19,248   16,489 / 21,717
top die (um2)                         5,023,856         5,084,384
top global-route overflow (edges)     6                 0
rate (kbaud)                          25,003            25,003
longest switch (cycles)               -                 24,755 (sudden
                                                        loss, ``LEAK`` 11)
===================================== ================= =================

3. What changed for the integrator
==================================

The ports, their timing and the slice's outline and pins are those of
release 2.0. The top's outline grows to 3,202.56 x 1,587.6 um with the
larger netlist, since its floorplan keeps the starting utilization, and its
pins follow it. ``ID`` reads 0xD202 at the top and 0xE202 at each slice.
The feeder now starts on the newest pair, so the first soft symbols after a
reset come from later samples than in release 2.1. ``FADE_THR``,
``CONV_THR`` and ``HYST`` must meet the conditions of specification section
14.3 for the switch bound of 38,889 cycles. A core reset of any width is
seen by the ring, and requests written while ``TAP_STATUS`` bit 15 reads 0
or before a ring reset must be written again. ``make handoff`` writes
release 2.2 by default, from a clean commit, and its manifest names the
top's open power goal (Integration Notes, section 16).

4. Open items
=============

No locked limit was found to misstate the requirements. The items below
are known and stay open.

* The top's workload power is 195.28 mW against the goal of 194.4 mW
  (``signoff/pending``; run j02). The fast averages and the feeder's start
  logic add about 0.8 mW with their clock tree, and the four slices read
  0.27 mW each above the 2.0 slice's layout. Two attempts are recorded; no
  third was made in this release.
* Mutant survivors of run m11: slice 90, 104 and 110, top 0, 4, 24, 94
  and 100. The proofs of slice 104 and 110 and top 24 ran on release 2.0
  at commit 9ec6afd, not on 2.2; slice 90 and top 0, 94 and 100 are argued
  equivalent at the ports; top 4, the fast average's update kept at a
  full-scale set of the average, has no killing test and no proof. Both
  survivors 101 of run j03 are killed by the run ``snap_wrap``.
* The sequence numbers of ``SNAP`` and ``TAP_SEL`` repeat after 15
  requests that report nothing.
* After a cold start with the preferred branch dead, the fade state holds
  the unconverged standby, as in every release (design review K-3).
* The period, torn-copy and capture benches of release 2.1 were not
  carried to 2.2.
* The top's DRC and LVS treat the slices and SRAMs as black boxes.
* A loss of the branch that a running crossfade makes active is not
  covered by the hold: the active trains on the blended decisions until the
  swap, and at ``LEAK`` 11 the switch back can take more than 50,000 cycles
  (specification section 14.3, design review T-2).
