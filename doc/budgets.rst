.. ==========================================================================
.. budgets.rst : slice port budgets and floorplan sizes
.. ==========================================================================

=========================================
Diversity Equalizer: Budgets and Sizes
=========================================

1. Design
=========

The equalizer slice ``eq_slice`` is hardened once and placed four times
over the top strip, two slices in each column. The south slices reach the
strip directly. The north slices reach it through the feedthroughs of the
south slice below them, across a 30 um channel. Every slice has the same
port budgets, so that one layout serves all four places.

A budget is the share of a clock period that lies outside the slice. It is
counted from the mean clock arrival at the slice's registers, as the
sign-off defines port delays. The slice keeps the rest of the period, less
the setup uncertainty of 0.25 ns.

2. Slice port budgets
=====================

The budgets of the slice ports are listed in the following table. Minimum
delays are 0 ns on every port. In the shift mode every port has 20 ns on
either side, which is half of the 40 ns shift period.

===================================== ========== ========== ===========================
Ports                                 Clock      func (ns)  Inside the slice (ns)
===================================== ========== ========== ===========================
``smp_valid``, ``smp_data``           core_clk   3.5 in     3.75 to the register
``dec_valid``, ``dec_hold``,          core_clk   3.5 in     3.75 to the register
``dec_data``
``core_rst_n``                        core_clk   3.5 in     3.75 to recovery
``eq_valid``, ``eq_data``             core_clk   3.5 out    3.75 from the clock
``ring_in_*``, ``ring_rst_n``         ring_clk   20 in      19.75
``ring_out_*``                        ring_clk   20 out     19.75
``scan_in[3:0]``, ``scan_out[3:0]``,  core_clk   3.75       3.5
``scan_en``, ``test_mode``
``scan_in[4]``, ``scan_out[4]``       ring_clk   20         19.75
``ft_*_in`` to ``ft_*_out``           none       2.0 bound  all of the bound
===================================== ========== ========== ===========================

Every input is driven by ``sg13g2_buf_4``, and the clocks by
``sg13g2_buf_8``. Every output drives 10 fF. These are the values that the
top's own limits give for its ports.

3. Derivation
=============

3.1 Samples and decisions
-------------------------

The sample and decision buses start at registers in the top strip. The
north slice is the far end, and its input budget follows from the segments
in the following table (slow corner, 1.08 V, 125 C).

========================================================= ==========
Segment                                                   ns
========================================================= ==========
clock to output of the top's launch register              0.6
about 1 mm of repeated strip wire                         0.8
feedthrough of the south slice (bound)                    2.0
30 um channel                                             0.0
margin                                                    0.1
Input budget                                              3.5
========================================================= ==========

A south slice receives the same buses about 2 ns earlier, which is spare
time at the top. The core reset leaves the top's last reset register and
reaches the north slices through ``ft_ctl``, so it has the same budget.

3.2 Filter output
-----------------

The filter output register of a slice is captured by the combiner input
register of its carrier, about 1.5 mm away in the strip. The output budget
follows from the segments in the following table.

========================================================= ==========
Segment                                                   ns
========================================================= ==========
feedthrough of the south slice (bound)                    2.0
about 1.5 mm of repeated strip wire                       1.2
setup of the combiner input register                      0.3
Output budget                                             3.5
========================================================= ==========

3.3 Feedthroughs
----------------

A feedthrough carries a bus of the north slice straight across the 620 um
height of the south slice, through buffers only. Its input and output
pins stand one above the other, so the path is one buffered wire of about
0.65 mm, which takes about 0.5 ns at the slow corner. The bound of 2.0 ns
leaves room for the buffers that the router adds and for detours round the
slice's own cells. The feedthrough ports are tied to ``core_clk`` at zero
delay only to place them in a clock group, so the setup uncertainty of
0.25 ns is taken from the bound as well.

3.4 Register ring and scan
--------------------------

Each ring node is one register stage on ``ring_clk``, so a ring word has a
whole 40 ns period from one node to the next. Half of it lies on each side
of a slice port. Scan ports take half the period of their chain's clock on
each side, which is 3.75 ns for chains 0 to 3 and 20 ns for chain 4 in the
functional mode. ``scan_en`` and ``test_mode`` come with the ``core_clk``
chains.

3.5 Crossings
-------------

Every transfer between ``core_clk`` and ``ring_clk`` passes a two-stage
synchronizer or is held data qualified by a synchronized flag. Each
crossing is bounded to 7.5 ns, one functional ``core_clk`` period, without
clock latency, and has no hold check. The bound keeps the bits of a held
word within one core cycle of each other, so the word is settled when its
flag arrives.

4. Floorplan sizes
==================

4.1 Outline
-----------

The slice outline is 1632.00 x 623.70 um, with the core inset by one site
width (4.80 um) at the sides and by two rows (7.56 um) at the top and
bottom. The height follows the 2 x 2 arrangement of the top. The width
follows from the cell area at the utilization target, as the following
table shows for the first placement of the complete RTL.

========================================================= ====================
Quantity                                                  Value
========================================================= ====================
core                                                      1622.40 x 608.58 um
SRAM                                                      784.48 x 64.36 um
SRAM with its 10 um halo, clipped to the core             794.48 x 84.36 um
four SRAMs with halos                                     0.268 mm2
channel floors kept for wires                             0.083 mm2
placeable core area                                       0.636 mm2
placed cell area, scan flip-flops and repair included     0.334 mm2
utilization                                               52.5 %
========================================================= ====================

The utilization is the cell area over the core area less the SRAMs, their
halos and the channel floors. It is held to 52 % within 5 points, over the
whole core and in each region, and is measured on the placed layout by the
floorplan check. Every further 0.01 mm2 of cells needs 0.019 mm2 of core,
or 32 um of width. The planned 0.36 mm2 would need an outline about
1725 um wide.

The first outline of 1550 um counted the channels as placeable at 52 %.
They hold far less, because only the cells on the SRAM pins belong there
and the rest of each channel must stay free for their wires.

4.2 SRAM column and channels
----------------------------

The SRAMs stand in one column against the west core edge, turned R0 with
their pins down, from the north edge down in name order. Under each pin
edge lie the 10 um halo, a channel of at least 40 um and the halo of the
next SRAM, so the column pitch is at least 124.4 um and the column takes
about 500 um of the 608.6 um core height. The rest forms one open area in
the south-west corner, which reaches the east side along its whole height.

The cells on the SRAM pins (read registers, control and write data
registers, the inverter that drives each read enable and the ties of unused
pins) form a region at the top of each channel. The region is as deep as its
cells need at the utilization target, and those cells are placed under the
pins that they serve. The floor of each channel under its region carries a
soft placement blockage. With other logic there, about 400 nets had to leave
one channel over some 220 horizontal tracks, and global routing could not
finish.

4.3 Pins
--------

The bus pins stand on the south edge at the east end, on Metal4 at a pitch
of 1.92 um, with ``core_clk`` nearest the south-east corner. Each bus bit
has its feedthrough partner beside it on the south edge, and the far end of
that feedthrough on the north edge straight above it. The pins take about
600 um of each edge.
