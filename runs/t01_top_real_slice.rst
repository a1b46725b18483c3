.. ==========================================================================
.. t01_top_real_slice.rst : top floorplan and placement on the routed slice
.. ==========================================================================

=====================================================
t01: Top Floorplan and Placement on the Routed Slice
=====================================================

1. Run
======

``make place-diveq_top`` placed the top against the views that the slice's
own flow wrote from the routed slice (``build/eq_slice/abstract/``). The
top's placement had run before against a stand-in abstract of
1,550.40 x 623.70 um. The RTL was that of ``ca8fd2a``, with the combiner
change of ``d5dc4f5`` in it, and the layout changes of the top were not yet
committed.

2. Cause
========

The slice's own flow widened the slice to 1,632.00 um, so the stand-in's die
no longer held two columns. Three more things were wrong with the old
floorplan on the real slice:

* With a 30.00 um vertical channel the mirrored east column puts its Metal4
  pins at x = 1,679.76 + (1,632.00 - p), which is half a 0.48 um track off
  the grid wherever the west column's pins are on it.
* The strip height was a fixed 283.5 um, chosen for the old width. On the
  wider core it would have left the strip at 46.0%.
* The flip-flops were not swapped for scan flip-flops and no chain was
  stitched.

3. Fix
======

The floorplan now reads the slice outline from its LEF as before, and in
addition:

* The vertical channel is 30.24 um (63 tracks), so both columns' pins are
  on the track grid. The horizontal channel stays at 30.00 um.
* The strip is sized from the synthesized cell area at 52% beside the
  FIFOs, in whole rows, which gives 71 rows (268.38 um).
* The flip-flops are swapped after the floorplan, and the five chains are
  stitched by location after the first global placement, through the
  slices' own chains.

4. Before and after
===================

The two placements are compared in the following table (slow corner for
setup, fast corner for hold, ideal clocks).

================================ ==================== ====================
Figure                           stand-in slice       routed slice
================================ ==================== ====================
slice outline (um)               1,550.40 x 623.70    1,632.00 x 623.70
die (um)                         3,166.56 x 1,614.06  3,329.76 x 1,598.94
vertical channel (um)            30.00                30.24
strip (um)                       283.50 (75 rows)     268.38 (71 rows)
synthesized cells                15,338               14,962
strip use as synthesized         51.1%                51.0%
scan flip-flops                  none                 2,265 in 5 chains
placed cells                     not counted          17,946
setup WNS (ns)                   -0.097               +0.702
setup TNS (ns)                   -2.681               0.000
hold WNS (ns)                    -0.621               -0.541
================================ ==================== ====================

Hold is repaired after the clock tree, so the placed hold figure is only a
measure of what the repair will face. The worst recovery path, the core
reset's distribution from ``u_core_reset.stage4``, now meets with 1.35 ns.

5. Combiner inputs
==================

The outputs of the north slices cross the south slice's feedthroughs before
they reach the combiner, and the combiner's input registers used to be
loaded through an enable formed from both ``eq_valid`` bits. With the RTL of
``d5dc4f5`` these registers take ``eq_valid`` and ``eq_data`` in every cycle
with nothing in front. On the routed layout the worst path through
``u_slice1/eq_valid`` or ``u_slice3/eq_valid`` has 4.97 ns of slack and the
worst through their ``eq_data`` 4.08 ns, at the slow corner.

6. Not checked
==============

The placed slack is timed by the slices' Liberty views. The flat timing
comes with run t03.
