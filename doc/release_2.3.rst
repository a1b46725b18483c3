.. ==========================================================================
.. release_2.3.rst : release note of version 2.3
.. ==========================================================================

===================================
Diversity Equalizer: Release 2.3
===================================

1. Release
==========

Release 2.3 mends the switch of the top in three cases and signs off the
top at its power goal. A loss of the branch that a running crossfade makes
active let the active train on the blended decisions, and at ``LEAK`` 11
the switch back could take more than 50,000 cycles. A crossfade could
start into a standby lost some symbols earlier, while its slow average
still read converged. A standby delay that the feeder applied at either
edge of a starting evaluation moved the target's samples under the
crossfade. The top is laid out anew from the sources in ``release_2_3/``
with the floorplan, pins, constraints and scripts of the 2.2 top, and with
clock trees built from smaller cells. The slice is that of release 2.2.
The specification's section 15 and the interface's section 9 give the
release's function, and section 17 of the integration notes what changes
for the integrator.

The changes from release 2.2, each with its reason:

- A branch is held off its training, and measured against its own nearest
  point, while the other branch of its carrier has weight in the blend and
  its slow or fast figure exceeds ``FADE_THR``. The active is thus held
  within 20 symbols of a loss of the crossfade's target, and the switch
  bound of 38,889 cycles holds for that case too (Specification, section
  15.2; design review T-2).
- Every start needs the standby's fast figure not above ``FADE_THR``
  besides ``Ms < CONV_THR`` (section 15.3; U-1).
- The feeder applies a standby delay at neither edge of an evaluation of
  its carrier, so a restart of the standby's averages and a start never
  meet (section 15.3; U-2).
- The top's clock trees leave out ``sg13g2_buf_16`` and ``sg13g2_buf_8``,
  which the tree builder had chosen for most sink clusters, and the top's
  workload power falls from 195.28 to 192.39 mW (runs n01, n03).
- ``ID`` reads 0xD203 at the top; the slices read 0xE202 as before.
- The specification, the interface and the integration notes were read
  against the design, and every statement found false or missing was set
  right from measurements on the RTL (design review section 13, run n02).

2. Closing run
==============

The closing run is m12: one clean ``make -k signoff`` of commit 0c296a5 in
a fresh clone with an empty build folder and an empty HOME, in 48 minutes.
The 2.2 slice gives ``SIGNOFF PASS`` with 30 checks and the 2.3 top with
31. Both compare their figures with the development run n03, and the
routed DEFs equal n03's. Every own check passed, flat timing on the
hand-off's files among them. ``signoff run --release`` passes on the top,
as it did on the same slice in run m11. ``make handoff`` wrote release 2.3
from the clean commit. CI of the commit passed in 11.8 minutes. Its record
is ``runs/m12_closing_run_2_3.rst``.

The main figures of release 2.3 are listed in the following table beside
those of release 2.2. The sign-off figures are those of the development
run n03, which recorded them, and the closing run compared its own with
them.

===================================== ================= =================
Figure                                Release 2.2       Release 2.3
===================================== ================= =================
``ID`` of the top / slice             0xD202 / 0xE202   0xD203 / 0xE202
setup slack, slice / top (ns)         +0.238 / +0.284   +0.238 / +0.465
hold slack, slice / top (ns)          +0.093 / +0.097   +0.093 / +0.094
flat setup / hold (ns)                +0.084 / +0.093   +0.180 / +0.093
flat insertion, slow (ns)             3.185 to 3.544    3.869 to 4.278
flat skew, slow (ns)                  0.359             0.409
power, slice / top (mW)               41.92 / 195.28    41.92 / 192.39
static drop, slice / top (%)          0.14 / 0.46       0.14 / 0.55
synthesized cells, slice / top        16,489 / 21,717   16,489 / 21,767
top die (um2)                         5,084,384         5,084,384
top global-route overflow (edges)     0                 2
top sign-off                          OPEN (power)      PASS
===================================== ================= =================

3. What changed for the integrator
==================================

The ports, their timing, the top's outline and pins and the slice are
those of release 2.2. ``ID`` reads 0xD203 at the top. A ``FORCE`` waits
while the standby's fast figure exceeds ``FADE_THR``, and a ``DESKEW``
write for the standby waits out the edges of an evaluation. The switch
bound of 38,889 cycles under the threshold conditions of specification
section 14.3 now covers a loss of the crossfade's target. The top's clock
insertion delay grows by about 0.7 ns, which its Liberty views carry, and
the scan patterns of the top must be generated again. ``make handoff``
writes release 2.3 by default, from a clean commit (Integration Notes,
section 17).

4. Open items
=============

No locked limit was found to misstate the requirements. The items below
are known and stay open.

* The top's global route ends with 2 edges one track over capacity, where
  the 2.2 top had none; the detailed route is clean and the sign-off's
  routing check passes.
* Mutant survivors of the top, 24, 94 and 100, lie in the slice's code:
  24 is proved equivalent on release 2.0 at commit 9ec6afd, 94 and 100 are
  argued equivalent at the ports.
* A late loss of the crossfade's target, whose hold applies after the
  swap, has no run of its own (design review U-4), and after a loss of the
  target the carrier stays on the lost branch until the switch back (U-9).
* After a cold start with the preferred branch dead, the fade state holds
  the unconverged standby, as in every release (K-3, U-5).
* The sequence numbers of ``SNAP`` and ``TAP_SEL`` repeat after 15
  requests that report nothing, and a ``SNAP`` that replaces an armed one
  exactly seven edges into the update's round leaves that update without a
  copy (T-4).
* The period, torn-copy and capture benches of release 2.1 were not
  carried to 2.2 and 2.3.
* The top's DRC and LVS treat the slices and SRAMs as black boxes.
