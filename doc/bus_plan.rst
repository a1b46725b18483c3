.. ==========================================================================
.. bus_plan.rst : top-level buses as built
.. ==========================================================================

=================================
Diversity Equalizer: Bus Plan
=================================

1. Design
=========

Every top-level bus runs between the top's logic in the south strip and the
slices, the FIFOs or the die edges. The bus pins of each slice lie on its
south edge at the inner end, next to the vertical channel. The south slices
(``u_slice0``, ``u_slice2``) face the strip directly. The north slices
(``u_slice1``, ``u_slice3``) are reached through the feedthroughs of the
slice below them, which carry each bus straight across the south slice
through buffers only. A feedthrough holds no register, so a north slice sees
the same register stages as its south neighbour. No top wire crosses a slice
or a FIFO.

Stations and cycles are counted from the RTL. Repeaters, feedthroughs and
layers are read from the routed top (section 8).

The data buses are listed in the following table. The width is that of one
instance of the bus, and the cycles are counted from the register that
drives the bus to the register that takes it.

=============== ===== =========================== =========================== ====================== ======
Bus             Bits  From                        To                          Stations               Cycles
=============== ===== =========================== =========================== ====================== ======
``smp<b>``      21    west pins                   FIFO b write port           ``u_west<b>``,         3
                                                                              ``u_station<b>``,
                                                                              FIFO write register
sample          41    FIFO b read register,       ``u_slice<b>`` ``smp_*``    none                   1
                      feeder ``smp_valid``
``eq``          33    ``u_slice<b>`` ``eq_*``     combiner input register     none                   1
``dec``         34    slicer decision register    ``u_slice<b>`` ``dec_*``    none                   1
``sym<c>``      33    combiner sum register       east pins                   ``u_east<c>``          1
=============== ===== =========================== =========================== ====================== ======

The three cycles of the west bus run from ``u_west<b>`` to the FIFO write.
The cycle of the east bus runs from the sum register to ``u_east<c>``.

2. Data buses
=============

2.1 West inputs
---------------

The sample and valid of each branch enter on the west edge on Metal3, within
the strip (Top-Level Floorplan, section 5). They are registered by
``u_west<b>``, pass the station ``u_station<b>`` and reach the FIFO write
register (``g_fifo[b].u_write``), which writes the FIFO at the branch's
write count. Every branch has the same stations, whatever the distance to
its FIFO. The write port of FIFO 3 lies about 2.6 mm east of the pins.

2.2 Samples to the slices
-------------------------

The feeder of carrier c reads FIFOs 2c and 2c + 1 in the same cycle. The
read register (``g_fifo[b].u_read.later``) takes the FIFO output with no
logic in front, and the earlier sample of a pair is held in
``g_fifo[b].u_read.earlier``. The pair (40 bits) and the feeder's
``smp_valid`` go to the slice with no station, so both slices of a carrier
take a symbol in the same cycle. The bus of a north slice enters
``ft_smp_in`` of the south slice and leaves ``ft_smp_out`` straight under
the north slice's pins.

2.3 Results
-----------

Each slice's filter output register drives ``eq_valid`` and ``eq_data``.
The combiner's input register of the carrier takes them in every cycle,
with no logic and no station in front. A north slice's result crosses the
south slice through ``ft_eq``.

2.4 Decisions
-------------

The slicer's decision register of carrier c drives ``dec_valid``,
``dec_data`` and two hold bits. ``dec_hold[0]`` goes to the main slice
``u_slice<2c>`` and ``dec_hold[1]`` to the diversity slice
``u_slice<2c+1>``. The slice takes the decision into its own input register
one cycle later.

2.5 East outputs
----------------

The combiner's sum register drives the slicer and the station
``u_east<c>``, which registers the soft symbol for the east pins, on Metal3
within the strip. ``sym<c>_valid`` follows the combiner's input register by
three cycles (product, sum and station).

3. Cycles
=========

3.1 West port to slice
----------------------

