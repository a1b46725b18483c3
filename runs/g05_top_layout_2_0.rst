.. ==========================================================================
.. g05_top_layout_2_0.rst : floorplan, overflow and timing of the 2.0 top
.. ==========================================================================

==========================================================
g05: Floorplan, Overflow and Timing of the Release 2.0 Top
==========================================================

1. Start
========

The 2.0 top holds four 512x32 FIFOs, 220 um high, under the branch columns,
and a strip sized for 52% of its cells. Release 1.x missed the rule of no
global-route overflow in carrier 0's stretch (116 edges), and release 2.0
holds the top to it. The figures below are the flow's own, at the slow
corner for setup and the fast corner for hold, with the parasitics of run
g04. Each full run takes about a minute at eight threads and repeats
exactly.

2. Attempts
===========

Three engineers' rounds of attempts are listed in the following table,
each as edges over capacity at placement, at the first route and after the
repair on global routes.

===== ================================================ ============ =============== ==============
Run   Change                                           Edges        Routed setup /   Spare reach
                                                                    hold (ns)
===== ================================================ ============ =============== ==============
i0    1.4 RTL, 1.3 slice views, first floorplan        15 / 70 / 48 +0.309 / +0.081 not checked
i1    2.0 RTL, 1,644 um slice, strap gaps where the    1 / 9 / 51   +0.147 / +0.067 not checked
      sample buses cross
c0    1,572 um slice, committed scripts                2 / 23 / 14  +0.227 / +0.084 not checked
c3    strap gaps at the new strap columns and at       0 / 4 / 1    +0.151 / +0.076 not checked
      2,280.96 um
c8    slew and load margins behind the tree, 0.8 ns    1 / 4 / 1    +0.242 / +0.049 not checked
      slew limit, no cell moves in the route's setup
      repair
c17   new slice views; six rows free under the south   2 / 3 / 3    +0.236 / +0.094 fails, 312 um
      slices' pin fields
d-F   west pins spread, one gcell free beside the      0 / 11 / 9   +0.226 / +0.069 passes, 284 um
      FIFO sides at the pair gap, corner squares free
final d-F on the final slice (chain ends within the    2 / 13 / 13  +0.250 / +0.091 passes, 286 um
      slice's scan budget)
===== ================================================ ============ =============== ==============

Also tried and dropped: the strip at 51% (13 and 9 edges), a taller station
region (21), placement without timing drive (26), more router iterations
(no change), padding round the hot spots (the last edge stayed), the west
FIFOs turned R180 (352 against 224 in the matching run), a strap gap at
920.16 um (20).

3. Causes
=========

Local causes were found and fixed: strap gaps left at the old slice's
columns, the pin fields of the south slices, the west pins packed two
Metal3 tracks apart (8.6 wires into a gcell row of 8 tracks), and FIFO1's
east pin corner with 7 free tracks beside the macro. What remains is not
local. In the carriers' stretches (x of about 950 to 1,200 and 1,990 to
2,200 um) Metal3 stands at its 8 tracks and Metal5 at 11 to 14 of 14 over
the whole height of the strip, so edges one track over appear almost at
random, and any change moves the count between 1 and 32. The final layout
also has four edges short of tracks beside the slices' clock pins, on the
trim nets that balance the slices' clocks. Detailed routing is clean in
every run.

The rule of no overflow is therefore open after three rounds of
well-founded attempts. Its best figure is 1 edge (c3, c8), and its cause is
the horizontal demand of the combiner, monitor and feeder buses through
the carriers' stretches against the Metal3 and Metal5 capacity that the
strap plan leaves. Less demand there (the logic of each carrier spread in
x, or a strip taller than its 52%) was not tried.

4. Final layout
===============

The layout of the first full pass (run g06) has the figures of the
following table.

================================== =====================================
Figure                             Value
================================== =====================================
die                                3,202.56 x 1,572.48 um, ratio 2.037
strip                              400.68 um, 51.6% (whole core 41.5%)
placed setup, slow                 +0.544 ns
routed setup, slow                 +0.250 ns (``scan_out[1]``)
routed hold, fast                  +0.091 ns
global route after repair          13 edges, 4 of them short of tracks
detailed route                     0 violations, 0 antenna violations
spare report                       passes, largest distance 286.1 um
================================== =====================================

The first layout on the final slice missed the top's scan outputs by 0.586
ns: the slice's chain 3 ended 770 um from its pin and that wire took 2.1
ns. The slice's flow constraints now leave 2.3 ns from the mean clock
arrival to its core_clk scan outputs, and the slice's arc fell from 3.84 to
2.76 ns.
