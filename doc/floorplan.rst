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
so every size below follows from the slice outline (1,550.40 x 623.70 um),
the 30 um channels and the height of the strip. The flow reads the slice and
FIFO sizes from their LEF views and computes the outline, so a new slice
outline moves the whole floorplan with it.

The die is 3,166.56 x 1,614.06 um, close to 2:1. The height is the sum of
the parts stacked from south to north, as the following table shows.

==================================== ============ =============================
Part                                 Height (um)  Rule
==================================== ============ =============================
margin, die to core                  18.90        17.5 um up to the row grid
strip                                283.50       75 rows of 3.78 um
south slices (u_slice0, u_slice2)    623.70       slice outline
horizontal channel                   30.00        exact
north slices (u_slice1, u_slice3)    623.70       slice outline
band                                 15.36        halo, then 3 rows on the grid
margin, core to die                  18.90        as at the south
**die**                              **1,614.06**
==================================== ============ =============================

The width is built the same way across one row of slices.

==================================== ============ =============================
Part                                 Width (um)   Rule
==================================== ============ =============================
margin, die to core                  17.76        17.5 um up to the site grid
west column (u_slice0, u_slice1)     1,550.40     slice outline
vertical channel                     30.00        exact
east column (u_slice2, u_slice3)     1,550.40     slice outline
rounding of the core                 0.24         whole sites of 0.48 um
margin, core to die                  17.76        as at the west
**die**                              **3,166.56**
==================================== ============ =============================

The core is 3,131.04 x 1,576.26 um. The core's corner snaps to the site grid
counted from the die's origin, which is why the 17.5 um margin of the first
estimate becomes 17.76 um across and 18.90 um along. The die is 3.44 um
narrower and 29.06 um taller than the first estimate of 3,170 x 1,585 um.
Of the added height, 13.50 um is in the strip (section 3), 7.40 um in the
slices, 5.36 um in the band, which must hold three whole rows above the
halo of the north slices, and 2.80 um in the margins.

2. Macros
=========

2.1 Slices
----------

The slices sit flush with the west and east core edges. The east column is
mirrored about the vertical axis, so the bus pins of every slice, which lie on
its south edge at the inner end, face the vertical channel. Their
positions are listed in the following table (lower left corner of the
placed outline).

========= ======= ============ ================== ==========================
Instance  Branch  Orientation  Position (um)      Place
========= ======= ============ ================== ==========================
u_slice0  0       R0           17.76, 302.40      west, on the strip
u_slice1  1       R0           17.76, 956.10      west, above u_slice0
u_slice2  2       MY           1,598.16, 302.40   east, on the strip
u_slice3  3       MY           1,598.16, 956.10   east, above u_slice2
========= ======= ============ ================== ==========================

The feedthrough pins on the north edge of a south slice lie straight under
the bus pins of the slice above, so the north slices' buses cross the
horizontal channel as straight vertical wires. Each slice has a halo of
2 um in which no cell is placed.

Note that a 30 um vertical channel puts the pins of the mirrored column half a
Metal4 track (0.24 um) off the track grid of the west column. A channel of
30.24 um would put both columns on the grid.

2.2 FIFOs
---------

The four FIFO macros (``u_fifo<b>/u_macro``, 702.83 x 136.97 um) stand in a
row against the south core edge, mirrored about the horizontal axis (MX) so
that their pin edge faces the logic rows. FIFO b lies under the column of
branch b. Each FIFO has a halo of 10 um, the outer two stand 40 um from the
west and east core edges, and each pair is packed at 20 um, halo to halo.
This leaves a gap of 199.6 um at the centre, under the vertical channel, which
holds the feeders, combiners, slicers, MSE monitors, switch controller and
ring node. Their positions are listed in the following table.

========= ============= ====================== ==========
Instance  Orientation   x range (um)           Column
========= ============= ====================== ==========
u_fifo0   MX            57.60 to 760.43        west
u_fifo1   MX            780.48 to 1,483.31     west
u_fifo2   MX            1,682.88 to 2,385.71   east
u_fifo3   MX            2,405.76 to 3,108.59   east
========= ============= ====================== ==========