The stages of the later sample of a symbol at the full sample rate are
listed in the following table. Edge 0 is the edge at which ``u_west<b>``
takes the sample from the pins.

===== ============================================== =============================================
Edge  Register                                       Note
===== ============================================== =============================================
0     ``u_west<b>``                                  west pins
1     ``u_station<b>``
2     FIFO write register                            write count rises
3     FIFO array                                     sample written
4     feeder read address                            earlier sample of the pair
5     feeder read address                            later sample
6     FIFO read port                                 later sample read
7     FIFO read register, feeder ``smp_valid``       pair and valid at the slice pins
===== ============================================== =============================================

At the full rate of one sample in three cycles, the feeder's symbol spacing
holds the first read for one cycle after the write count rises. The slice
therefore sees ``smp_valid`` 7 cycles after edge 0. A feeder that is already
waiting issues in the cycle after edge 2, and the figure is then 6.

3.2 Decision loop
-----------------

The loop runs from the slice's filter output register (edge 0) through the
combiner input register (1), the product register (2), the sum register (3)
and the decision register (4) to the slice's decision input register (5)
and its error register (6). This is LOOP_LATENCY = 6, within the limit of
13 cycles.

3.3 Equal cycles for all four slices
------------------------------------

Every slice takes its samples, returns its result and takes its decision
through the same register stages as the other three. No bus has a register
between the top's register and a slice pin, in either row. The two slices of
a carrier therefore take each symbol in the same cycle and return their
results in the same cycle, and both carriers have the same counts.

The rule is shown to hold in the following table. The cycle counts were
measured by the project's latency check in run m03, on the routed netlists
that its sign-off wrote (commit 8a2c636), at the full sample rate over 200
symbols on each slice.

========== =================== ================== ================= ==================
Slice      West to smp_valid   Slice to combiner  Decision loop     Symbols measured
========== =================== ================== ================= ==================
u_slice0   7                   1                  6                 200
u_slice1   7                   1                  6                 200
u_slice2   7                   1                  6                 200
u_slice3   7                   1                  6                 200
========== =================== ================== ================= ==================

The layout report of section 8 confirms in the routed top that every
slice's sample, result and decision pins are reached from the same top
registers through repeaters and feedthroughs only.

4. Feedthroughs
===============

The feedthrough groups that carry the buses of a north slice across the
south slice below it are listed in the following table (Interface, section
2). ``u_slice0`` serves ``u_slice1``, and ``u_slice2`` serves ``u_slice3``.
The north slices' own feedthrough inputs are tied at the top, and their
outputs are open.

============== ===== ========== ==============================================================
Group          Bits  Direction  Carries
============== ===== ========== ==============================================================
``ft_smp``     41    up         sample bus of the north slice
``ft_dec``     34    up         decision bus with the diversity slice's hold bit
``ft_eq``      33    down       result bus of the north slice
``ft_ring_up`` 9     up         ring hop from the south slice to the north slice
``ft_ring_dn`` 9     down       ring hop out of the north slice
``ft_ctl``     4     up         ``core_rst_n`` [3], ``ring_rst_n`` [2], ``scan_en`` [1],
                                ``test_mode`` [0]
``ft_scan_up`` 5     up         scan chains from the south slice into the north slice
``ft_scan_dn`` 5     down       scan chains out of the north slice
============== ===== ========== ==============================================================

The west and east buses, the FIFO buses and the clocks use no feedthrough.
The clocks reach the north slices up the vertical channel.

5. Register ring
================

The ring carries a word of 9 bits (valid and 8 data bits) through one
register stage in each node, in the order top node, ``u_slice0``,
``u_slice1``, ``u_slice2`` and ``u_slice3``. A word on ``ring_in`` reaches
``ring_out`` five ring cycles later. The hops are listed in the following
table.

