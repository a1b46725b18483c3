.. ==========================================================================
.. q02_top_route_overflow_2_4.rst : global-route overflow of the 2.4 top
.. ==========================================================================

============================================
q02: Global-Route Overflow of the 2.4 Top
============================================

1. Cause
========

With the slice of commit 7247527 the 2.4 top ended its global route with 6
gcell edges one track over the adjusted capacity, against none on the
first 2.4 slice (run q01) and 2 on the 2.3 top. Every edge was horizontal,
in the strip between the FIFOs and the south slices, and the router ended
its rounds itself:

.. code-block:: text

   [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (2246.4, 360.0) (2275.2, 388.8) um: 102% of what
   detailed routing can fill; 0.0% of the die is above 100%.

Metal3 carried 40% and Metal5 35% of their capacity, Metal4 19% and
TopMetal1 7%. The strip is at its utilization target, so the demand that
the global route cannot place sits in a few hot gcells, and the count
moves with small changes of the netlist or the slice's views.

2. Runs
=======

Each try took the same netlist and slice views through placement, clock,
route and ECO at 8 threads, with a settings file outside the repository
that sourced ``settings_2_3.tcl``.

=========================================== ============ =========== ========
Try                                         Edges over   Setup (ns)  Hold (ns)
=========================================== ============ =========== ========
as 2.3 (baseline)                           6            +0.423      +0.100
a: placement density 0.55 for 0.60          8            --          +0.100
b: Metal3 held back 40% for 50%             1            +0.463      +0.100
c: the router's full 50 rounds              6            as baseline +0.100
d: placer's routability target 0.9 for 1.0  2            +0.426      +0.100
e: placer's routability target 0.8          4            +0.255      +0.101
=========================================== ============ =========== ========

Try a spread the cells further but moved the hot gcells, not their
demand. Try c (``-congestion_iterations``, which turns off the early end)
ended after the same six rounds, since the router stops once every
overflowing edge has free tracks. Try b changes the capacity that the
count is taken against rather than the demand, and was not taken. Try d
has the placer swell the cells of congested gcells until the demand there
is 0.9 of capacity, as the slice's placement has done since release 2.0;
its first route overflowed by 5,287 tracks in place of 6,396, and its
tightest area came down to 100%. Try e lost setup slack without a better
count.

3. Result
=========

Release 2.4 takes d (``flow/diveq_top/settings_2_4.tcl``, gated in
``place_2_0.tcl`` by its variable). On the final slice of run q03 the top
ends its global route with no edge over capacity, setup +0.357 ns and
hold +0.100 ns at the flow's report, insertion 3.905 ns and skew 0.397 ns.
The count is near its threshold: the same setting gave 2 edges on the
slice views before q03. The routed DEF of the 2.3 top placed again with
the changed script is unchanged (4c167ff9).

4. Not checked
==============

The tries were judged by the flow's own reports. Only the final layout was
signed off, in run q04.
