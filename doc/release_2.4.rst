.. ==========================================================================
.. release_2.4.rst : release note of version 2.4
.. ==========================================================================

===================================
Diversity Equalizer: Release 2.4
===================================

1. Release
==========

Release 2.4 mends the readback of ``SNAP`` and ``TAP_STATUS``. Each
slice's ring node numbered every ``SNAP`` and ``TAP_SEL`` request from 1
to 15 and then 1 again, and took a request as done when the number that
the core last reported equaled it. After fourteen requests in a row that
the core does not report, the fifteenth got the reported number and read
as done at once. A new request now skips the number that the core last
reported, so it reads as done only once the core has reported it, for any
number of requests. Both levels are laid out anew from the sources in
``release_2_4/``. The specification's section 16 and the interface's
section 10 give the release's function, and section 18 of the integration
notes what changes for the integrator.

The changes from release 2.3, each with its reason:

- A new ``SNAP`` or ``TAP_SEL`` request takes the number after the last
  one, or the one after that where the first equals the number that the
  core last reported, as the ring last copied it (Specification, section
  16.2; design review F27). Runs ``snap_unreported`` and
  ``tap_unreported`` fail on release 2.3 and pass on 2.4, and the random
  request check judges every readback against what the core served.
- ``ID`` reads 0xD204 at the top and 0xE203 at every slice.
- The slice's scan chains keep the second stage of the core reset's
  synchronizer right after its first, which the first 2.4 layout had left
  at a chain's end (floorplan section 15; Y-3).
- Power recovery behind the slice's clock tree, and a routability target
  of 0.9 for the top's placer, bring the slice under its power goal and
  the top's global route to no edge over capacity (runs q02, q03).
- The ``VDD`` and ``VSS`` straps of each TopMetal2 pair of the top stand
  5.0 um apart in place of 3.0 um, as the kit's recommended rule TM2.bR
  asks beside a line wider than 5.0 um over more than 50 um (floorplan
  section 15; design review F28). The sign-off's rule check does not
  report that rule, so an own check measures it on the top's stream: 0
  markers (run r02), against 25 on the top of commit 849ab15 (run r01).

2. Closing run
==============

The closing run is m14: one clean ``make -k signoff`` of commit 8cfff02 in
a fresh clone with an empty build folder and an empty HOME, in 53 minutes.
Both levels give ``SIGNOFF PASS``, the slice with 30 checks and the top
with 31, and both compare their figures with the development run r02.
The routed DEFs equal r02's. Every own check passed, flat timing on the
hand-off's files, the request check and the check of rule TM2.bR among
them. ``signoff run --release`` passes on both levels, and ``make
handoff`` wrote release 2.4 from the clean commit. CI of the commit passed
in 15.6 minutes. Its record is ``runs/m14_closing_run_2_4.rst``.

The main figures of release 2.4 are listed in the following table beside
those of release 2.3. The sign-off figures are those of the development
run r02, which recorded them, and the closing run compared its own with
them.

===================================== ================= =================
Figure                                Release 2.3       Release 2.4
===================================== ================= =================
``ID`` of the top / slice             0xD203 / 0xE202   0xD204 / 0xE203
setup slack, slice / top (ns)         +0.238 / +0.465   +0.301 / +0.501
hold slack, slice / top (ns)          +0.093 / +0.094   +0.091 / +0.097
flat setup / hold (ns)                +0.180 / +0.093   +0.386 / +0.091
flat insertion, slow (ns)             3.869 to 4.278    3.595 to 4.094
flat skew, slow (ns)                  0.409             0.499
power, slice / top (mW)               41.92 / 192.39    42.00 / 193.07
static drop, slice / top (%)          0.14 / 0.55       0.13 / 0.43
synthesized cells, slice / top        16,489 / 21,767   16,623 / 21,758
top die (um2)                         5,084,384         5,084,384
top global-route overflow (edges)     2                 0
TM2.bR markers on the top             not measured      0
slice / top sign-off                  PASS / PASS       PASS / PASS
===================================== ================= =================

3. What changed for the integrator
==================================

The ports and their timing are those of release 2.3, and so are the
outlines of both levels and the slice's pins. The top's pins are placed
again by connectivity, on the same edges and layers. In each TopMetal2
pair of the top, ``VSS`` lies 11 um above ``VDD`` (9 um in 2.3), so both
rails' pin shapes move (Integration Notes, section 18.1). A hand-off of
2.4 written before the closing run of the new top, such as that of commit
735b4ff, holds the top with straps 3.0 um apart and is replaced. ``ID`` reads 0xD204
at the top and 0xE203 at every slice. ``SNAP`` and ``TAP_STATUS`` wait for
the core's report after any number of unreported requests. Both levels'
scan chains are stitched anew, so their patterns must be generated again.
``make handoff`` writes release 2.4 by default, from a clean commit
(Integration Notes, section 18).

4. Open items
=============

No locked limit was found to misstate the requirements. The items below
are known and stay open.

* The tops of the releases before 2.4 keep their TopMetal2 pairs 3.0 um
  apart and break rule TM2.bR once in every pair:
  ``diveq_top_2_0:drc:rule/TM2.bR``, 25 markers (run r01); the tops of 1.0
  to 1.4 and 2.1 to 2.3 were not measured.
* The top's mutation run lists survivor 1 (``u_slice2.u_taps.req_slot`` is
  never reset, in the slice's code) with no proof or argument.

* With ``core_clk`` stopped, which the specification forbids for commands,
  a number of ``SNAP`` or ``TAP_SEL`` writes that is a multiple of 14 (15
  before any report) can still read as done on the report of a request
  taken before the stop (Specification, section 16.2; design review Y-1).
  No bench run stops the clock across that many writes.
* The sign-off's mutation run lists survivor 107 of the slice, which the
  burst case of the request check kills at a core period of 13.3 ns but
  not at 6.666 ns, and 90, 103 and 110 as in release 2.2. The top's
  survivors 24, 94 and 100 lie in the slice's code, as in release 2.3.
* The slice's power margin of 0.3 mW is of the size of the spread between
  layouts of the same netlist (run q03).
* A ``SNAP`` that replaces an armed one exactly seven edges into the
  update's round leaves that update without a copy (T-4).
* A late loss of the crossfade's target has no run of its own (design
  review U-4), and after a loss of the target the carrier stays on the
  lost branch until the switch back (U-9).
* After a cold start with the preferred branch dead, the fade state holds
  the unconverged standby, as in every release (K-3, U-5).
* The period, torn-copy and capture benches of release 2.1 were not
  carried to 2.2 to 2.4.
* The top's DRC and LVS treat the slices and SRAMs as black boxes, and the
  DRC does not check metal density.