====== ============================== ============================== ===============================================
Hop    From                           To                             Path
====== ============================== ============================== ===============================================
in     ``ring_in_*`` pins             top node logic                 down the vertical channel to the strip
1      top node output register       ``u_slice0`` ``ring_in_*``     strip
2      ``u_slice0`` ``ring_out_*``    ``u_slice1`` ``ring_in_*``     ``ft_ring_up`` of ``u_slice0``
3      ``u_slice1`` ``ring_out_*``    ``u_slice2`` ``ring_in_*``     ``ft_ring_dn`` of ``u_slice0``, then east
                                                                     across the vertical channel in the strip
4      ``u_slice2`` ``ring_out_*``    ``u_slice3`` ``ring_in_*``     ``ft_ring_up`` of ``u_slice2``
out    ``u_slice3`` ``ring_out_*``    ``ring_out_*`` pins            ``ft_ring_dn`` of ``u_slice2``, then up the
                                                                     vertical channel
====== ============================== ============================== ===============================================

The ring pins lie on the north edge on Metal2, over the vertical channel.

6. Scan chains
==============

Five chains run from ``scan_in[i]`` to ``scan_out[i]``, whose pins lie on
the south edge between the FIFO pairs. Chains 0 to 3 run on ``core_clk`` and
chain 4 on ``ring_clk``. The top's ``core_clk`` flip-flops are cut into four
shares by x, from west to east, and its ``ring_clk`` flip-flops form the
share of chain 4. Chain i runs through the top's share and then through
chain i of each slice, in the following order:

1. ``scan_in[i]`` and the top's share, ending next to ``u_slice0``,
2. ``u_slice0``, then ``ft_scan_up`` of ``u_slice0`` into ``u_slice1``,
3. ``u_slice1``, then ``ft_scan_dn`` of ``u_slice0`` across the strip,
4. ``u_slice2``, then ``ft_scan_up`` of ``u_slice2`` into ``u_slice3``,
5. ``u_slice3``, then ``ft_scan_dn`` of ``u_slice2`` to ``scan_out[i]``.

The two stages of a synchronizer always follow each other in a share. The
top's shares and the chain lengths are listed in the Top-Level Floorplan,
section 9. Each slice adds its own chain i, which holds 717 flip-flops on
chains 0, 1 and 3, 716 on chain 2 and 148 on chain 4 in the slice views, and
which ends on a flip-flop that is known from the moment reset is asserted.
``scan_out[i]`` therefore takes the end of chain i of ``u_slice3``.

``scan_en`` and ``test_mode`` reach the north slices through ``ft_ctl``.

7. Clocks and resets
====================

7.1 Core clock
--------------

``core_clk`` enters on the west edge in the southwest corner. A trunk of
five ``sg13g2_buf_8`` leads past the west end of the FIFO row and east above
the FIFOs, one buffer every 400 um, to the root (``sg13g2_buf_16``) at x =
1,529.76 um, the centre of the vertical channel. From the root a tree drives
the top's 2,017 registers, the eight FIFO clock pins and the ``core_clk``
pins of the four slices. The south slices' pins lie at their inner corners,
next to the root. The north slices' pins are reached up the vertical
channel. Trim buffers in front of the FIFO clock pins bring the FIFOs level
with the top's registers. The slice pins need none, because the tree
reaches them after their target (Top-Level Floorplan, section 8.1).

7.2 Ring clock
--------------

``ring_clk`` enters on the north edge over the vertical channel. Its own
tree runs down the channel to the ring node and the ring synchronizer in the
strip, and to the ``ring_clk`` pins of the four slices. It drives 249 top
registers. Each slice pin takes one trim buffer to come level with the
top's ring registers.

7.3 Resets
----------

Each reset port clears its synchronizer asynchronously. The synchronizer
(``u_core_reset``, ``u_ring_reset``) has two synchronizing stages and two
distribution stages, all four cleared by the port. A release reaches the
last stage at the fourth rising edge of the domain's clock. The last stage
drives, through one gate that follows the port instead in ``test_mode``,
the top's logic of the domain and the reset pins of all four slices. The
north slices take theirs through ``ft_ctl`` of the south slice, with no
register, so the top and the four slices leave reset on the same edge. The
ring node also takes the release of the second stage, so that it looks for
an idle cycle before the node leaves reset.

