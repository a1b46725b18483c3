.. ==========================================================================
.. floorplan.rst : top-level floorplan, pins, power grid and clocking
.. ==========================================================================

==========================================
Diversity Equalizer: Top-Level Floorplan
==========================================

1. Outline
==========

``diveq_top`` is laid out as a 2 x 2 block of the four hardened slices over a
strip of top logic along the south edge. The outline is set by the slices,
so every size below follows from the slice outline (1,497.12 x 544.32 um),
the channels, the height of the strip and the cell area. The flow reads the
slice and FIFO sizes from their LEF views and the cell area from the
netlist, and computes the outline, so a new slice outline or netlist moves
the whole floorplan with it.

The figures in this document are those of run m03, a ``make -k signoff``
from a clean build at commit 8a2c636 (routed DEF sha256 2af113bca8a5cd39).
They are read from the layout's floorplan report, DEF files, clock arrival
reports and scan order, and from the run's sign-off reports and own checks,
unless a section names another run.

The die is 3,059.52 x 1,459.08 um (4,464,084 um2), a ratio of 2.097. The
floorplan check accepts a ratio of up to 2.25, and the specification's
die-area goal is 4,540,000 um2. The height is the sum of the parts stacked
from south to north, as the following table shows.

==================================== ============ ==================================
Part                                 Height (um)  Rule
==================================== ============ ==================================
margin, die to core                  18.90        17.5 um up to the row grid
strip                                287.28       76 rows of 3.78 um (section 3)
south slices (u_slice0, u_slice2)    544.32       slice outline
horizontal channel                   30.00        exact
north slices (u_slice1, u_slice3)    544.32       slice outline
band                                 15.36        halo, then 3 rows on the grid
                                                  (section 4)
margin, core to die                  18.90        as at the south
**die**                              **1,459.08**
==================================== ============ ==================================

The width is built the same way across one row of slices.

==================================== ============ =============================
Part                                 Width (um)   Rule
==================================== ============ =============================
margin, die to core                  17.76        17.5 um up to the site grid
west column (u_slice0, u_slice1)     1,497.12     slice outline
vertical channel                     29.76        62 tracks of 0.48 um
east column (u_slice2, u_slice3)     1,497.12     slice outline
margin, core to die                  17.76        as at the west
**die**                              **3,059.52**
==================================== ============ =============================

The core is 3,024.00 x 1,421.28 um. The core's corner snaps to the site grid
counted from the die's origin, which is why the 17.5 um margin becomes
17.76 um across and 18.90 um along.

The vertical channel is 0.24 um narrower than the planned 30 um. The east
column is mirrored, so a slice pin at x from the slice's west edge lands at
1,497.12 - x in the east column. Both columns have their Metal4 pins on the
0.48 um track grid only if the distance between them is a whole number of
tracks. At 30.00 um (62.5 tracks) the east column's pins would stand half a
track off the grid, and every bus pin there would block two tracks and need
an off-grid access. The horizontal channel stays at 30.00 um, because the
pins on the slices' south and north edges run on vertical tracks, which a
shift in y does not move.

2. Macros
=========

2.1 Slices
----------

The slices sit flush with the west and east core edges. The east column is
mirrored about the vertical axis, so the bus pins of every slice, which lie on
its south edge at the inner end, face the vertical channel. Their positions
are listed in the following table (lower left corner of the placed outline).

========= ======= ============ ================== ==========================
Instance  Branch  Orientation  Position (um)      Place
========= ======= ============ ================== ==========================
u_slice0  0       R0           17.76, 306.18      west, on the strip
u_slice1  1       R0           17.76, 880.50      west, above u_slice0
u_slice2  2       MY           1,544.64, 306.18   east, on the strip
u_slice3  3       MY           1,544.64, 880.50   east, above u_slice2
========= ======= ============ ================== ==========================

The feedthrough pins on the north edge of a south slice lie straight under
the bus pins of the slice above, so the north slices' buses cross the
horizontal channel as straight vertical wires. Each slice has a halo of
2 um in which no cell is placed.

2.2 FIFOs
---------

The four FIFO macros (``u_fifo<b>/u_macro``, 702.83 x 136.97 um) stand in a
row on the south core edge, mirrored about the horizontal axis (MX) so that
their pin edge faces the logic rows. FIFO b lies under the column of
branch b. Each FIFO has a halo of 10 um on its pin edge (north), which keeps
room for the pin wires, and of 2 um on its pinless sides (west, south and
east), where only spacing is needed. The south halo lies outside the core.

The outer FIFOs keep an edge gap of 10 um between their halo and the west
or east core edge, and the two FIFOs of a pair stand their side halos apart.
The gap between the pairs, halo to halo, is what remains of the core width,
as the following table shows.

========================================= ==================
Quantity                                  Width (um)
========================================= ==================
core width                                3,024.00
two edge gaps                             - 20.00
four FIFOs with side halos (4 x 706.83)   - 2,827.32
gap between the pairs, before snapping    176.68
gap between the pairs, as placed          176.37
========================================= ==================

The FIFOs are snapped to the 0.48 um site grid, each pair away from its core
edge, which moves FIFO 1 east by 0.21 um and FIFO 2 west by 0.10 um. The
flow stops if the gap falls under 40 um. The gap lies under the vertical
channel and carries the scan pins, since no signal routes across a FIFO.
The FIFO positions are listed in the following table.

