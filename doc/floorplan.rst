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
so every size below follows from the slice outline (1,632.00 x 623.70 um),
the channels, the height of the strip and the cell area. The flow reads the
slice and FIFO sizes from their LEF views and the cell area from the
netlist, and computes the outline, so a new slice outline or netlist moves
the whole floorplan with it.

The die is 3,329.76 x 1,598.94 um, a ratio of 2.08. The height is the sum of
the parts stacked from south to north, as the following table shows.

==================================== ============ =============================
Part                                 Height (um)  Rule
==================================== ============ =============================
margin, die to core                  18.90        17.5 um up to the row grid
strip                                268.38       71 rows of 3.78 um (section 3)
south slices (u_slice0, u_slice2)    623.70       slice outline
horizontal channel                   30.00        exact
north slices (u_slice1, u_slice3)    623.70       slice outline
band                                 15.36        halo, then 3 rows on the grid
margin, core to die                  18.90        as at the south
**die**                              **1,598.94**
==================================== ============ =============================

The width is built the same way across one row of slices.

==================================== ============ =============================
Part                                 Width (um)   Rule
==================================== ============ =============================
margin, die to core                  17.76        17.5 um up to the site grid
west column (u_slice0, u_slice1)     1,632.00     slice outline
vertical channel                     30.24        63 tracks of 0.48 um
east column (u_slice2, u_slice3)     1,632.00     slice outline
margin, core to die                  17.76        as at the west
**die**                              **3,329.76**
==================================== ============ =============================

The core is 3,294.24 x 1,561.14 um. The core's corner snaps to the site grid
counted from the die's origin, which is why the 17.5 um margin becomes
17.76 um across and 18.90 um along.

The vertical channel is 0.24 um wider than the planned 30 um. The east
column is mirrored, so a slice pin at x from the slice's west edge lands at
1,632.00 - x in the east column. Both columns have their Metal4 pins on the
0.48 um track grid only if the distance between them is a whole number of
tracks. At 30.00 um the east column's pins would stand half a track off the
grid, and every bus pin there would block two tracks and need an off-grid
access. The horizontal channel stays at 30.00 um, because the pins on the
slices' south and north edges run on vertical tracks, which a shift in y
does not move.

Against the stand-in slice of 1,550.40 um the die is 163.20 um wider, which
is the extra width of the two columns and the wider vertical channel less
the 0.24 um of rounding that the old core needed. It is 15.12 um lower,
because the wider strip holds the same cells in four rows fewer.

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
u_slice0  0       R0           17.76, 287.28      west, on the strip
u_slice1  1       R0           17.76, 940.98      west, above u_slice0
u_slice2  2       MY           1,680.00, 287.28   east, on the strip
u_slice3  3       MY           1,680.00, 940.98   east, above u_slice2
========= ======= ============ ================== ==========================

The feedthrough pins on the north edge of a south slice lie straight under
the bus pins of the slice above, so the north slices' buses cross the
horizontal channel as straight vertical wires. Each slice has a halo of
2 um in which no cell is placed.

2.2 FIFOs
---------

The four FIFO macros (``u_fifo<b>/u_macro``, 702.83 x 136.97 um) stand in a
row against the south core edge, mirrored about the horizontal axis (MX) so
that their pin edge faces the logic rows. FIFO b lies under the column of
branch b. Each FIFO has a halo of 10 um, the outer two stand 40 um from the
west and east core edges, and each pair is packed at 20 um, halo to halo.
This leaves a gap of 362.77 um between the pairs, under the vertical
channel, which holds the feeders, combiners, slicers, MSE monitors, switch
controller and ring node. Their positions are listed in the following table.

========= ============= ====================== ==========
Instance  Orientation   x range (um)           Column
========= ============= ====================== ==========
u_fifo0   MX            57.60 to 760.43        west
u_fifo1   MX            780.48 to 1,483.31     west
u_fifo2   MX            1,846.08 to 2,548.91   east
u_fifo3   MX            2,568.96 to 3,271.79   east
========= ============= ====================== ==========

3. Strip and utilization
========================

Utilization is the standard-cell area of the synthesized netlist over the
core area less the slices, the FIFOs and their halos. Cell area is counted
as the cells' footprint in the rows (LEF size). All of the top's own logic
is placed in the strip. The channels and the band take tie cells, buffers,
the clock tree and antenna diodes only, so the strip is sized for 52%.

The strip height follows from the netlist of 15,074 cells, as the following
table shows. The flow repeats this derivation on every netlist.

======================================== ===================
Quantity                                 Value
======================================== ===================
cell area as synthesized                 0.2315 mm2
placeable area at 52%                    0.4452 mm2
FIFOs with halos, within the core        0.4249 mm2
strip area needed                        0.8701 mm2
strip height needed (3,294.24 um wide)   264.1 + 2.0 um halo
strip height chosen                      268.38 um (71 rows)
======================================== ===================

The strip then has 0.4526 mm2 free and is used to 51.2%. Over the whole core
less macros and halos (0.6152 mm2) the utilization is 37.6%. The 52% target
cannot be met over that area, because the die is fixed by the slices and
the channels and band add 0.163 mm2 that hold no logic.

The layout adds cells to the strip after this point. The cell area at each
stage is listed in the following table.

======================================== ============ ============ =========
Stage                                    Cells        Area (mm2)   Strip (%)
======================================== ============ ============ =========
synthesis                                15,074       0.2315       51.2
placed, scan flip-flops and repair       18,087       0.2855       63.1
clock trees and hold repair              18,687       0.2982       65.9
routed, with 1,202 antenna diodes        20,517       0.3098       68.5
======================================== ============ ============ =========

