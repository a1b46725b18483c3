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
top's own limits give for its ports. The slice's sign-off in run m03 passed
with these budgets, and so did the top's, which times the slices by their
views.

3. Derivation
=============

3.1 Samples and decisions
-------------------------

The sample and decision buses start at registers in the top strip. The
north slices are the far end, and the budget must hold for them with the
feedthrough of the south slice at its bound. The segments of the sample
path with the least slack to each north slice in the routed top are listed
in the following table. They are timed at the slow corner (1.08 V, 125 C)
with the top's extracted parasitics and the slice's timing view, on the
routed top of run m03 (commit 8a2c636). The wire in front of a cell is
counted with that cell.

============================================= ============== ==============
Segment                                       u_slice1 (ns)  u_slice3 (ns)
============================================= ============== ==============
clock to output of the top's launch register  0.65           0.91
repeaters in the strip                        none           0.97
feedthrough of the south slice                0.38           0.53
30 um channel                                 0.00           0.00
arrival after the launch register's clock     1.03           2.41
input budget                                  3.5            3.5
============================================= ============== ==============

The launch register of the ``u_slice1`` path is the feeder's ``smp_valid``
register of carrier 0, which stands 0.08 mm from the south slice's
feedthrough input and drives it with no repeater. That of the ``u_slice3``
path is a read register of FIFO 3, 1.2 mm from the feedthrough input. The
read register and its one ``sg13g2_buf_1`` drive that wire at slews of 0.80
and 0.92 ns, and the path has 3.87 ns of setup slack in the top. Counted at its bound of
2.0 ns, the feedthrough would take that path to 3.88 ns. The decision buses
arrive 1.93 ns (``u_slice1``) and 2.46 ns (``u_slice3``) after the launch
register's clock, so the routed top leaves at least 1.04 ns of the budget
for the clock skew between the launch register and the slice.

A south slice receives the same buses without the feedthrough. Its sample
and decision paths with the least slack arrive at most 1.44 ns
(``u_slice0``) and 2.06 ns (``u_slice2``) after the launch register's clock.
The core reset leaves the top's last reset register and reaches the north
slices through ``ft_ctl``, so it has the same budget. Its release reaches
the pins of ``u_slice1`` and ``u_slice3`` 2.87 ns after the clock of the
last reset stage, from the synchronizer at the centre of the strip. The
path to ``u_slice1`` passes the release gate, 8 buffers and the
feedthrough, and has 1.11 ns of recovery slack in the top.

3.2 Filter output
-----------------

The filter output register of a slice is captured by the combiner input
register of its carrier, which stands 0.13 to 0.66 mm from the slice's pins
in the strip. The segments of the output path with the least slack of each
north slice in the routed top are listed in the following table, timed as in
section 3.1.

============================================= ============== ==============
Segment                                       u_slice1 (ns)  u_slice3 (ns)
============================================= ============== ==============
feedthrough of the south slice                0.76           0.69
strip wire and repeaters                      0.01           0.87
setup of the combiner input register          0.52           0.53
time outside the slice                        1.29           2.09
output budget                                 3.5            3.5
============================================= ============== ==============

Counted at its bound of 2.0 ns, the feedthrough takes the slower path to
3.40 ns, within the budget.

3.3 Feedthroughs
----------------

A feedthrough carries a bus of the north slice straight across the
544.32 um height of the south slice, through buffers only. Its input and
output pins stand one above the other, so the path is one buffered wire of
about 0.55 mm. On the paths of sections 3.1 and 3.2 the slice's view gives
it 0.33 to 0.76 ns at the slow corner. The bound of 2.0 ns leaves room for
the buffers that the router adds and for detours round the slice's own
cells. The feedthrough ports are tied to ``core_clk`` at zero delay only to
place them in a clock group, so the setup uncertainty of 0.25 ns is taken
from the bound as well.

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

The slice outline is 1,497.12 x 544.32 um (814,912 um2), with the core
inset by 4.80 um (ten sites) at the sides and by two rows (7.56 um) at the
top and bottom. The core is as high as the SRAM column (section 4.2),
529.20 um or 140 rows. Its width follows from the synthesized cell area at
the utilization target, over the core less the SRAMs and their halos, as the
following table shows. The SRAM channels count as placeable, because the
cells on the SRAM pins are placed in them (Specification, section 9).

