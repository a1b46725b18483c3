.. ==========================================================================
.. g09_top_overflow_2_0.rst : global-route overflow of the 2.0 top (F11)
.. ==========================================================================

=========================================================
g09: Global-Route Overflow of the Release 2.0 Top (F11)
=========================================================

1. Finding
==========

The top of the first full pass (run g06) ended its global route with gcell
edges over capacity, four of them short of tracks, where no overflow is a
target of release 2.0. Run g05 had found the cause in the horizontal demand
of the carriers' buses against the Metal3 and Metal5 capacity that the
strap plan leaves, and had not tried the strap plan over the carriers'
stretches or a wider spread of each carrier's logic.

Every attempt below was judged at global route on the route stage's own
report, which lists each gcell edge over capacity after the first global
route and after the repair on global routes. Each layout took about 40 s
to detailed route, so every attempt was also routed and timed. Detailed
routing was clean in all of them.

2. Attempts
===========

The attempts are listed in the following table. The edges are those in the
router's report after the first global route and after the repair, and the
setup slack is the flow's at the slow corner after extraction. The flow
reads the top's scan outputs about 0.2 ns pessimistic (run g04).

====== =================================================== ========== ============
Layout Change                                              Edges      Flow setup
                                                                      (ns)
====== =================================================== ========== ============
g06    first full pass                                     6 / 37     +0.250
w1     clock trim nets on the default rule                 6 / 2      +0.255
w2     w1 with the strap pair at x = 690 um left out       9 / 5      +0.326
w3     w1 on the views of the slice of run g07             26 / 19    +0.155
w4     w3 with the strap pair at x = 917 um left out       12 / 4     +0.117
w5     w3 with the RTL of run g08 (the layout taken)       9 / 6      +0.185
w6     w5 with the strap pair at x = 917 um left out       11 / 6     +0.165
w7     w5 with Metal5 open over the FIFOs                  11 / 6     +0.105
w8     w5 with the strip at 51%                            18 / 12    +0.078
====== =================================================== ========== ============

* The trim nets that balance the slices' clocks took the tree's
  double-spaced rule from the net they split. Beside the slices' clock
  pins they run in the strip's top gcell row, where they were the four
  edges short of tracks. They now take the default rule, as the leaf nets
  do (``clock_2_0.tcl``), and no edge has been short of tracks since.
* On the slice of run g07 the 19 edges of w3 stood in one column at the
  strap pair at x = 917 um, where carrier 0's buses enter its stretch.
  Leaving that pair out (w4) cleared the column, but on the RTL of run g08
  (w6) it gained nothing over w5 and cost setup slack, so the strap plan
  stays as in g06. The static drop of the top was not the limit (0.55% of
  its 1.0% share in g06).
* The FIFOs' own obstructions cover Metal1 to Metal4 only, and their grid's
  Metal5 straps take half of the Metal5 tracks above them. Opening the rest
  to signals (w7) cleared the edges away from the gap between the FIFO
  pairs, but left six at FIFO 2's west corner. It was not taken, since the
  floorplan routes no signal over a macro and the count did not fall.
* A strip at 51%, one row taller, moved the edges and added some (w8).

3. Cause
========

In the layout taken (w5) four of the six edges lie at FIFO 2's west corner
(x = 1,713.6 to 1,728.0 um, y = 230.4 to 259.2 um), one at FIFO 0's east
corner and one at x = 993.6 um in carrier 0's stretch, each one track over
capacity. The ECO stage after detailed routing (run g10) adds eight cells
and leaves the count as it is. FIFO 2's west edge stands 1.9 um into a gcell column, so the
gcells that straddle it keep few horizontal tracks. The core bridge, ring
node and switch controller stand in the gap between the FIFO pairs and in
the strip above FIFO 2's west end, and their wires between the two turn
east over that corner in the strip's lowest rows. The rule of no overflow
is therefore open. Its best figure is 2 edges (w1, on the frozen RTL and
the first slice), and the final layout has 6.