========= ============= ====================== ==========
Instance  Orientation   x range (um)           Column
========= ============= ====================== ==========
u_fifo0   MX            29.76 to 732.59        west
u_fifo1   MX            736.80 to 1,439.63     west
u_fifo2   MX            1,620.00 to 2,322.83   east
u_fifo3   MX            2,326.56 to 3,029.39   east
========= ============= ====================== ==========

The FIFOs of the west pair stand 4.21 um apart and those of the east pair
3.73 um apart. The east edge gap is 10.37 um, because FIFO 3 snaps towards
the west. Above the FIFOs and their pin halo, the strip keeps 138.31 um of
rows across the whole core width, under the south slices' halo, and the
feeders, combiners, slicers, MSE monitors, switch controller and ring node
are placed there and in the gap between the pairs.

3. Strip and utilization
========================

Utilization is the standard-cell area of the synthesized netlist over the
strip less the FIFOs and their halos (Specification, section 9). Cell area
is counted as the cells' footprint in the rows (LEF size). All of the top's
own logic is placed in the strip. The channels and the band take tie cells,
buffers, the clock tree and antenna diodes only, so the strip alone is sized
for 52%, and the figure over the whole core less macros and halos is given
beside it. The project's utilization check (``checks/utilization.py``)
measures both from the synthesis report and the floorplan DEF.

The strip height follows from the netlist of 15,137 cells, as the following
table shows. The flow repeats this derivation on every netlist, and it rounds
to the nearest whole row, so that the strip stays within one point of the
target.

============================================ ===================
Quantity                                     Value
============================================ ===================
cell area as synthesized                     0.2324 mm2
placeable area at 52%                        0.4469 mm2
FIFOs with halos (4 x 706.83 x 146.97 um)    0.4155 mm2
strip area needed                            0.8625 mm2
strip height needed (3,024.00 um wide)       285.21 + 2.00 um halo
strip height chosen                          287.28 um (76 rows)
============================================ ===================

The strip is then 3,024.00 x 285.28 um under the slices' halo (0.8627 mm2),
of which 0.4472 mm2 is free of the FIFOs and their halos. The utilization
check of run m03 gives the figures in the following table.

============================================ ============ ==========
Area                                         Free (mm2)   Use (%)
============================================ ============ ==========
strip less FIFOs and halos                   0.4472       52.0
whole core less slices, FIFOs and halos      0.5944       39.1
============================================ ============ ==========

The strip's 52.0% is the starting utilization, within one point of the
specification's 52%. The 52% target cannot be met over the whole core,
because the die is fixed by the slices, and the channels and band add
0.1472 mm2 that hold no logic.

The layout adds cells to the strip after this point. The cell area at each
stage is listed in the following table.

======================================== ============ ============ =========
Stage                                    Cells        Area (mm2)   Strip (%)
======================================== ============ ============ =========
synthesis                                15,137       0.2324       52.0
placed, scan flip-flops and repair       18,150       0.2859       63.9
clock trees and hold repair              18,707       0.2974       66.5
routed, with 1,217 antenna diodes        20,509       0.3087       69.0
======================================== ============ ============ =========

The scan flip-flops account for most of the growth, since each of the 2,266
flip-flops grows by about 30% when it is swapped for its scan twin. The
placed stage also holds the tie cells, one for each tied pin. The strip
column counts all cells against the strip's free area, although the clock
buffers in the channels and the diodes beside the slices lie outside it.

4. Channels and band
====================

The horizontal channel, the vertical channel and the band have rows for tie
cells, buffers, the clock tree and antenna diodes. Soft placement blockages
keep the global placer out of them, and the detailed placer may still use
them for repair buffers.

The row cutter drops a group of two rows between a macro and the core edge,
so the band above the north slices is their 2 um halo and three whole rows.
The halo ends 2.02 um under the next row edge, which makes the band
2.00 + 2.02 + 3 x 3.78 = 15.36 um high.

Every unused feedthrough input of a north slice is tied at the top by a tie
cell of its own, placed as close as its row allows to the pin it feeds. The
inputs are listed in the following table, for each north slice.

=================== ======= ===================== ============================
Inputs              Count   Slice edge            Row of the tie cells
=================== ======= ===================== ============================
ft_smp_in           41      south                 horizontal channel, top row
ft_dec_in           34      south                 horizontal channel, top row
ft_ring_up_in       9       south                 horizontal channel, top row
ft_ctl_in           4       south                 horizontal channel, top row
ft_scan_up_in       5       south                 horizontal channel, top row
ft_eq_in            33      north                 band, lowest row
ft_ring_dn_in       9       north                 band, lowest row
ft_scan_dn_in       5       north                 band, lowest row
=================== ======= ===================== ============================

The 280 tie cells are fixed before global placement, 186 in the channel row
at y = 873.18 um and 94 in the band row at y = 1,428.84 um.

5. Pins
=======

The pins are placed by interface within the ranges in the following table.
Horizontal pins are on Metal3 and vertical pins on Metal2.

=============== ===================================== ===========================================
Edge            Range                                 Ports
=============== ===================================== ===========================================
west            18.90 to 28.90 um                     ``core_clk``
west            165.87 to 306.18 um (strip, above     ``core_rst_n``, ``smp0_data`` to
                the FIFO pin halo)                    ``smp3_data``, ``smp0_valid`` to
                                                      ``smp3_valid``