The reset paths are listed in the following table.

=============== ============== ==================== =====================
Reset           Port           Synchronizer         To the north slices
=============== ============== ==================== =====================
``core_rst_n``  west edge      ``u_core_reset``     ``ft_ctl[3]``
``ring_rst_n``  north edge     ``u_ring_reset``     ``ft_ctl[2]``
=============== ============== ==================== =====================

8. Layout figures
=================

The bus figures of the routed top are listed in the following table. They
were made by ``python3 checks/bus_report.py`` on the routed top of run m03,
the layout of commit 8a2c636 (routed DEF sha256 2af113bca8a5cd39, routed
netlist sha256 b8f6bd7465fca2f4), with the slice views of the same run. The
script reads the routed DEF and the routed netlist, and it fails when either
is missing or when the two disagree on any net that it follows. It follows
each bus from the registers or pins that drive it, through buffers,
inverters, delay cells and the south slices' feedthroughs, to the pins and
registers that take it.
It counts the cells and the wire on those paths only. It fails when an
endpoint is not reached this way or when a wire lies over a slice or a FIFO.
Along every path the inverters stand in pairs, except one behind the ring
reset's release gate, which completes that gate. The delay cells are hold
repair. The layer column gives each layer's share of the wire length in
percent.

================= ==== ===== ==== ===== ============================ ======= ========================================
Bus               Bits Buf   Inv  Delay Feedthroughs                 Wire    Layers (%)
                                                                     (mm)
================= ==== ===== ==== ===== ============================ ======= ========================================
``smp0``          21   38    4    78    none                         13.63   Metal3 43, Metal5 30, Metal2 16,
                                                                             Metal4 11, TopMetal1 1
``smp1``          21   23    11   54    none                         30.08   Metal5 53, Metal3 32, Metal4 9, Metal2 6,
                                                                             TopMetal1 1
``smp2``          21   46    4    44    none                         45.81   Metal5 54, Metal3 37, Metal4 5, Metal2 3,
                                                                             TopMetal1 1
``smp3``          21   39    36   79    none                         63.21   Metal5 53, Metal3 39, Metal4 5, Metal2 3,
                                                                             TopMetal1 1
sample u_slice0   41   19    0    0     none                         29.45   Metal5 54, Metal3 30, Metal4 12,
                                                                             Metal2 3
sample u_slice1   41   10    0    0     ``u_slice0`` ``ft_smp``      15.66   Metal5 41, Metal4 27, Metal3 25,
                                                                             Metal2 7
sample u_slice2   41   0     0    0     none                         8.58    Metal4 35, Metal3 33, Metal5 23,
                                                                             Metal2 10
sample u_slice3   41   15    0    0     ``u_slice2`` ``ft_smp``      24.03   Metal5 57, Metal3 21, Metal4 18,
                                                                             Metal2 4
eq u_slice0       33   14    0    24    none                         4.85    Metal5 41, Metal3 34, Metal4 17,
                                                                             Metal2 8
eq u_slice1       33   0     0    0     ``u_slice0`` ``ft_eq``       7.54    Metal5 51, Metal4 25, Metal3 23,
                                                                             Metal2 1
eq u_slice2       33   13    0    6     none                         23.04   Metal5 46, Metal3 44, Metal4 10,
                                                                             Metal2 1
eq u_slice3       33   17    0    0     ``u_slice2`` ``ft_eq``       24.30   Metal5 56, Metal3 29, Metal4 13,
                                                                             Metal2 1
dec u_slice0      34   33    0    0     none                         10.91   Metal3 50, Metal5 30, Metal4 12,
                                                                             Metal2 9
dec u_slice1      34   33    0    0     ``u_slice0`` ``ft_dec``      11.91   Metal3 46, Metal5 28, Metal4 19,
                                                                             Metal2 8
