.. ==========================================================================
.. f01_global_route_overflow.rst : cause and fix of global-route overflow
.. ==========================================================================

==========================================
f01: Global-Route Overflow of Both Levels
==========================================

1. Start
========

The specification's routability rule asks for global routing without
overflow. Release 1.2 (run m06) ends global routing with 9 gcell edges over
the adjusted capacity in the slice and 245 edges, 278 tracks over, in the
top. Every such edge has free tracks, and detailed routing is clean. The
release 1.0 top had 107 edges. The layouts of 1.0 and 1.2 were built again
for this run from commit 04a3d8e and came out byte for byte as in m06, so
the congestion reports read here are those of the released databases.

2. Top: where and why
=====================

The global router's last report of the 1.2 top names horizontal congestion
on 191 of its 193 entries, and its first pass puts the overflow on Metal3
(214 tracks) and Metal5 (119), the two horizontal signal layers. Every
entry lies in the strip above the FIFOs (y = 140 to 300 um). The entries
stand in narrow columns, and each column holds a TopMetal1 strap of the
grid, as the following table shows.

=========================== ============ =====================================
Overflow columns x (um)     Entries      TopMetal1 straps in the column (um)
=========================== ============ =====================================
684.0 to 705.6              40           694.56, 701.76
763.2 to 777.6              26           770.16, 777.36
835.2 to 849.6              10           845.76
979.2 to 1,008.0            74           996.96, 1,004.16
1,065.6 to 1,080.0          21           1,072.56, 1,079.76
1,137.6 to 1,159.2          8            1,148.16, 1,155.36
1,432.8 to 1,447.2          2            1,450.56 (edge)
1,612.8                     1            1,608.96
1,972.8 to 1,987.2          19           1,979.76, 1,986.96
=========================== ============ =====================================

Each TopMetal1 strap meets every Metal1 rail of its net with a via stack,
every 7.56 um along the strap. A stack's pad on Metal3 and on Metal5 is as
high as the 0.44 um rail and, with the spacing rule, closes about three
0.42 um tracks on each layer in its gcell. Only the columns in the busiest
stretches of the strip overflow: x = 600 to 1,160 um, where carrier 0's
combiner, slicer and MSE monitors meet the filter outputs of ``u_slice0``
and ``u_slice1`` and the FIFO read data (the nets named in the report are
``u_combiner.filter_out``, ``u_slicer.dec_data``, ``u_mse.power`` and
``u_fifo_read.later``), and x = 1,970 um, at carrier 1's combiner. Outside
those stretches the straps take the same tracks without overflow. The
slices' and FIFOs' pins are not the cause: no entry lies at a slice edge,
and the FIFO pins (y = 164 um) carry only 2 entries.

The 1.0 top overflows in the same columns, with 107 edges. The 1.2 strip is
one row lower (283.50 um in place of 287.28 um), and its datapath is placed
again from a new netlist, which puts more wires through the same columns.
Both layouts share the cause.

3. Slice: where and why
=======================

The 1.2 slice's nine edges are vertical, on Metal2, in the gcell column
x = 0 to 7.2 um at y = 57.6 to 122.4 um: the 4.8 um margin between the
die edge and the west end of ``u_bank1_b``. The nets there are the read
registers ``u_taps.g_read[1].word_b`` at x = 10 to 24 um in the channel
under that SRAM, and the gates they load, at x = 370 to 385 um in the
channel above it. Those gates merge the read data of bank 1 with those of
bank 0 one gate after the read registers, a structure new in release 1.2,
so the macro placement's rule for cells that join two SRAMs, which looks
one net from each SRAM's own cells, misses them. The placer put them
between the channels, and their inputs go round the column's west end,
where the margin has ten tracks.

4. Fixes and attempts
=====================

Each attempt was built with the spare cells of release 1.3 to detailed
routing (``make`` with a build folder and settings file of its own, six
threads), judged on the global route after repair and checked for a clean
detailed route. The slack figures are the flow's own extraction after
detailed routing.

The slice looks two nets from the SRAMs' cells for joining cells
(``JOINED_DEPTH = 2``). The macro placement then holds 299 cells in the
regions east of the column, where 129 stood before, and the read data of
bank 1 leave their channel eastwards. The results are listed in the
following table.

================================== ============= ============ ============
Slice layout                       Edges/tracks  Setup (ns)   Hold (ns)
================================== ============= ============ ============
1.2 (p03)                          9 / 9         +0.352       +0.095
1.3 spares only                    10 / 10       +0.571 (grt) +0.213 (grt)
1.3 spares and joining depth 2     1 / 1         +0.285       +0.070
1.3, an intermediate spare mix     2 / 2         +0.057       +0.086
1.3, final spare plan              1 / 1         +0.399       +0.071
================================== ============= ============ ============

