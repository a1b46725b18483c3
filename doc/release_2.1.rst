.. ==========================================================================
.. release_2.1.rst : release note of version 2.1
.. ==========================================================================

===================================
Diversity Equalizer: Release 2.1
===================================

1. Release
==========

Release 2.1 lets the chip program the block over the ring while
``core_clk`` is stopped and start the core clock afterwards, the usual
bring-up order, which the power change of release 2.0 did not allow. It is
a metal-only change of the routed 2.0 top on its spare cells, and the slice
is that of release 2.0, unchanged. The specification's section 13 and the
interface's section 7 give the release's function, and section 15 of the
integration notes what changes for the integrator.

The changes from release 2.0, each with its reason:

- The core bridge's configuration copy is also clocked at phase 24 of its
  free-running count and in a cycle in which a command toggle arrives, both
  with the synchronized busy flag low. Configuration written with
  ``core_clk`` stopped is in the copy by the 64th core edge after the clock
  starts and before any command written after it acts. With ``core_clk``
  running, every output and register equals release 2.0's on every edge,
  but for ``ID`` (Specification, sections 13.2 and 13.3).
- ``ID`` of the top reads 0xD201, so that software can tell which clock
  rule applies (review H-3).
- The rule of three core periods within one ring period stays for ring
  writes and resets with ``core_clk`` running, and is stated for the slices
  too (review H-1). Commands are written and ring resets applied with
  ``core_clk`` running, and ``core_clk`` must not start during a ring write;
  the interface states the outcomes otherwise (reviews H-2, E-1 to E-7).
- The change is a make stage on the routed 2.0 top of run m09 (DEF
  9fc312c3): new functions at the copy gate's enable and ``ID`` bit 0,
  found by their function and proved, synthesized in the spare kinds within
  a budget, mapped onto 8 spares, timed on placement wires before any route,
  then wired with 22 nets routed and every other net held (run h01).
- The top's sign-off reads the slice through views written from the
  slice's signed-off layout and parasitics, one corner a session, as the
  hand-off writes them (finding F17), and the flat check reads the
  hand-off's own files (finding F18).
- The bench and model take patches of their own on the locked 2.0 sources:
  six runs that stop ``core_clk``, the copy assertion on the 2.1 rule, a
  core period sweep with a copy timing check, the torn copy on the netlists
  with delays, one capture pulse from a scan-loaded state, a lockstep check
  against release 2.0, and proofs of five mutant survivors of release 2.0
  (Verification Plan, section 14).

2. Closing run
==============

The closing run is m10: one clean ``make -k signoff-all`` of commit
991db19 in a fresh clone with an empty build folder and an empty HOME, in
177 minutes. It signs off the eleven configurations of releases 1.0 to 2.1,
each comparing its figures with those recorded before (the 2.1 top's in the
development run h02), with the routed DEFs of releases 1.0 to 2.0 equal
byte for byte to those of run m09, and runs every own check. ``signoff run
--release`` passes on the 2.1 top on the run's databases, and ``make
handoff`` wrote release 2.1 from the clean commit. CI of the commit passed
in 19.3 minutes. Its record is ``runs/m10_closing_run_2_1.rst``.

The main figures of release 2.1 are listed in the following table beside
those of release 2.0 (run m09).

===================================== ================= =================
Figure                                Release 2.0 (m09) Release 2.1 (m10)
===================================== ================= =================
``ID`` of the top                     0xD200            0xD201
setup slack, slice / top (ns)         +0.279 / +0.439   +0.279 / +0.356
hold slack, slice / top (ns)          +0.092 / +0.101   +0.092 / +0.101
flat setup / hold (ns)                +0.177 / +0.100   +0.141 / +0.100
flat insertion (ns)                   3.157 to 3.613    3.157 to 3.613
flat skew, slow (ns)                  0.456             0.456
power, slice / top (mW)               41.65 / 192.88    41.65 / 192.90
static drop, slice / top (%)          0.13 / 0.51       0.13 / 0.51
cells added, removed, moved, resized  -                 0, 0, 0, 0
nets rerouted                         -                 22
spares used / left (top)              - / 439           8 / 431
masks made again                      -                 9
rate (kbaud)                          25,003            25,003
===================================== ================= =================

The top's setup slack reads 0.083 ns less on the same path, which the
change does not touch, because the 2.1 configuration reads the slice
through views written from its signed-off layout and parasitics (finding
F17). The flat figure of release 2.0 is that of the project's constraints
read on the flat design; the flat check of 2.1 reads the hand-off's
constraints, and the hand-off gave +0.141 ns for release 2.0 too (finding
F18).

3. What changed for the integrator
==================================

A part that reads ``ID`` 0xD201 takes configuration written over the ring
while ``core_clk`` is stopped, so the chip may program the block and then
start the core clock. ``core_clk`` must not start during a ring write,
commands are written and ring resets applied with it running, and while it
runs during ring writes three of its periods must be shorter than one ring
period. The ports, pins, outline, grid, placement, clock tree and scan
chains are those of release 2.0; 9 masks are made again (Metal1 to Metal5,
Via1 to Via4), and the scan patterns are generated again. ``make handoff``
writes release 2.1 by default, from a clean commit, with the slice's views
of release 2.0 unchanged, the change list and the mask list;
``HANDOFF_RELEASE=2.0`` and the earlier releases write their own
(Integration Notes, section 15).

4. Open items
=============

No item is pending, and no locked limit was found to misstate the
requirements. The items below are known and stay open.

* Slice survivor 26 of the 2.0 mutant draw differs from the slice under the
  specification's clocks, through two faults of the 2.0 slice that its
  proof found (design review Q-1 and Q-2): a ``SNAP`` written after a ring
  reset can read 0 before its copy, and a core reset pulse between two ring
  edges can leave ``SNAP`` armed with no copy made. The slice keeps its
  layout, so both stay open. The five other survivors are proved
  equivalent under the specification's bounds.
* The top's own setup margin is +0.356 ns, given up from +0.439 ns to the
  exact slice views of F17; the flat +0.141 ns is unchanged.
* The top keeps the 6 global-route overflow edges of release 2.0, each one
  track over, with detailed routing clean.
* The copy timing check measures from the clock ports, and that no copy
  tears at 13.3 ns on the netlists rests on an argument about the
  synchronizer (Verification Plan, section 14.6).
* The capture difference is shown on forced states; the 2.1 patterns are
  for the chip's test flow to generate.
* No mutant of the sign-off's draw falls on the new terms, which hand
  mutants cover; the qualifier-only mutant is equivalent at the ports and
  only the lockstep check's gate comparison sees it.
* The top's DRC and LVS treat the slices and SRAMs as black boxes.
