.. ==========================================================================
.. t02_top_clock_trim.rst : top clock trunk, slice and FIFO pins trimmed
.. ==========================================================================

======================================================
t02: Top Clock Trunk, Slice and FIFO Pins Trimmed
======================================================

1. Run
======

``make clock-diveq_top`` built the core clock's trunk from the southwest
corner to a root under the vertical channel, the trees below it and below
the ``ring_clk`` pin, and repaired setup and hold. It ran twice on the
placement of run t01: once with the tree builder's own result at the macro
pins, and once with the pins trimmed. The figures are those of
``build/diveq_top/clock_arrivals.txt``, on estimated wires.

2. Cause
========

The tree builder balances a macro pin against the longest insertion delay
that the macro's view gives (2.27 ns inside the slice at the slow corner),
not against the middle of its range (1.89 to 2.27 ns). It also put the four
FIFO clock pins 0.2 to 0.7 ns ahead of the registers that feed them, since
the SRAM's view has no insertion delay. Measured flat, the earliest sinks
were then the FIFOs, and the skew nearly filled the 0.8 ns budget.

.. code-block:: text

    slow  core_clk  registers   2017   min  3.526   mean  3.563   max  3.592
    slow  core_clk  u_fifo0.u_macro            pin  2.843   flat  2.843 to  2.843
    slow  core_clk  u_slice0                   pin  1.276   flat  3.171 to  3.544
    slow  core_clk  flat                       insertion  3.592   skew  0.749

3. Fix
======

After the tree is built, ``clock.tcl`` adds ``sg13g2_buf_2`` buffers in front
of each slice clock pin until the middle of the view's range meets the
mean arrival at the top's registers, and in front of each FIFO clock pin
until it meets the mean itself. The buffers are then kept from later
repair. The slices took two buffers on ``core_clk`` and none on
``ring_clk``, and the FIFO pins two to eight.

4. Before and after
===================

The two runs are compared in the following table. Skew is taken flat,
over the top's registers, the FIFO pins and the slices' flip-flops as
their views place them behind their pins.

================================== ================ ================
Figure                             builder alone    pins trimmed
================================== ================ ================
flat insertion, slow (ns)          2.84 to 3.59     3.38 to 3.75
flat skew, slow (ns)               0.749            0.375
flat skew, fast (ns)               0.327            0.162
FIFO pins against the mean, slow   -0.72 to -0.21   -0.06 to +0.05
setup WNS (ns)                     +0.946           +0.908
hold WNS (ns)                      +0.054           +0.080
================================== ================ ================

The trim costs 0.04 ns of setup slack on estimated wires and 51 buffers in
the clock network. The ``ring_clk`` skew was 0.05 ns in both runs.

5. Not checked
==============

The slices' flip-flops are placed behind their pins by the views' smallest
and largest insertion delay at the least slew, not by a flat tree. The flat
timing of the routed layout, with the slices' netlists and parasitics,
comes with run t03.
