.. ==========================================================================
.. s09_slice_outline.rst : slice outline at the starting utilization
.. ==========================================================================

==============================================
s09: Slice Outline at 52% Starting Utilization
==============================================

1. Run
======

The floorplan section of the plan was revised: utilization is now the
synthesized cell area over the whole core less the SRAMs and their halos,
52% within one point, and the regional 52% rule gives way to routability
(no global-route overflow, a clean detailed route, and density ceilings by
region taken from a routed run of the chosen outline). ``config.mk`` now
derives the outline from the netlist with ``outline.py`` on every
floorplan, as the compact variant of c01 did.

The candidates were built to global route in build folders of their own
(``make grt-eq_slice SLICE_BUILD=build/exp_X SLICE_THREADS=4`` with the
variable named below on make's command line), on the synthesized netlist of
the final RTL (15,907 cells, 270,665 um2). The chosen outline was then built
in the main folder at 8 threads through GDS and views. The results at 4 and
8 threads were the same to the last cell. The repository was at ``2d84f14``
with the outline changes uncommitted; they landed as ``2f2f38e``.

2. Outlines
===========

The plan asks for a core of about 537 um first (a top ratio of about 2.05),
and allows the rows under the SRAM column to widen the channels instead.
The candidates are listed in the following table. Overflow is the global
router's last count of gcell edges over the derated capacity, with the
tracks over; every such edge had free tracks left.

======= =========================== ================= ============ ============= ==========
Run     Outline                     Die (um)          Top ratio    Edges/tracks  Setup (ns)
======= =========================== ================= ============ ============= ==========
exp_a   six rows under the column   1,478.88 x 551.88 2.05         24 / 33       +0.335
exp_b   channels 43 um              1,500.00 x 544.32 2.10         5 / 5         +0.512
exp_c   channels 40 um (c01)        1,543.68 x 529.20 2.20         7 / 8         +0.615
exp_d   channels 47 um              1,458.72 x 559.44 2.00         6 / 6         +0.434
======= =========================== ================= ============ ============= ==========

Setup is the flow's slack at the slow corner after repair on the global
routes. Every outline starts at 52.0%.

The six open rows of exp_a drew logic under the column. Its nets then ran
round the column's west end through the 4.8 um margin, where 10 gcells
overflowed beside ``u_bank1_a`` and ``u_bank1_b``, besides the channel end.
That outline was dropped, and the spare height went to the channels. The
other three overflow at one place only, the east end of the
``u_bank1_a`` channel at about (792 to 850, 300 to 340) um. c01's outline,
which routed without overflow on the netlist of s07, overflows there too
on the final netlist.

3. The channel end
==================

The congestion report names Metal2 alone. The nets in the overflowing
gcells are the read data of SRAM a of both banks (``u_taps.read_a[0]`` and
``read_a[1]``) and the clock, on their way to the bank multiplexer that
joins them. Its 71 cells are held in a region 12 um wide east of the column
that spans both channels, and the placer put them at the lower end, beside
``read_a[1]``, so the 48 ``read_a[0]`` wires come down along the SRAM's east
edge. Attempts on exp_b, each read at global route, are listed in the
following table.

======= ============================================= =============
Run     Change                                        Edges/tracks
======= ============================================= =============
exp_b   Metal2 held back 65%                          5 / 5
exp_b4  Metal2 held back 60%                          1 / 2
exp_b5  Metal2 held back 55%                          3 / 3
exp_b2  multiplexer region at 25% fill (20 um wide)   6 / 7
exp_b3  multiplexer region at 15% fill (34 um wide)   3 / 3
exp_b6  multiplexer region 14.4 um further east       3 / 4
exp_b7  multiplexer region 28.8 um further east       3 / 3
exp_b8  Metal2 in the SRAM halos held back 15%        5 / 6
exp_b9  multiplexer region at the lower channel only  12 / 13
exp_d2  exp_d with Metal2 held back 60%               6 / 7
exp_d3  exp_d with Metal2 held back 55%               8 / 8
======= ============================================= =============

A wider region leaves the overflow where it was and sends some wires round
the column's west end (exp_b3). A region at the lower channel alone does the
same for the B banks (exp_b9, ten gcells in the west margin). None of the
changes removes the last edges, which move within the same few gcells from
run to run. The mainline keeps the setting of exp_b4 (Metal2 held back 60%)
and the region as before. The other changes were taken out again.

4. Result
=========

The chosen outline is 1,500.00 x 544.32 um (816,480 um2), with a core of
1,490.40 x 529.20 um and 43 um channels, 47.9 um deep after the snaps to the
row grid (46.7 um for the lowest). The top built round it has a ratio of
2.10. Global routing ends with one gcell edge two tracks over the derated
capacity:

.. code-block:: text

    [INFO GRT-9038] Overflow of the first routes: 2468 tracks on 1357 gcell edges, 450 edges short of tracks.
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Detailed routing ends with no violation (``DRT-0199 Number of violations
= 0``) and no antenna fault. The figures of the layout are compared with the
last signed-off slice in the following table.

===================================== ===================== =====================
Figure                                s08 (old outline)     s09
===================================== ===================== =====================
die (um)                              1,632.00 x 623.70     1,500.00 x 544.32
starting utilization                  37.6%                 52.0%
placed density, free core             52.0%                 76.7%
placed density, channel regions       40.5 to 40.8%         40.5 to 41.1%
placed density, open area             52.3%                 82.1%
global route, edges over              20 tracks             1 edge, 2 tracks
router violations, last pass          0                     0
setup WNS, flow, routed (ns)          +0.431                +0.482
hold WNS, flow, routed, fast (ns)     +0.086                +0.077
cells after routing                   20,422                19,831
cell area after routing (um2)         355,258               350,849
===================================== ===================== =====================

The floorplan check takes its density ceilings from this run: 45% for the
channel and multiplexer regions (placed at up to 41.6%) and 85% for the
open area (82.1% placed, 84.3% routed). It passes on this layout and was
seen to fail on the old outline (utilization 37.6%) and with the open-area
ceiling set to 80%.

5. Open
=======

* The plan's routability rule asks for no global-route overflow. One gcell
  edge stays two tracks over the derated Metal2 capacity at the end of the
  ``u_bank1_a`` channel, after the ten attempts above. The detailed route
  is clean.
* The ratio of 2.00 (exp_d) was not taken, because it left more overflow at
  the same place (6 to 8 edges) in three tries. The top's ratio is 2.10.
* The candidates ran while the scan stitch script was being changed, so
  their chains differ. The chosen layout was rebuilt after that change
  landed.
