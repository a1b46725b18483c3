.. ==========================================================================
.. t06_top_outline.rst : top outline round the slice at 52%
.. ==========================================================================

=========================================
t06: Top Outline Round the Slice at 52%
=========================================

1. Run
======

The top was laid out again round the slice of run s09 with the rules of
the revised floorplan: a vertical channel of 29.76 um (62 Metal4 tracks,
so that the mirrored column keeps its pins on the grid), a horizontal
channel of 30.00 um, a band of the 2 um halo and three rows, and a strip
sized for the top's cells at 52% and rounded to the nearest row. The FIFO
halos were cut to 2 um on the three pinless sides and kept at 10 um on the
pin edge, the outer FIFOs stand 10 um from the core edges, and the gap
between the pairs is what the row leaves. The layout ran with
``make gds-diveq_top`` (under a minute) at commit ``978eaa3``.

2. Result
=========

The outline and the layout's main figures are listed in the following
table, for the layout of ``978eaa3`` and for the closing layout of run m03,
whose slice is one site column narrower after the readback fix.

===================================== ===================== =====================
Figure                                978eaa3               m03 (8a2c636)
===================================== ===================== =====================
die (um)                              3,065.28 x 1,459.08   3,059.52 x 1,459.08
ratio                                 2.10                  2.10
band (um)                             15.36                 15.36
gap between the FIFO pairs (um)       182.13                176.37
strip (um), rows                      287.28, 76            287.28, 76
strip utilization, whole core         51.6%, 38.8%          52.0%, 39.1%
flat insertion, slow (ns)             3.17 (flow)           3.02 to 3.40 (sign-off
                                                            parasitics)
flat skew, slow (ns)                  0.359 (flow)          0.378
setup / hold, routed (ns)             +0.635 / +0.067       +0.704 / +0.052
                                      (flow)                (sign-off)
router violations                     0                     0
===================================== ===================== =====================

The floorplan check of the top passes with the new band, ratio and pin
rules, and the utilization script reads the strip within one point of 52%.

3. The reset path
=================

Flat timing of the first layout, on estimated parasitics, failed by
0.068 ns at the slow corner. The worst path was the recovery of the north
slices' channel registers from the core reset synchronizer:

.. code-block:: text

    Startpoint: u_core_reset.stage4$_DFF_PN0_
    Endpoint: u_slice1/u_taps.g_write[1].data_b[0]$_DFF_PN0_
       0.50    7.26 ^ u_slice0/output1242/X (sg13g2_buf_1)
          -0.07   slack (VIOLATED)

The placer had put the synchronizer beside ``core_rst_n`` on the west edge,
at x = 205 um, 1.3 mm from the slices' reset pins at the centre, and
repair strung eleven buffers, most of them ``sg13g2_buf_2`` and
``sg13g2_buf_1``, along the strip. The synchronizer is now held in a
region 60 um wide at the centre of the strip (commit ``11f6d98``), beside
the ring reset synchronizer. The port to the synchronizer is an
asynchronous path with its own bound of one period. The estimated flat
setup slack rose to +0.187 ns with a filter lane of the slice worst, and
the flow's setup slack of the routed top from +0.635 to +0.796 ns.

4. Not checked
==============

The first layout was not signed off on its own. Run m02 signed off the
layout of ``c0cf8fb``, which has the outline of this run without the reset
region.
