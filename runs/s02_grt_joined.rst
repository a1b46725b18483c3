.. ==========================================================================
.. s02_grt_joined.rst : slice global route with bank partners side by side
.. ==========================================================================

===========================================================
s02: Slice Global Route with the Bank Partners Side by Side
===========================================================

1. Run
======

The fix of run s01 was judged at global route on one netlist, that of
``6bd607b`` with the RTL changes then in the work tree. The floorplan of
the placement stage (SRAMs in name order, no region for the joining cells)
ran from a scratch work folder, and the new floorplan through
``make grt-eq_slice``. Both ran with the clock tree of run s03 and the same
global-route capacities (0.65 on Metal2, 0.50 on Metal3, 0.15 above).

2. Change
=========

``SRAM_ORDER`` stacks ``u_bank0_a``, ``u_bank1_a``, ``u_bank0_b`` and
``u_bank1_b`` from the north edge down. ``macros.tcl`` finds every cell
that is wired, over a net of at most 16 pins, to the cells of two SRAM
regions, and holds these cells in a region just east of the column that
spans the channels they join. The run placed them as follows.

================================= ======= ============
SRAMs joined                      Cells   Region width
================================= ======= ============
``u_bank0_a`` and ``u_bank1_a``   127     18.7 um
``u_bank0_b`` and ``u_bank1_b``   64      10.1 um
``u_bank0_a`` and ``u_bank0_b``   21      17.3 um
``u_bank1_a`` and ``u_bank1_b``   23      17.3 um
================================= ======= ============

3. Before and after
===================

The two floorplans are compared in the following table, after global
routing and the repair on its wires. Slack is on estimated wires, setup at
the slow corner and hold at the fast one.

======================================== ================ ================
Figure                                   name order       partners joined
======================================== ================ ================
overflow over adjusted capacity (tracks) 2,621            150
gcell edges over adjusted capacity       1,226            102
tightest area, share of capacity         135%             99%
die above capacity                       1.8%             0.0%
global wire length (um)                  1,695,625        1,607,928
setup WNS (ns)                           +0.678           +0.584
hold WNS (ns)                            +0.101           +0.099
cells                                    19,985           20,124
cell area (um2)                          354,644          354,630
======================================== ================ ================

The overflow falls by 94% and the wire by 5%. The maps are
``build/eq_slice/congestion_name_order.png`` and
``build/eq_slice/congestion.png`` (edges over capacity from yellow, one
track, to red, ten or more). The west margin of the column and the channel
of ``u_bank1_a`` are clear. What remains lies just east of the column,
where the joining cells meet, and on a few clock and buffer nets that
still pass the west margin. Every edge still has free tracks, and detailed
routing ended with no violation.

4. Open
=======

The floorplan section of the budgets document still describes the SRAMs in
name order and says nothing of the regions east of the column. The
floorplan check (``check_floorplan.py``) holds the new regions to the
utilization target like the channels, which at first they broke (runs s05
and s06), but it does not check their place.
