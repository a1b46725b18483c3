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