east            165.87 to 306.18 um (strip, above     ``sym0_data``, ``sym1_data``,
                the FIFO pin halo)                    ``sym0_valid``, ``sym1_valid``
north           1,514.88 to 1,544.64 um (channel)     ``ring_clk``, ``ring_rst_n``,
                                                      ``ring_in_*``, ``ring_out_*``
south           1,439.63 to 1,620.00 um (FIFO gap)    ``scan_en``, ``test_mode``, ``scan_in``,
                                                      ``scan_out``
=============== ===================================== ===========================================

Each sample bus and each symbol bus is kept together in bit order. The data
pins stand above the FIFO row, whose edge gap is left to the clock pin. The
scan and test pins sit in the gap between the FIFO pairs, because no signal
routes across a FIFO. In the routed layout the west pins occupy 165.90 to
267.54 um, the east pins 187.74 to 242.34 um, the north pins 1,515.36 to
1,544.16 um and the south pins 1,440.48 to 1,590.24 um.

The port registers (``u_west0`` to ``u_west3`` and ``u_east0``,
``u_east1``) are held in a placement region 100 um wide along their own
edge of the strip. Without it the placer pulled some of them towards their
loads, up to 2.8 mm from their pins. In this layout the ``u_west``
flip-flops lie at x = 17.8 to 100.8 um and the ``u_east`` flip-flops at
x = 2,941.9 to 3,024.5 um.

6. Routing
==========

The top routes signals on Metal1 to TopMetal1 in the strip, the channels and
the band, and never over a slice or a FIFO. Signal blockages are placed as in
the following table. They let supply wires through, so that the power grid
still reaches the macros.

=============== ==================================== ==================================
Over            Layers                               Note
=============== ==================================== ==================================
each slice      Metal1 to TopMetal1                  pin edges of the pin layer open
                                                     to the pin depth plus 0.5 um
each FIFO       Metal5, TopMetal1                    Metal1 to Metal4 are closed by
                                                     the FIFO's own obstructions
=============== ==================================== ==================================

TopMetal2 carries power only.

The router and its checks see the gates inside a slice only through the
antenna areas that the slice's abstract states, and the merged layout can
still break the rule there. An ``sg13g2_antennanp`` diode therefore stands
beside every slice input that the top drives, in the first row outside the
halo, and beside every gate that a slice output drives. The four slices take
1,214 diodes, and the antenna repair after detailed routing adds three more.

Global routing uses reduced capacity on the lower layers, listed in the
following table, so that detailed routing finds room at the pins.

============ =============================
Layer        Capacity held back
============ =============================
Metal2       65%
Metal3       50%
Metal4       15%
Metal5       15%
TopMetal1    15%
============ =============================

7. Power grid
=============

7.1 Layers
----------

The grid is listed in the following table.

============ ============== ============ ============ ===============================
Layer        Width (um)     Spacing (um) Pitch (um)   Place
============ ============== ============ ============ ===============================
Metal1       0.44           rails        3.78         strip, channels and band
TopMetal1    2.2            5.0          75.6         strip, channels and band, with
                                                      one pair on the vertical channel
TopMetal2    6.0            3.0          63.11        across the die, fed at the west
                                                      and east edges
Metal5       2.0            2.0          12.0         over each FIFO
============ ============== ============ ============ ===============================

One pair of TopMetal2 straps is centred on the horizontal channel
(y = 865.50 um) and one on the band's rows above the halo (y = 1,433.50 um).
The pitch is the distance between the two (568.00 um) over the whole number
of steps nearest to 60 um, which is nine. Each rail therefore has 23 straps,
with ``VDD`` centred at y = 40.57 to 1,428.99 um and ``VSS`` 9 um above it.
The TopMetal2 straps land on the slices' TopMetal1 supply straps, and the
Metal5 straps of each FIFO cross its Metal4 pins (``VDD!``, ``VDDARRAY!``
and ``VSS!``) and join the TopMetal1 straps above. ``VDD!`` and
``VDDARRAY!`` both connect to ``VDD``.

7.2 Static drop
---------------

The top may drop 1.0% of the supply on each rail, which is 12 mV at 1.2 V.
The TopMetal2 straps carry the current from the die edges to the slices and
the strip. Each rail has 23 straps of 6 um across the 3,059.52 um die, and
TopMetal2 has 0.0145 ohm per square, so one strap is 7.39 ohm and the 23 in
parallel are 0.321 ohm. A rail fed at both ends and loaded evenly drops
I x R / 8 at its centre, so the straps hold the drop to 1.0% for up to
299 mA on each rail. The slices' own 2.0% comes on top of this.

The sign-off of run m03 found a static drop of 0.148% (1.78 mV) on ``VSS``
and 0.136% (1.63 mV) on ``VDD``, with ideal supplies on the 69 pin shapes of
each rail. ``VSS`` is worst at ``u_west3`` near the west edge, at x = 26 um,
and ``VDD`` at a hold delay cell in front of ``u_west2``, at x = 154 um.

8. Clocking
===========

8.1 Core clock
--------------

