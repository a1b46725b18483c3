.. ==========================================================================
.. s03_cts_skew.rst : slice clock tree with a skew bound, routed to GDS
.. ==========================================================================

=================================================
s03: Slice Clock Tree with a Skew Bound, to GDS
=================================================

1. Run
======

``make final-eq_slice`` ran the slice from synthesis to GDS twice on the
same netlist, once with the tree builder unbounded and once with
``CTS_MAX_SKEW = 0.3``. The repository was at ``6bd607b``, with the layout
stages, the constraints for the views and the floorplan change of s02 not
yet committed. The figures are those of ``build/eq_slice/<stage>.txt``,
timed with the flow's RC rules at each stage.

2. Result without a bound
=========================

The tree builder spends skew on setup slack unless it is bounded. On
``core_clk`` it made the SRAM clock pins and the clock gates early and the
read registers late, with latencies from 0.84 to 1.73 ns, a skew of
0.89 ns. ``ring_clk`` had 9 ps. Setup closed with 0.68 ns in hand after
routing.

The skew alone took more than the top's whole budget for flat skew, which
is 0.8 ns across both levels. The first flat timing of the two levels,
on estimates, read 1.23 ns. The registers at the ports could also drift
from the mean arrival that the port budgets count from.

3. Fix
======

``CTS_MAX_SKEW = 0.3`` in ``config.mk`` bounds the tree of the slice. The
router takes the bound through a hook in the tool folder, because the
flow's own options of the tree step have none. The cluster size of 8 and
the buffer distance are repeated there, since the hook's option list
replaces the flow's.

4. Before and after
===================

The two runs are compared in the following table (slow corner for setup,
fast corner for hold, after detailed routing and extraction).

================================ ================ ================
Figure                           no bound         0.3 ns bound
================================ ================ ================
core_clk latency (ns)            0.84 to 1.73     1.57 to 1.86
core_clk tree skew (ps)          890              288
setup WNS, slow (ns)             +0.678           +0.471
hold WNS, fast (ns)              +0.090           +0.078
hold WNS, slow (ns)              +0.235           +0.154
hold buffers, tree and routes    331              490
global route overflow (tracks)   67               69
router violations                0                0
cells                            19,642           20,124
cell area (um2)                  350,219          354,630
================================ ================ ================

The bound costs 0.2 ns of setup slack, about 160 hold buffers and 1.3% of
cell area, and leaves the slack positive at both corners. The insertion
delay rose by 0.13 ns at the latest register, well inside the 5.1 ns that
the top allows. The router's lines are kept with the tools
(``slice_cts_skew.txt`` and ``slice_route.txt`` in ``tools/logs``).

The hold margin of 0.1 ns is not kept everywhere after extraction: the
worst hold slack at the fast corner is +0.078 ns, at the data inputs of
``u_bank1_b`` and ``u_bank0_b``. It is positive, and the sign-off of run
s04 reads +0.080 ns.