3. Strip and utilization
========================

Utilization is the standard-cell area of the synthesized netlist over the
core area less the slices, the FIFOs and their halos. Cell area is counted
as the cells' footprint in the rows (LEF size). All of the top's own logic
is placed in the strip. The channels and the band take tie cells and buffers
only, so the strip is sized for 52%.

The strip height follows from the netlist of 15,338 cells, as the following
table shows.

======================================== ===================
Quantity                                 Value
======================================== ===================
cell area as synthesized                 0.2332 mm2
placeable area at 52%                    0.4485 mm2
FIFOs with halos, within the core        0.4249 mm2
strip area needed                        0.8734 mm2
strip height needed (3,131.04 um wide)   279.0 + 2.0 um halo
strip height chosen                      283.50 um (75 rows)
======================================== ===================

The strip then has 0.4565 mm2 free and is used to 51.1%. Over the whole core
less macros and halos (0.6123 mm2) the utilization is 38.1%. The 52% target
cannot be met over that area with this die, because the die is fixed by the
slices and the channels and band add 0.156 mm2 that hold no logic. The first
estimate of 270 um assumed 13,000 cells. At 15,338 cells the strip would be
used to 57% at that height, which is why it was raised by four rows.

4. Channels and band
====================

The horizontal channel, the vertical channel and the band have rows for tie
cells, buffers and the clock tree. Soft placement blockages keep the global
placer out of them, and the detailed placer may still use them for repair
buffers.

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
west            28.90 to 302.40 um (the strip)        ``core_rst_n``, ``smp0_data`` to
                                                      ``smp3_data``, ``smp0_valid`` to
                                                      ``smp3_valid``
east            18.90 to 302.40 um (the strip)        ``sym0_data``, ``sym1_data``,
                                                      ``sym0_valid``, ``sym1_valid``
north           1,568.16 to 1,598.16 um (channel)     ``ring_clk``, ``ring_rst_n``,
                                                      ``ring_in_*``, ``ring_out_*``
south           1,483.31 to 1,682.88 um (FIFO gap)    ``scan_en``, ``test_mode``, ``scan_in``,
                                                      ``scan_out``
=============== ===================================== ===========================================

Each sample bus and each symbol bus is kept together in bit order. The scan
and test pins sit in the gap between the FIFO pairs, because no signal
routes across a FIFO.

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
the band's rows, and the pitch is the distance between the two (647.4 um)
over eleven. The TopMetal2 straps land on the slices' TopMetal1 supply
straps, and the Metal5 straps of each FIFO cross its Metal4 pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and join the TopMetal1 straps above. ``VDD!``
and ``VDDARRAY!`` both connect to ``VDD``.

7.2 Static drop
---------------

The top may drop 1.0% of the supply on each rail, which is 12 mV at 1.2 V.
The TopMetal2 straps carry the current from the die edges to the slices and
the strip. Each rail has 27 straps of 6 um across the 3,166.56 um die, and
TopMetal2 has 0.0145 ohm per square, so one strap is 7.65 ohm and the 27 in
parallel are 0.283 ohm. A rail fed at both ends and loaded evenly drops
I x R / 8 at its centre, so the straps hold the drop to 1.0% for up to
340 mA on each rail. The slices' own 2.0% comes on top of this.

8. Clocking
===========

``core_clk`` enters at the southwest corner. Its tree runs along the strip to
a root at the centre of the strip, under the vertical channel. From the root
it drives the top's registers and the clock pins of the four slices. The
south slices' pins lie at the inner corners, next to the root, and the north
slices' pins are reached up the vertical channel. Insertion delay from the
pin to any flip-flop or SRAM, measured flat, must not exceed 5.1 ns, and flat
skew must not exceed 0.8 ns. The tree is balanced to the slices' own
insertion delay once their timing views exist.

``ring_clk`` enters at the vertical channel on the north edge and has a small
tree of its own, down the vertical channel to the ring node at the centre of
the strip and to the slices' ``ring_clk`` pins.