``core_clk`` enters on the west edge in the southwest corner. A trunk
of five ``sg13g2_buf_8`` leads from the pin past the west end of the FIFO
row and then east above the FIFOs, with a buffer every 400 um, to a root
(``sg13g2_buf_16``) at x = 1,529.76 um, the centre of the vertical channel.
The trunk is placed by the flow, because the tree builder puts its root at
the centre of all sinks, which lies among the slices. From the root the tree
drives the top's registers, the four FIFOs and the clock pins of the four
slices. The south slices' pins lie at the inner corners, next to the root
(x = 1,502.40 and 1,557.12 um), and the north slices' pins are reached up
the vertical channel.

The tree builder balances a slice's pin against the longest insertion delay
of its timing view. ``sg13g2_buf_2`` buffers in front of a slice pin move
the middle of the view's range (1.605 to 1.897 ns at the slow corner) to the
mean arrival at the top's registers (2.934 ns), that is, the pin to
1.183 ns. The tree already reaches the slice pins later, at 1.218 to
1.234 ns, so no slice pin takes such a buffer. The builder also leaves the
FIFO clock pins ahead of the registers around them, and 2 to 8
``sg13g2_buf_2`` in front of each FIFO clock pin bring it level (2.977 to
3.000 ns). Without trim buffers the flat skew of an earlier netlist was
0.75 ns at the slow corner, against 0.38 ns with them (run t02).

Insertion delay from the pin to any flip-flop or SRAM, measured flat, must
not exceed 5.1 ns, and flat skew must not exceed 0.8 ns. The figures are
listed in the following table. The layout's own reports add the range of the
slices' timing views behind each slice pin, after the clock trees and after
routing with the top's extracted parasitics. The flat timing check of run
m03 times the routed netlists of both levels with the parasitics that the
sign-off extracted. The mean arrival is that of the top's registers in the
layout's rows, and the sign-off's own mean, from which the port budgets
count, in the rows of run m03.

========== ========================= ======================== ============ =============================
Corner     Stage                     Insertion delay (ns)     Skew (ns)    Mean arrival (ns)
========== ========================= ======================== ============ =============================
slow       clock trees               2.823 to 3.131           0.308        2.934
slow       routed                    2.783 to 3.119           0.336        3.020
slow       flat, sign-off of m03     3.022 to 3.400           0.378        3.114
fast       clock trees               1.176 to 1.346           0.171        1.296
fast       routed                    1.137 to 1.335           0.198        1.285
fast       flat, sign-off of m03     1.239 to 1.401           0.162        1.276
========== ========================= ======================== ============ =============================

The flat check of run m03 found a worst setup slack of +0.429 ns and a
worst hold slack of +0.201 ns at the slow corner, and +2.510 ns and
+0.074 ns at the fast corner, in the functional mode.

8.2 Ring clock
--------------

``ring_clk`` enters at the vertical channel on the north edge and has a small
tree of its own, down the vertical channel to the ring node at the centre of
the strip and to the slices' ``ring_clk`` pins. Each of the four slice pins
takes one ``sg13g2_buf_2`` to come level. In the routed layout the top's
249 ring registers sit at 1.044 ns at the slow corner on average, and the
slices' ring flip-flops at 1.084 to 1.126 ns.

9. Scan chains
==============

The flip-flops are swapped for their scan twins after the floorplan and
stitched by location after the first global placement. Top chain i (0 to 3)
takes a quarter of the top's ``core_clk`` flip-flops, cut by x from west to
east, and then chain i of ``u_slice0``, ``u_slice1`` (through the
feedthroughs of ``u_slice0``), ``u_slice2`` and ``u_slice3``. Chain 4 takes
the top's ``ring_clk`` flip-flops and chain 4 of the four slices. Within a
share the order follows the nearest neighbour, ending next to ``u_slice0``'s
scan input, and the two stages of a synchronizer always follow each other.
The order is written to ``build/diveq_top/scan_chains.txt`` for the scan
shift simulation, which in run m03 shifted every chain through in as many
cycles as it has flip-flops. The chain lengths are listed in the following
table.

====== ========== ============= ===================
Chain  Clock      Top flops     Length with slices
====== ========== ============= ===================
0      core_clk   503           3,371
1      core_clk   507           3,375
2      core_clk   507           3,371
3      core_clk   500           3,368
4      ring_clk   249           841
====== ========== ============= ===================

In release 1.1 the ECO adds its six new flip-flops to these chains, each
just ahead of a flip-flop of its own clock near it, and leaves the order
otherwise as it was. Chain 1 then holds 508 top flip-flops (3,376 with the
slices), chain 2 holds 511 (3,375) and chain 4 holds 250 (842), as the
scan shift simulation of run m05 shifted them (Integration Notes,
section 9).

Each block chain ends in ``u_slice3``, whose chain end reaches ``scan_out``
through the feedthroughs of ``u_slice2``. A slice chain must end on a
flip-flop that holds a known value from the moment reset is asserted, that
is, one cleared straight from a reset input whose data and clock come only
from such flip-flops, tie cells and the slice's inputs. In the slice layout
796 of the 3,015 flip-flops qualify. Where the chain as cut would end on
another flip-flop, the qualifying flip-flop of the same chain that adds the
least wire is moved to its end, or one of another chain of the same clock
where the chain holds none. In this layout no chain ends as cut, and chain 3
takes its end from chain 2, which is therefore one flip-flop shorter. The
chain ends of the slice are listed in the following table.

