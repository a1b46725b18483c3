.. ==========================================================================
.. s01_grt_congestion.rst : slice global route, overflow at the SRAM column
.. ==========================================================================

=====================================================
s01: Slice Global Route, Overflow at the SRAM Column
=====================================================

1. Run
======

The first global route of ``eq_slice`` ran on the placed slice with scan
chains stitched and the clock tree built (``make grt-eq_slice``). The SRAMs
stood in name order from the north edge down (``u_bank0_a``, ``u_bank0_b``,
``u_bank1_a``, ``u_bank1_b``), as the floorplan of the placement stage had
them. The repository was at ``4478426`` with the new layout stages not yet
committed.

2. Result
=========

Global routing ended with 1,973 tracks of overflow over the adjusted
capacity, on 950 gcell edges, and 1.4% of the die was above its capacity.
The tightest area, from (0, 187) to (29, 216) um at the west end of the SRAM
column, was at 135% of what detailed routing can fill. The router's own
lines are kept with the tools (``slice_grt_first.txt`` in ``tools/logs``).

The congestion map (``build/eq_slice/congestion_first.png``) shows two hot
places. The 4.8 um margin between the die edge and the west end of the
lower three SRAMs is red along their whole height, and the channel of
``u_bank1_a`` is crowded over its east half.

3. Cause
========

The guides of 44 nets ran upright on Metal2 or Metal4 through the west
margin, across one or two SRAMs. Most of them were the read registers of
one bank going to ``a22oi`` gates in another channel, such as
``u_taps.read_b[0][15]`` (channel of ``u_bank0_b``, y = 397 um) to a gate
at y = 125 um. A search of the placed netlist found 211 cells wired to the
cells of two SRAM regions: 129 join ``u_bank0_a`` and ``u_bank1_a`` and 70
join ``u_bank0_b`` and ``u_bank1_b``. They are the bank multiplexers of the
tap stream (``stream_next``), which select between the same half of bank 0
and bank 1.

In name order these partners stood two SRAMs apart. The placer put each
multiplexer between its inputs, which left it in one channel and its other
input across the column. An SRAM leaves no vertical track on Metal2 to
Metal4, so the wire had to pass the column at one of its ends. The east end
was up to 780 um away, the west end only the die margin.

4. Fix
======

The fix is in ``flow/eq_slice/macros.tcl`` and ``config.mk``:

* ``SRAM_ORDER`` stacks the SRAMs as ``u_bank0_a``, ``u_bank1_a``,
  ``u_bank0_b``, ``u_bank1_b``, so that the partners of a multiplexer stand
  next to each other.
* Every cell wired to the cells of two SRAM regions joins a group whose
  region lies just east of the column, across the channels that it joins.
  Each channel then carries its own read data east, and no wire needs to
  pass the column.

The result is in run s02.