dec u_slice2      34   26    12   0     none                         22.78   Metal5 66, Metal3 21, Metal4 10,
                                                                             Metal2 3
dec u_slice3      34   28    12   0     ``u_slice2`` ``ft_dec``      23.79   Metal5 64, Metal3 20, Metal4 13,
                                                                             Metal2 3
``sym0``          33   70    34   0     none                         80.35   Metal5 66, Metal3 29, Metal4 3, Metal2 2
``sym1``          33   50    2    0     none                         13.33   Metal3 40, Metal5 40, Metal4 11,
                                                                             Metal2 10
ring, all hops    9    36    6    0     ``ft_ring_*`` of both        44.10   Metal4 52, Metal5 28, Metal3 16,
                                                                             Metal2 4
scan chain 0      1    4     2    0     ``ft_scan_*`` of both        129.42  Metal5 54, Metal3 33, Metal4 7, Metal2 5
scan chain 1      1    8     2    0     ``ft_scan_*`` of both        99.45   Metal5 47, Metal3 35, Metal4 10,
                                                                             Metal2 8
scan chain 2      1    9     10   1     ``ft_scan_*`` of both        57.00   Metal3 38, Metal5 31, Metal4 15,
                                                                             Metal2 15
scan chain 3      1    7     8    0     ``ft_scan_*`` of both        78.47   Metal5 46, Metal3 35, Metal4 9, Metal2 9
scan chain 4      1    4     2    0     ``ft_scan_*`` of both        59.30   Metal5 41, Metal3 36, Metal4 16,
                                                                             Metal2 7
``scan_en``       1    7     5    0     ``ft_ctl`` of both           1.63    Metal3 37, Metal4 29, Metal5 19,
                                                                             Metal2 15
``test_mode``     1    0     0    0     ``ft_ctl`` of both           0.58    Metal4 66, Metal5 26, Metal3 7, Metal2 1
``core_rst_n``    1    14    0    0     ``ft_ctl`` of both           2.58    Metal5 77, Metal4 9, Metal2 7, Metal3 7
``ring_rst_n``    1    7     1    0     ``ft_ctl`` of both           1.63    Metal4 75, Metal3 11, Metal2 7, Metal5 6
``core_clk``      1    373   0    0     none                         41.66   Metal5 36, Metal2 22, Metal3 22,
                                                                             Metal4 15, TopMetal1 5
``ring_clk``      1    66    0    0     none                         9.63    Metal5 44, Metal4 19, Metal2 12,
                                                                             Metal3 12, TopMetal1 12
================= ==== ===== ==== ===== ============================ ======= ========================================

A data bus row covers the whole bus, from the west pins to the FIFO write
port for ``smp<b>`` and from the sum register to the east pins for
``sym<c>``. A reset row covers the port to its synchronizer and the release
gate to the four slice pins. A clock row covers the whole tree with its
trunk and trim buffers. A scan row covers the chain's wires in the top, from
``scan_in`` to ``scan_out``, the top's share included. The report also lists
each segment of a bus on its own, with the mean position of its start and
end points.

The ``core_clk`` tree reaches every slice pin through 9 buffers. The
``ring_clk`` tree reaches every slice pin through 5 buffers, the last being
the trim buffer of section 7.2. The ``core_clk`` tree has 2,029 sinks and
the ``ring_clk`` tree 253.

The long runs of the strip lie on the segments listed in the following
table, each between two registers of the top, so each has a whole
``core_clk`` cycle.

================= ================================= ================= ======= ===== ====
Bus               Segment                           x, from and to    Wire    Buf   Inv
                                                    (um)              (mm)
================= ================================= ================= ======= ===== ====
``smp1``          write register to FIFO 1          317 to 997        22.12   23    4
``smp2``          write register to FIFO 2          866 to 1,881      32.39   43    0
``smp3``          ``u_west3`` to ``u_station3``     52 to 2,329       50.45   2     36
``sym0``          sum register to ``u_east0``       908 to 2,979      72.23   18    34
================= ================================= ================= ======= ===== ====