====== ========== ========= ================================================= ================
Chain  Clock      Length    Last flip-flop                                    Wire change (um)
====== ========== ========= ================================================= ================
0      core_clk   717       ``u_lms.dec_data_q[19]``                          -39.4
1      core_clk   717       ``u_filter.sample_operand[0][10]``                -17.1
2      core_clk   716       ``u_filter.sample_operand[0][17]``                +0.0
3      core_clk   717       ``u_lms.grad_sum[2][2]``, from chain 2            -53.9
4      ring_clk   148       ``u_ring_node.tap_toggle``                        -117.4
====== ========== ========= ================================================= ================

10. Release 1.2
===============

10.1 Slice
----------

The slice of release 1.2 keeps the outline, the SRAM column, the pins and
the density regions of release 1.0; its sign-off checks the outline, pins
and pin order against the routed slice of 1.0. Its netlist starts at 52.7%
in that outline. The clock tree aims its leaves at a slew of 0.18 ns, which
fills most leaf clusters to the eight sinks that the fanout limit allows:
599 buffers in 17 to 20 levels, 395 of them leaves, where the libraries'
pace gave 729 in 19 to 22 levels. The nineteen clock gates (seven in 1.0)
are sinks of the tree, and the trees behind them are balanced with the rest
by the builder. After the tree, core_clk reaches the slice's flip-flops at
1.58 to 1.83 ns at the slow corner, with 0.25 ns of skew (run m06).

The scan chains hold 719, 719, 718 and 718 core_clk flip-flops and 148
ring_clk flip-flops, the 3,022 flip-flops of the slice.

10.2 Top
--------

The top's own netlist of release 1.2 starts at 50.7% in the strip of 1.1,
so the strip is derived again at 52% (Specification, section 9): 75 rows
(283.50 um), and the die 3,059.52 x 1,455.30 um. Slices, FIFOs, channels,
the band and the trunk stand where they stood relative to the south edge;
the north slices and the band are one row lower with the north edge. The
pins keep the layers, shapes and places of release 1.1, and the 20 pins of
the north edge move down 3.78 um with it; the sign-off checks them against
the routed top of 1.1.

The top has 31 clock gates. The tree builder builds a tree only on the nets
that it is given, so the nets behind the gates are built first, and the main
tree then sees their delay and brings each gate forward by it; built
together, the gated registers came 0.885 ns after the others (run p05). One
``sg13g2_buf_2`` in front of each slice's core_clk pin brings the middle of
the slice view's range level with the top's registers. The figures of the
routed top and of the flat check of run m06 are listed in the following
table.

========== ========================= ======================== ============
Corner     Stage                     Insertion delay (ns)     Skew (ns)
========== ========================= ======================== ============
slow       routed, top's registers   3.060 to 3.227           0.167
slow       routed, with the slices   2.903 to 3.246           0.348
slow       flat, sign-off parasitics 3.187 to 3.556           0.370
fast       routed, with the slices   up to 1.382              0.165
fast       flat, sign-off parasitics 1.337 to 1.520           0.182
========== ========================= ======================== ============

The chains of the top hold 505, 510, 509, 502 and 250 of its own flip-flops,
all 2,276 of them, and with the slices 3,381, 3,386, 3,381, 3,374 and 842.
The flip-flops behind a gate belong to the chains of the clock that the gate
takes.

11. Spare cells (release 1.3)
=============================

From release 1.3 on, both levels carry spare cells in their base layers, so
that a late functional change can be made in metal alone. The spares stand
in islands of one fixed mix on a regular grid over each level's logic, and
one more island near the ring node holds the ring domain's spare
flip-flops. The plan of each level is a file of the flow
(``flow/eq_slice/spares.json`` and ``flow/diveq_top/spares.json``), which
the insertion script, the spare report and the metal-only ECO steps read.

11.1 Sizing
-----------

The plan is sized from two changes, each synthesized again with only the
spare kinds allowed: the change of release 1.1 (run e01, 70 gates and 6
flip-flops in the full library, run f02), and the trial change of run f03
(92 gates and 6 flip-flops), mapped onto the kinds of this plan. Their cones
take the gates listed in the following table, beside the island's mix.

=========== ==================== ========== ========== ============ ==============
Kind        Cell                 Cone 1.1   Cone f03   Per island   Islands (1.1)
=========== ==================== ========== ========== ============ ==============
NAND2       ``sg13g2_nand2_1``   18         43         6            3
NOR2        ``sg13g2_nor2_1``    26         22         5            6
OAI21       ``sg13g2_o21ai_1``   8          21         4            2
AOI21       ``sg13g2_a21oi_1``   11         14         3            4
INV         ``sg13g2_inv_2``     15         10         3            5
MUX2        ``sg13g2_mux2_1``    1          0          2            1
XOR2        ``sg13g2_xor2_1``    4          3          1            4
XNOR2       ``sg13g2_xnor2_1``   1          3          1            1
BUF         ``sg13g2_buf_2``     1          0          1            1
BUF, strong ``sg13g2_buf_8``     0          0          1            0
flip-flop   ``sg13g2_sdfrbpq_1`` 6          6          2            3
=========== ==================== ========== ========== ============ ==============

