.. ==========================================================================
.. f02_spare_plan.rst : spare cell plan of release 1.3, sizing and build
.. ==========================================================================

=====================================
f02: Spare Cells of Release 1.3
=====================================

1. Sizing
=========

The change of release 1.1 was synthesized again with every standard cell
barred but the spare kinds, the plain twin of the spare flip-flop and the
tie cells, and its cones were found against the routed top of release 1.0
by the ECO's own cone search:

.. code-block:: text

    make eco-patch ECO_BUILD=build/sizing_1_1 SYNTH_DONT_USE='<the 71 other cells of the library>'
    Changed pins of existing registers, macros and ports: 16
    New registers: 6
    New cells: 85

The 85 gates are 26 NOR2, 18 NAND2, 15 inverters, 11 AOI21, 8 OAI21, 4
XOR2 and one each of MUX2, buffer and XNOR2, against 70 gates of 16 kinds in
the full library (run e01). The first plan took 16 islands a level of 23
gates in that proportion, two scan flip-flops and seven tie cells, with the
two islands nearest the ring node on ``ring_clk``.

2. Review and trial
===================

The review of the plan (Design Review, section 7, S-1 to S-8) found too
few ring spares, a FIFO gap that the top's 16 columns missed by 4 um, no
cell to drive a long branch, too few MUX2 for registers with an enable,
synchronizer stages that the stitchers could split, and two wrong
statements. The metal-only trial (run f03) on the first plan's top needed
98 spare gates for its change, with 22 OAI21 where the islands within the
plan's reach held 20, and so stopped at the mapping; with the reach widened
to 1,000 um it passed the frozen and equivalence checks and missed setup
by 2.39 ns.

The plan was changed before the closing run, as listed in the following
table.

============================ ================================ ==================================
Item                         First plan                       Release 1.3
============================ ================================ ==================================
gates an island              23 (NOR2 6, NAND2 4, INV 4,      27 (NAND2 6, NOR2 5, OAI21 4,
                             AOI21 3, OAI21 2, one each of    AOI21 3, INV 3, MUX2 2, one each
                             XOR2, XNOR2, MUX2, BUF)          of XOR2, XNOR2, BUF, BUF x8)
tie cells an island          7 low, 1 high, 7 loads each      8 low, 1 high, 8 loads each
core flip-flops              2 in every island                2 where the ungated tree has 8
                                                              sinks within 150 um
ring flip-flops              4, in the two islands nearest    6, in an island of their own at
                             the ring node                    the centre of the ring registers
top grid                     16 columns                       15 columns, one over the FIFO gap
chain order                  by location                      each island's flip-flops together
============================ ================================ ==================================

3. The tree behind the SRAM-side rows
=====================================

The first build with spares drew the slice's ``core_clk`` tree 0.5 to 1 ns
later than in release 1.2. Builds to the tree, each from the same netlist,
gave the figures in the following table (the flow's tree report).

================================================= ========== ============= =================
Slice layout                                      Buffers    Depth         Latency (ns)
================================================= ========== ============= =================
release 1.2 settings, no spares                   599        17 to 20      1.58 to 1.83
spares with flip-flops in every island            645        17 to 20      2.21 to 2.49
spares without flip-flops                         599        18 to 22      1.67 to 1.96
spares with flip-flops, joining depth 2           712        19 to 22      2.54 to 2.83
release 1.3 plan                                  606        16 to 19      1.58 to 1.89
================================================= ========== ============= =================

Every register of the SRAM-side rows, west of the column, is behind a
clock gate, so the ungated tree of release 1.2 never reaches them. Spare
flip-flops there are ungated sinks 400 to 800 um west of every other one,
and the tree builder, which balances all sinks, delays the whole tree to
the trunk that it builds to them. The plan now puts spare flip-flops only
where at least eight ungated sinks stand within 150 um: seven islands of
the slice and all fifteen of the top.

4. Faults found while building
==============================

* A spare flip-flop came out of the repair after the tree as
  ``sg13g2_sdfrbpq_2`` (``spare_i08_ff_0``), which the spare report
  failed. Spare flip-flops now take do-not-touch once the tree has taken
  them; before that it would stop the tree builder.
* The slice's stitcher removes tie cells that drive nothing, and stopped on
  the spare tie-high of an island without flip-flops, which is
  do-not-touch. It now leaves do-not-touch tie cells alone.
* The report's rule that an island's flip-flops follow each other in one
  chain fails, as it must, on the top of run f01's attempt e5, which was
  stitched before the stitchers grouped them (15 islands apart, for example
  island 00 at chain 0 positions 162 and 166).

5. Result
=========

The spare report passes on the routed layouts of both levels, and each of
its four faults (a floating input, a driven output, a flip-flop off its
tree, a missing spare) fails it (``make spare-report-faults``). The spares
are listed in the following table.

=========== ======== ======== ============ ============ ======================
Level       Islands  Cells    Flip-flops   Area (um2)   Share of placed cells
=========== ======== ======== ============ ============ ======================
eq_slice    17       598      14 and 6     6,539        3.0% of 20,103
diveq_top   16       578      30 and 6     7,227        2.8% of 20,305
=========== ======== ======== ============ ============ ======================

The reach figures are given in the Floorplan, section 11.3: every register
of the slice has an island within 248 um and of the top within 223 um. The
layouts of the development build at commit 40c4d78 had the flow's slack
+0.399 ns setup and +0.071 ns hold in the slice and +0.395 ns and
+0.049 ns in the top; run m07 gives the sign-off's figures, the power that
the spares draw and the chain lengths.