========================================================= ====================
Quantity                                                  Value
========================================================= ====================
standard cells after synthesis (15,830 cells)             0.2699 mm2
placeable area at 52 %                                    0.5191 mm2
SRAM                                                      784.48 x 64.36 um
SRAM with its 10 um halo, clipped to the core             794.48 x 84.36 um
four SRAMs with halos                                     0.2681 mm2
core area needed                                          0.7871 mm2
core width needed (529.20 um high)                        1,487.42 um
core width chosen (3,099 sites)                           1,487.52 um
core                                                      0.7872 mm2
utilization                                               52.0 %
========================================================= ====================

The utilization is the cell area after synthesis over the core area less
the SRAMs and their halos. It must lie within one point of 52 %, and the
project's utilization check measures it on the floorplan of every layout.
Every further 0.01 mm2 of cells needs 0.0192 mm2 of core, or 36.3 um of
width. The figures are those of run m03 (commit 8a2c636), in which the flow
derived this outline from the netlist.

The scan flip-flops, the tie cells, the clock tree and repair raise the cell
area to 0.3352 mm2 after placement and 0.3499 mm2 in the final layout, and
the channels take only the SRAM-side cells. The open area east of the
column is therefore placed at 82.0 %, and the channel and joining regions
at up to 41.6 %. The floorplan check holds each region under the density
ceiling of the specification, 45 % for the channel and joining regions and
85 % for the open area.

4.2 SRAM column and channels
----------------------------

The SRAMs stand in one column against the west core edge, turned R0 with
their pins down, from the north edge down in the order ``u_bank0_a``,
``u_bank1_a``, ``u_bank0_b``, ``u_bank1_b``, so that the banks that feed one
multiplexer of the tap stream stand next to each other. Under each pin edge
lie the 10 um halo, a channel of at least 43 um and the halo of the next
SRAM, each snapped to the row grid. The column pitch is therefore 132.30 um
(35 rows), and the four SRAMs take the whole core height, which they set.
Between the halos the channels are 47.94 um deep, and the last one, under
the lowest SRAM, is 46.70 um deep down to the core edge. The rest of the
core forms one open area east of the column, 693.04 um wide over the whole
height.

The cells on the SRAM pins (read registers, control and write data
registers, the inverter that drives each read enable and the ties of unused
pins) form a region at the top of each channel. The region is as deep as its
cells need at the utilization target, 22.7 um for the 326 cells of each
``a`` bank and 15.1 um for the 302 cells of each ``b`` bank, and those
cells are placed under the pins that they serve. The floor of each channel
under its region carries a soft placement blockage. With other logic there,
about 400 nets had to leave one channel over some 220 horizontal tracks, and
global routing could not finish.

4.3 Pins
--------

The bus pins stand on the south edge at the east end, on Metal4 at a pitch
of 1.92 um, with ``core_clk`` nearest the south-east corner. Each bus bit
has its feedthrough partner beside it on the south edge, and the far end of
that feedthrough on the north edge straight above it. The pins take 607 um
of the south edge (x = 877.92 to 1,484.64 um) and 588 um of the north edge.

5. Release 2.0
==============

Release 2.0 keeps the slice's port budgets in nanoseconds, so that the
top's bus plan holds at the shorter period and the slice keeps the rest.
At 6.666 ns the slice keeps the shares of the following table, less the
setup uncertainty of 0.25 ns.

===================================== ========== ========== ===========================
Ports                                 Clock      func (ns)  Inside the slice (ns)
===================================== ========== ========== ===========================
``smp_*``, ``dec_*``, ``core_rst_n``  core_clk   3.5 in     2.916 to the register
``eq_valid``, ``eq_data``             core_clk   3.5 out    2.916 from the clock
``scan_in[3:0]``, ``scan_out[3:0]``,  core_clk   3.333      3.083
``scan_en``, ``test_mode``
ring and ``scan_*[4]`` ports          ring_clk   20         19.75
``ft_*_in`` to ``ft_*_out``           none       2.0 bound  all of the bound
===================================== ========== ========== ===========================

The top times its own scan outputs against half the period through a
slice's ``scan_out``, a south slice's feedthrough and the strip, so the
slice's flow constraints, not its sign-off modes, leave only 2.3 ns from
the mean clock arrival to the ``core_clk`` scan outputs (run g05). The
crossing bound between the clocks is the functional period, 6.666 ns, in
every mode.

The workload power goals are 42.3 mW for the slice and 194.4 mW for the
top, the goals of release 1.2 at the same energy per symbol. The slice
takes 41.65 mW and the top 192.88 mW (run g10), after the power change of
run g08. The static drop shares stay 2.0% in a slice and 1.0% in the top,
of which the slice uses 0.13% and the top 0.51%. The sizes of the 2.0
outlines are in the Top-Level Floorplan, section 12.