A change of the size of release 1.1 therefore finds its cells in about six
islands. The mix follows the two cones together. Two MUX2 an island hold
the bits of a register with an enable, since a spare flip-flop is on the
ungated tree, and the strong buffer drives a branch of a net that reaches a
far island, since a metal change cannot resize a cell. The gates are at
drive 1, as synthesis maps them, and the inverter and small buffer at drive
2, the drive that repair uses most after the smallest. Each island also
holds eight ``sg13g2_tielo``, which tie every input, and one
``sg13g2_tiehi``, which ties the spare flip-flops' resets and keeps room
for an input that must be 1.

The gates of the 1.1 cones spread over the strip of the top: 90% of them
lie within 250 um of the cones' centre and the farthest 720 um from it,
since the counts sit with the switch controller and their inputs come from
the MSE monitors and the core bridge.

11.2 Amount and places
----------------------

The spares of each level are listed in the following table, with their
share of the level's placed standard cells of release 1.2 (run m06).

=========== ============== ======== ============ ============ =================
Level       Islands        Cells    Flip-flops   Area (um2)   Share of placed
=========== ============== ======== ============ ============ =================
eq_slice    16 and 1 ring  598      14 and 6     6,539        3.0%
diveq_top   15 and 1 ring  578      30 and 6     7,227        2.8%
=========== ============== ======== ============ ============ =================

The grid divides the core into equal cells, four by four in the slice and
fifteen by one in the top, and takes the centre of each. A centre that
falls on a macro, its halo or a placement blockage moves up or down its
column to the middle of the nearest free stretch of rows. Each cell of the
island then takes the free legal site nearest the centre, in the rows
within 100 um of it, and is fixed. No island stands on a macro, a halo or a
placement blockage, so none stands on the floors of the slice's SRAM
channels, which are kept for wires, or on the bus channels and the band of
the top.

In the slice the two west columns fall on the SRAM column and move to the
rows of the SRAM-side registers at the top of each channel, which hold
every register west of x = 789 um. The two east columns stand in the open
logic area. In the top every register lies in the strip, so the grid has
one row, and its centres move down from the slices into the strip. The
middle column stands at the die's centre line, over the gap between the
FIFO pairs, and its island sits in the gap's rows. The channels, the column
and the band hold buffers, ties and clock cells only, and no register, so
they get no island. A change there takes spares from the strip under the
column, about 1,290 um from the band for a ring path between ``u_slice3``
and ``ring_out``.

The islands of the routed layouts are shown in the following pictures,
which ``make spare-pictures`` draws from the routed DEFs: registers in light
blue, SRAMs and FIFOs grey, spare cells dark blue and the ring island's
orange, the slice at 0.5 and the top at 0.25 pixels a micron.

.. image:: spares_slice.png
   :alt: Spare islands of the slice

.. image:: spares_top.png
   :alt: Spare islands of the top

Spare flip-flops stand only in islands that have at least eight registers
on the ungated ``core_clk`` tree within 150 um. In the slice every register
of the SRAM-side rows and of the north-east corner is behind a clock gate,
and spare flip-flops there drew the ungated tree to the column's west end,
which put the whole tree 0.5 ns later (run f02). Seven slice islands and
every top island hold two ``core_clk`` flip-flops. The ring island holds
six ``ring_clk`` flip-flops at the centre of the ring domain's registers,
beside the ring node.

11.3 Reach
----------

The reach is measured from each register to the islands' centres, as the
Manhattan distance. Every register must have an island within 300 um, and
the islands that a change of the size of release 1.1 needs within the
change reach of its level. The figures of the routed layouts of release 1.3
(run f02) are listed in the following table.

=========== ============= ================= ================= ============== ======================
Level       Nearest, max  Nearest, median   Sixth, max        Change reach   Nearest core spare
                                                                             flip-flop, max
=========== ============= ================= ================= ============== ======================
eq_slice    248 um        121 um            730 um            750 um         932 um
diveq_top   223 um        89 um             1,173 um          1,200 um       201 um
=========== ============= ================= ================= ============== ======================

The largest distances belong to the ends of the levels: the west end of
the SRAM channels in the slice, and the port registers at the west and
east edges of the top. A register behind a clock gate takes a spare
flip-flop with a hold multiplexer, and in the slice's SRAM channels the
nearest spare flip-flops stand east of the column.

The metal-only trial of run f03 shows what the reach costs. Its cone of 116
spare gates took spares 59 to 750 um from the nets that they join, and the
drive-1 spares on those wires missed setup by 5.23 ns at the sign-off's
slow corner. With 26 spare buffers on the longest nets the miss fell to
1.59 ns, on paths of the switch controller that had 1.3 ns of slack before
the change. A change of that size must therefore take the island's buffers
on each branch that leaves for a far island, and a change on a path with
less than 0.5 ns of slack is timed on its planned spares before it is
made.

11.4 Connections
----------------

