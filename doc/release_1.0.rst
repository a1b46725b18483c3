.. ==========================================================================
.. release_1.0.rst : release note of version 1.0
.. ==========================================================================

===================================
Diversity Equalizer: Release 1.0
===================================

1. Release
==========

Release 1.0 hands ``diveq_top`` and its hardened slice ``eq_slice`` to chip
integration. Release 1.0 is commit 14479db. Its RTL is that of commit
8a2c636, and its constraints and flow are those of commit 8ad039c, from
which the closing run was made. After 8ad039c only documents, run records
and a script outside ``make signoff`` changed. A clean
``make -k signoff`` of that source gives ``SIGNOFF PASS`` at
both levels, and the project's own checks pass in the same run.
``make handoff`` then writes the views that section 3 lists.

2. Closing run
==============

The closing run is m04, a clean ``make -k signoff`` of commit 8ad039c. It
gave ``SIGNOFF PASS`` for ``eq_slice`` (30 checks) and ``diveq_top`` (31
checks), and its record check found the figures that run m03 had recorded
from the same sources. The main figures are listed in the
following table.

===================================== ===================== =====================
Figure                                eq_slice              diveq_top
===================================== ===================== =====================
die (um)                              1,497.12 x 544.32     3,059.52 x 1,459.08
die area, goal (um2)                  814,912, 827,000      4,464,084, 4,540,000
starting utilization                  52.0%                 52.0% (strip)
setup slack, slow (ns)                +0.424                +0.704
hold slack (ns)                       +0.083                +0.052
static drop (%)                       0.14                  0.15
power (mW)                            41.8                  192.0
===================================== ===================== =====================

``signoff run --release`` on the databases of m04 gave ``SIGNOFF PASS``
at both levels with the release bars applied (30 checks for the slice, 31
for the top).

Flat timing across both levels, from the sign-off's extracted parasitics,
gives a setup slack of +0.429 ns at the slow corner and a hold slack of
+0.074 ns at the fast corner. The core clock's flat insertion delay is
3.02 to 3.40 ns and its skew 0.378 ns at the slow corner. The workload holds
22,222 kbaud on the slower carrier, and the forced and the fade-triggered
switch end after 1,300 and 2,459 cycles, on the RTL and on the routed
netlists of both levels.

3. Views
========

``make handoff`` writes, from the databases of a passing ``make signoff``,
the GDS of both levels (the top merged with the slice), the LEF abstracts,
the slice's Liberty at the slow, typical and fast corners, the routed
netlists, the SPEF of each corner, the SDC of each mode, the flat netlist
of the whole design and a manifest with the size, checksum and commit of
each file. The integration notes (section 2) describe each view.

4. Open items
=============

``signoff/pending`` is empty. The items below are known and stay open.

* The slice's global route ends with two gcell edges one track each over
  the derated Metal2 capacity at the end of one SRAM channel. Detailed
  routing is clean.
* The top's DRC and LVS treat the slices and SRAMs as black boxes. The
  slice has its own passing runs.
* The MACS = 2 build runs on the RTL only.
* Six mutants survive. Each has an argument from the RTL in the
  verification plan (section 8), and none was proved formally.