The scan flip-flops account for most of the growth, since each of the 2,266
flip-flops grows by about 30% when it is swapped for its scan twin. The strip
column counts all cells against the strip's free area, although the clock
buffers in the channels and the diodes beside the slices lie outside it.

4. Channels and band
====================

The horizontal channel, the vertical channel and the band have rows for tie
cells, buffers, the clock tree and antenna diodes. Soft placement blockages
keep the global placer out of them, and the detailed placer may still use
them for repair buffers.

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

The 280 tie cells are fixed before global placement. Note that the row
cutter drops a group of two rows between a macro and the core edge, so the
band is sized to keep three.

5. Pins
=======

The pins are placed by interface within the ranges in the following table.
Horizontal pins are on Metal3 and vertical pins on Metal2.

=============== ===================================== ===========================================
Edge            Range                                 Ports
=============== ===================================== ===========================================
west            18.90 to 28.90 um                     ``core_clk``
west            28.90 to 287.28 um (the strip)        ``core_rst_n``, ``smp0_data`` to
                                                      ``smp3_data``, ``smp0_valid`` to
                                                      ``smp3_valid``
east            18.90 to 287.28 um (the strip)        ``sym0_data``, ``sym1_data``,
                                                      ``sym0_valid``, ``sym1_valid``
north           1,649.76 to 1,680.00 um (channel)     ``ring_clk``, ``ring_rst_n``,
                                                      ``ring_in_*``, ``ring_out_*``
south           1,483.31 to 1,846.08 um (FIFO gap)    ``scan_en``, ``test_mode``, ``scan_in``,
                                                      ``scan_out``
=============== ===================================== ===========================================

Each sample bus and each symbol bus is kept together in bit order. The scan
and test pins sit in the gap between the FIFO pairs, because no signal
routes across a FIFO.

The port registers (``u_west0`` to ``u_west3`` and ``u_east0``,
``u_east1``) are held in a placement region 100 um wide along their own
edge of the strip. Without it the placer pulled some of them towards their
loads, up to 2.8 mm from their pins.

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
1,201 diodes, and the antenna repair after global routing adds a few more.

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
TopMetal2    6.0            3.0          58.85        across the die, fed at the west
                                                      and east edges
Metal5       2.0            2.0          12.0         over each FIFO
============ ============== ============ ============ ===============================

One pair of TopMetal2 straps is centred on the horizontal channel and one on
the band's rows, and the pitch is the distance between the two (647.38 um)
over eleven. The TopMetal2 straps land on the slices' TopMetal1 supply
straps, and the Metal5 straps of each FIFO cross its Metal4 pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and join the TopMetal1 straps above. ``VDD!``
and ``VDDARRAY!`` both connect to ``VDD``.

7.2 Static drop
---------------

The top may drop 1.0% of the supply on each rail, which is 12 mV at 1.2 V.
The TopMetal2 straps carry the current from the die edges to the slices and
the strip. Each rail has 27 straps of 6 um across the 3,329.76 um die, and
TopMetal2 has 0.0145 ohm per square, so one strap is 8.05 ohm and the 27 in
parallel are 0.298 ohm. A rail fed at both ends and loaded evenly drops
I x R / 8 at its centre, so the straps hold the drop to 1.0% for up to
322 mA on each rail. The slices' own 2.0% comes on top of this.

8. Clocking
===========

8.1 Core clock
--------------

``core_clk`` enters at the southwest corner. A trunk of five
``sg13g2_buf_8`` runs north along the west end of the FIFO row and then
east above the FIFOs, with a buffer every 400 um, to a root
(``sg13g2_buf_16``) at x = 1,664.88 um under the vertical channel. The trunk
is placed by the flow, because the tree builder puts its root at the centre
of all sinks, which lies among the slices. From the root the tree drives the
top's registers, the four FIFOs and the clock pins of the four slices. The
south slices' pins lie at the inner corners, next to the root, and the north
slices' pins are reached up the vertical channel.

The tree builder balances a slice's pin against the longest insertion delay
of its timing view. Where that leaves a slice pin early, ``sg13g2_buf_2``
buffers in front of it move the middle of the view's range (1.63 to 1.96 ns
at the slow corner) to the mean arrival at the top's registers. On the
current views the builder's own result is within 0.025 ns of that, and the
pins need none. The builder also clocks the FIFOs up to 0.7 ns ahead of the
registers around them, and up to seven ``sg13g2_buf_2`` in front of each
FIFO clock pin bring it level. Without these buffers the flat skew of an
earlier netlist was 0.75 ns at the slow corner, against 0.38 ns with them.

Insertion delay from the pin to any flip-flop or SRAM, measured flat, must
not exceed 5.1 ns, and flat skew must not exceed 0.8 ns. The routed layout
gives the figures in the following table, timed flat with the slices'
routed netlists and parasitics.

========== ======================== ============ =============================
Corner     Insertion delay (ns)     Skew (ns)    Top registers, mean (ns)
========== ======================== ============ =============================
slow       2.99 to 3.39             0.40         3.13
fast       1.21 to 1.42             0.20         1.33
========== ======================== ============ =============================

8.2 Ring clock
--------------

``ring_clk`` enters at the vertical channel on the north edge and has a small
tree of its own, down the vertical channel to the ring node at the centre of
the strip and to the slices' ``ring_clk`` pins, each behind one
``sg13g2_buf_2``. Its top registers sit at 1.25 ns at the slow corner, and
the slices' ring flip-flops within 0.13 ns of them.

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
shift simulation. The chain lengths are listed in the following table.

====== ========== ============= ===================
Chain  Clock      Top flops     Length with slices
====== ========== ============= ===================
0      core_clk   504           3,372
1      core_clk   506           3,374
2      core_clk   507           3,375
3      core_clk   500           3,364
4      ring_clk   249           841
====== ========== ============= ===================