Every input of a spare gate is tied low through a tie cell of its own
island, at most eight inputs to a tie cell (the libraries' fanout limit),
so that a metal change can cut an input free and join it to a new net.
Outputs are left open. The gates and tie cells carry do-not-touch, so that
no repair resizes, buffers or removes them.

The spare flip-flops are scan flip-flops with the data input tied low and
the reset tied high (inactive). Their clock pins are joined to the clock
net of their domain before the tree is built, so the tree builder takes
them as sinks and a change that uses one adds no clock cell. They carry no
do-not-touch until the tree is built, since it would stop the tree builder,
and do-not-touch after it, so that repair keeps their drive. Their scan
enable is the level's ``scan_en``. The scan stitcher takes them into the
chains of their clock, the flip-flops of one island one after the other,
so that a metal change can make a synchronizer of two of them. Since their
reset is inactive, no chain of the slice ends on one.

11.5 Utilization
----------------

The starting utilization is measured on the synthesized netlist, before
the spares exist, and stays that of release 1.2 (slice 52.7%, top strip
52.1%). The spares are set after global placement, as the scan flip-flops
and repair cells are. They add 6,539 um2 to the slice's placed cells and
7,227 um2 to the top's, 1.7 points of placed density in the top's strip
(0.4357 mm2 free) and 1.3 points over the slice's free core.

11.6 The change of release 1.4
------------------------------

Release 1.4 is the first change made on the spares. It takes 44 of the
top's 578 spare cells, 42 for its new functions and registers and two as
buffers, in islands 05 to 08 beside the switch controller and the ring
node, in the ring island, and one buffer in island 01 on carrier 0's
``pending``, whose flip-flop stands at the west end of the strip (run e03). The gates on the two start paths
take the nearest spares of islands 06 and 08, 23 to 128 um from the nets
that they rewire, since the mapping weights the late paths, and the ring
domain's gates take the rest. The spares that the change took are drawn
in red on the top's islands in the following picture (``make
metal-pictures``).

.. image:: eco_1_4.png
   :width: 100%

After the change, every register keeps an island within the reach of
section 11.3, since no island was emptied. A second change of the same
size within the change reach would find every gate kind but the
``ring_clk`` flip-flops, of which two of six are left (spare report of the
1.4 top).

12. Release 2.0
===============

Release 2.0 keeps the structure of sections 1 to 11: four instances of one
slice in a 2 x 2 block over the top's strip, the SRAM column at the outer
end of each slice, the FIFOs in a row under their branches' columns, pins by
interface, and the spare islands of release 1.3. The outlines follow from the
2.0 netlists at 52%, and both levels are held to the rule of no
global-route overflow from the first placement.

12.1 Slice
----------

The slice outline is derived by ``flow/eq_slice/outline.py`` from the
synthesized area of the 2.0 slice (289,578 um2 of cells) at 52%, with the
SRAM column, its 43 um channels and the 529.20 um core height of release
1.x. The outlines are listed in the following table.

================ ====================== ================ ============
Utilization      Die (um)               Die area (um2)   Core (um)
================ ====================== ================ ============
52%, as built    1,568.64 x 544.32      853,842          1,559.04 x 529.20
51%              1,589.28 x 544.32      865,077          1,579.68 x 529.20
================ ====================== ================ ============

The 45 update registers of the LMS, new in release 2.0, drive the write
gates of both banks. Taken into the read multiplexer regions by the joining
rule, their nets crowded the column's east edge beside a TopMetal1 strap,
and the open area at about 85% overflowed over the tap crossbar. In
release 2.0 flip-flops are not joined, the A-bank multiplexer region is
twice as wide (36.5 um) and the placer spreads cells against 90% of the
routing capacity (run g03). The routed run of this outline placed the
channel regions at up to 20.8% and the open area at 85.2%, with no
global-route overflow, so its ceilings are given in the following table.

=================================== ===========
Region                              Ceiling
=================================== ===========
channel and multiplexer regions     45%
open area east of the column        86%
=================================== ===========

The slice's spare islands, mix and reach are those of release 1.3, and
its spare flip-flops follow the rule of section 12.3. The routed slice
holds 14 ``core_clk`` spare flip-flops in seven islands.

12.2 Top
--------

The FIFO row holds four RM_IHPSG13_2P_512x32_c2_bm_bist macros, 685.49 x
219.77 um, mirrored so that their pins face north, with FIFO b under the
column of branch b. The two FIFOs of a carrier stand 75 um apart, and each
feeder's port B address and enable registers are held in that gap, under
the pins that they drive. The rest of each feeder, the combiners, slicers,
monitors and the switch controller stand in the strip between the FIFO
pairs, under the vertical channel. The top's figures are listed in the
following table.

============================ ======================================
Figure                       Value
============================ ======================================
die                          3,202.56 x 1,568.70 um, ratio 2.042
die area                     5,023,856 um2
strip                        396.90 um (105 rows), 51.6%
FIFO x                       29.76, 794.40, 1,722.72 and 2,486.88 um
feeder gaps                  75.15 and 74.67 um
gap between the FIFO pairs   238.83 um
whole core                   41.4%
============================ ======================================

The strip is higher than in release 1.x by the 83 um that the taller
FIFOs take. The west port registers fill a region 120 um wide, and the
sample stations are held halfway between it and their FIFO's write port,
which also keeps the spare islands of the west strip clear. Six rows under
the south slices' pin fields are kept free of cells, since the hot spots of
global routing stood over the decision, ring and feedthrough pins there.
Every third TopMetal1 strap pair is kept, as in release 1.3, with gaps at
the pairs over the carriers' bus crossings. The clock trim nets in front of
the slices' clock pins take the default routing rule, since the tree's
double-spaced rule left them short of tracks in the strip's top gcell row.
The final global route ends with 6 gcell edges over capacity, each one
track over, four of them at FIFO 2's west corner, where the logic of the
gap between the FIFO pairs turns east over the FIFO's pin edge, and
detailed routing is clean (run g09). The rule of no overflow is open.