The layout compares with the plan as follows.

1. No bus wire lies over a slice or a FIFO, and the buses use Metal2 to
   Metal5. TopMetal1 carries clock wires and no more than 1% of any other
   bus.
2. The equal cycles hold. No feedthrough carries a register, and each
   slice's pins are reached from the same top registers as those of the
   other slice of its carrier.
3. The port registers stand next to their pins, held in their regions
   (Design Review, finding P-3). The ``u_west`` flip-flops lie at
   x = 17.8 to 100.8 um and the ``u_east`` flip-flops at x = 2,941.9 to
   3,024.5 um. The runs from the west pins to ``u_west<b>`` take 4.1 to
   5.0 mm of wire for 21 bits, and the runs from ``u_east<c>`` to the east
   pins 8.1 and 8.4 mm for 33 bits.
4. The stations divide only the run of branch 3. For branches 0 to 2 both
   ``u_west<b>`` and ``u_station<b>`` stand within 210 um of the west edge
   (mean x), and the run to the FIFO lies on the write register's output, up
   to 1.0 mm for FIFO 2. ``u_station3`` is placed near FIFO 3 (mean
   x = 2,329 um), so branch 3 crosses the strip between ``u_west3`` and the
   station, and its write register stands next to the FIFO.

9. Release 2.0
==============

Release 2.0 keeps the buses of sections 1 to 7, their widths, endpoints,
layers and feedthroughs. Its deskew FIFOs are 512x32 macros with 9-bit
addresses, read over two cycles, and its combiner has a round and saturate
stage, so two buses change and one is new. They are listed in the
following table.

=============== ===== =========================== =========================== ====================== ======
Bus             Bits  From                        To                          Stations               Cycles
=============== ===== =========================== =========================== ====================== ======
FIFO read port  10    feeder's port B address and FIFO b port B               none                   2
                      enable registers, in the
                      gap beside FIFO 2c
sample          41    FIFO b read register,       ``u_slice<b>`` ``smp_*``    none                   1
                      feeder ``smp_valid``
``sym<c>``      33    combiner round and          east pins                   ``u_east<c>``          1
                      saturate register
=============== ===== =========================== =========================== ====================== ======

Each feeder's port B address and enable registers are held in the 75 um
gap between its carrier's FIFOs, under the pins that they drive. The read
data reach the read register ``g_fifo[b].u_read.later`` two edges after the
read, which is the one multicycle exception of the constraints
(Verification Plan, section 13.3). The west buses keep their three cycles
to the FIFO write, the result and decision buses one cycle each, and the
decision bus now starts at the slicer's decision register at edge 5 of the
loop (Specification, section 12.3).

The stages of the later sample of a symbol from the west port to the slice
are those of section 3.1 with two more for the read: the two reads of a
symbol are two edges apart, and each read takes two edges to the read
register. The slice sees ``smp_valid`` 9 cycles after ``u_west<b>`` takes
the sample, where release 1.4 took 7, when the traffic starts after the
feeder may start. Samples that arrive before the start stay queued and keep
the reads further behind (Specification, section 12.2). The counts of every slice measured by
the latency check on the final netlists are 9 cycles from ``u_west<b>`` to
``smp_valid``, 1 from ``eq_valid`` to the combiner and a loop of 7, equal
for all four slices (development run g10, compared by the closing run
m09).

10. Release 2.2
===============

Release 2.2 keeps every bus, station and feedthrough of release 2.0. Its
feeder starts at an edge that completes a pair and then reads each pair at
the second edge after the write that completes it (Specification, section
14.2). The slice therefore sees ``smp_valid`` 8 cycles after ``u_west<b>``
takes the later sample of a symbol, and its input register takes it at the
next edge. The counts measured by the latency check on the final netlists of
the development run j03 are 8 cycles from ``u_west<b>`` to ``smp_valid``,
1 from ``eq_valid`` to the combiner and a loop of 7, equal for all four
slices.