The last edge stands at the east end of the SRAM channels, where the
joining regions open, the place that run s09 could not clear in ten
attempts. The slack figures are the flow's, after detailed routing, and
those of the spares-only row after global routing.

The top keeps fewer strap pairs in the strip. The rails need little: the
strip's own logic draws about 13 mA (16 mW of release 1.2 at 1.2 V) over 75
rows, and a Metal1 rail of 0.44 um (0.31 ohm/um) loaded evenly and fed
every 226.8 um drops about 0.12 mV at its middle, against the top's
12 mV; over 680 um it drops about 1.1 mV. The attempts are listed in the
following table, each as the global router's count of edges over, and
tracks over, after its first pass and after the repair on global routes.
Runs e0 to e3 took the slice views of release 1.2 and the first spare
plan, e4 and e5 an intermediate plan, and e6 to e10 the final plan and its
slice.

===== ================================================= ============= ============= ========== ==========
Run   Grid of the strip and other change                First pass    Repaired      Setup (ns) Hold (ns)
===== ================================================= ============= ============= ========== ==========
m06   every pair, 75.6 um (release 1.2, no spares)      314 / 344     245 / 278     +0.431     +0.085
e0    every pair                                        485 / 520     263 / 313     +0.342     +0.065
e1    every second pair, 151.2 um                       116 / 130     134 / 164     +0.303     +0.023
e2    every third pair, 226.8 um                        83 / 94       64 / 74       +0.348     +0.057
e3    every fourth pair, 302.4 um                       353 / 370     140 / 159     +0.451     +0.055
e4    every pair, each rail on every third pair         157 / 179     153 / 160     +0.531     +0.058
e5    every second pair, each rail on every second      71 / 75       52 / 53       +0.649     +0.065
e10   every third pair                                  157 / 187     161 / 184     +0.392     +0.058
e6    every third pair, placement density 0.55          135 / 167     140 / 165     +0.445     +0.083
e7    every third pair, Metal3 held back 45%            129 / 155     136 / 158     +0.466     +0.095
e8    every third pair, none at x = 680 to 1,160 and    38 / 40       116 / 123     +0.395     +0.049
      1,940 to 2,000 um
e9    as e8, and a full global route after repair       38 / 40       167 / 188     +0.416     +0.026
===== ================================================= ============= ============= ========== ==========

The m06 figures of slack are the sign-off's, the others the flow's own
extraction after detailed routing; every run routed without a violation.
Fewer strap columns clear the stretches between them, but the figures move
by a factor of four with the placement, which follows the grid (e2 and e10
differ only in the spare plan and its slice). At 302.4 um the remaining
columns fell inside carrier 0's stretch. Thinning the stacks on every strap
(e4, e5) does less than removing the straps, because a gcell that holds one
stack loses its three tracks however many rails the strap skips. A lower
placement density (e6) and a smaller hold-back on Metal3 (e7) move the
figure by less than the placement does, so neither the placer's packing nor
the derating holds the overflow. Keeping every strap out of the two
combiners' stretches (e8) leaves 38 edges after the first pass; the repair
on global routes then adds buffers in carrier 0's stretch, and the
incremental pass ends at 116 edges, all in that stretch (x = 813 to
943 um) and none at a strap. A full second pass (e9) ends higher. The
release takes e8's grid (``flow/diveq_top/settings_1_3.tcl``).

5. Result
=========

Global routing of release 1.3 ends with 1 edge in the slice (9 in 1.2) and,
in the top, 38 edges after the first pass and 116 edges, 123 tracks over,
after the repair (245 in 1.2), on the development build, which the closing
run repeats. Detailed routing is clean at both levels. The top's remaining
edges lie where carrier 0's filter outputs, decisions, MSE terms and FIFO
read data cross the strip above FIFO 1, which the strip's height and the
rule that the top routes over neither slices nor SRAMs fix: there the
east-west demand is within a few tracks of the Metal3 and Metal5 capacity,
and the repair's buffers take the rest. Both levels still miss the rule,
so the item stays open with these figures, after three kinds of attempt at
the top (fewer straps and straps kept out of the busy stretches, thinner
stacks, a lower placement density) and one at the slice besides run s09's
ten. The cost of the fix is static drop, which the sign-off of release 1.3
gives (run m07).