12.3 Spare flip-flops
---------------------

Release 2.0 takes a spare plan of its own at each level, with the islands,
mix and reach of section 11. The number of ``core_clk`` spare flip-flops
follows the netlist being placed. Each grid island gets two where at least
eight registers or clock gates on the ungated tree stand within 150 um of
its centre, and the spare flip-flops of other islands are not counted.
Placement stops only when fewer than the plan's floor of six are placed,
and its log lists every island with its count of ungated sinks and whether
it holds flip-flops, so a netlist change shows as a difference between two
logs.

The floor is the flip-flop need of the two changes that size the plan in
section 11.1. The change of release 1.1 and the trial change of run f03
each take six flip-flops. All six are counted as ``core_clk``, because a
register behind a clock gate also takes a ``core_clk`` spare with a hold
multiplexer, and they fill three islands at two each. The spare report
requires two flip-flops or none in every grid island, all on the ungated
tree, and at least the floor in total. The routed levels hold 14 in seven
slice islands and 30 in all fifteen top islands.

12.4 ECO stage of the top
-------------------------

The top's route stage writes the routed database as ``detailed``. An ECO
stage then reads it with the flow's extraction, locks every cell, and gives
each endpoint under 0.10 ns of hold at the fast corner one delay cell
(``sg13g2_dlygate4sd1_1``) at its pin, up to three rounds. Only the new
cells are placed, in the room of the fill cells, and only their nets are
routed again. The stage writes the database that the sign-off judges. On
the final layout it placed eight cells, on the scan paths round the new
``config_pending`` register and the MSE's shift stage (run g10).

13. Release 2.2
===============

Release 2.2 lays out both levels anew with the floorplan scripts of
release 2.0. The slice takes the 2.0 outline, 1,568.64 x 544.32 um, given
to the flow in place of the one that the settings would derive from the
cell area, so that its pins, which are placed from the outline, stay those
of release 2.0. Its starting utilization is 51.9%. The top's scripts
derive its strip from the synthesized cell area at the starting
utilization. The top synthesizes to 21,717 cells against 19,226 in release
2.0, so the strip takes 109 rows against 105, the die is 3,202.56 x
1,587.6 um (5,084,384 um2, within the limit of 5,089,000 um2), the strip's
utilization is 51.7%, and the pins, placed by their connections, move with
the outline (development run j03). The top's global route ends with no edge
over capacity.

14. Release 2.3
===============

Release 2.3 lays out the top anew on the slice of release 2.2, with the
floorplan scripts, settings and spare plan of the 2.2 top. The settings of
release 2.3 keep ``sg13g2_buf_16`` and ``sg13g2_buf_8`` out of the clock
trees. The tree builder otherwise picks the largest buffer that it may use
for the cells that drive the sink clusters and for the roots of the gated
trees, and the 2.2 top held 566 ``sg13g2_buf_16`` in its trees, 2.6 mW of
its 7.2 mW of clock buffers. On the 2.2 netlist the same floorplan and
placement with the smaller cells read 192.52 mW of workload power against
195.28 mW, with the setup slack after the ECO at +0.255 ns against +0.216
ns (run n01). The placed trunk and root keep ``sg13g2_buf_8`` and
``sg13g2_buf_16``.

15. Release 2.4
===============

Release 2.4 lays out both levels anew. The slice keeps the outline, pins,
floorplan scripts, settings and spare plan of the 2.2 slice, and the top
those of the 2.3 top, with the same clock tree cells. The slice's settings
(``config_2_4.mk``) add one rule to the scan stitch. A flip-flop that
registers a tie cell's constant and feeds one flip-flop of its own clock
keeps that flip-flop right after it in the chain, as the first stage of a
synchronizer does. The first stage of the core reset's synchronizer in the
ring node takes a constant and is cleared by the core reset, so the
stitch's rule for synchronizers, which looks for data from the other clock,
did not find it. In the first layout of the 2.4 slice the ring clock's
chain ended on that stage, which then drove ``scan_out[4]``, and the
sign-off's crossing check failed (run q01). The rule is gated by its
setting, so the layouts of releases 2.0 to 2.3 are unchanged.

The top's power grid keeps the layers, widths and pitches of section 7.1,
with one change: the ``VDD`` and ``VSS`` straps of each TopMetal2 pair
stand 5.0 um apart in place of 3.0 um (setting ``tm2_pair_spacing`` in
the 2.4 settings of the top). The kit's recommended rule TM2.bR asks for
5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of
more than 50 um, and the 6.0 um straps run the whole die width. Each pair
stays centred on the horizontal channel and on the band, so ``VDD`` is
centred from y = 41.87 to 1,556.51 um and ``VSS`` 11 um above it, 25
straps a rail at a pitch of 63.11 um. The straps keep their width and
number, so each rail keeps its resistance. The own check of TM2.bR
(Verification Plan, section 17) finds no marker on the 2.4 top. The tops
of releases 1.0 to 2.3 keep the 3.0 um space, which breaks TM2.bR once in
every pair: 25 markers on the 2.0 top (run r01); the 1.x, 2.1, 2.2 and
2.3 tops were not measured.
