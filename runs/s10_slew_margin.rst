.. ==========================================================================
.. s10_slew_margin.rst : slice repair slew target against sign-off slack
.. ==========================================================================

================================================
s10: Slice Repair Slew Target and Sign-off Slack
================================================

1. Run
======

The whole sign-off of the s09 layout, in the candidate run m02 (commit
``c0cf8fb``), passed with a setup slack of +0.163 ns at the slow corner,
where the flow's own report of the routed slice read +0.482 ns. The worst
path runs from the LMS update into a write data register of the
``u_bank1_a`` channel:

.. code-block:: text

    Startpoint: u_lms.scaled_q[1][2]$_DFF_PN0_
    Endpoint: u_taps.g_write[1].data_a[31]$_DFF_PN0_
     2   97.3241    1.2571    1.0946    6.4941 ^ _15511_/Y (sg13g2_a21oi_1)
     1  129.3199    1.3582    1.6864    8.1806 v _15769_/Y (sg13g2_a22oi_1)
                                        0.1632   slack (MET)

Two single-strength gates drive 97 and 129 fF across the column to the
channel, with slews of 1.26 and 1.36 ns, and take 2.8 ns of the path.
Repair works to 40% of the 2.5 ns Liberty limit (``SLEW_MARGIN = 60``), so
it left these nets at about 1 ns on the flow's nominal wires. The
sign-off's slow corner extracts the wires 11% heavier, which takes them
well past that.

2. Change
=========

Repair now works to 30% of the limit (``SLEW_MARGIN = 70``). The slice was
built again with ``make final-eq_slice signoff-files-eq_slice
SLICE_BUILD=build/exp_s70 SLEW_MARGIN=70`` and timed with ``signoff run
--only slack`` on a copy of the configuration that names its files. The
mainline then took the setting in ``config.mk``.

3. Result
=========

The figures before and after are compared in the following table. The
sign-off figures are from the slack check alone.

===================================== ============ ============
Figure                                s09 / m02    s10
===================================== ============ ============
setup slack, sign-off, slow (ns)      +0.163       +0.311
hold slack, sign-off, fast (ns)       +0.071       +0.084
setup WNS, flow, routed (ns)          +0.482       +0.391
hold WNS, flow, routed, fast (ns)     +0.077       +0.092
cells after routing                   19,831       19,724
buffers and inverters                 4,786        4,677
cell area after routing (um2)         350,849      349,292
global route, edges over / tracks     1 / 2        4 / 4
router violations, last pass          0            0
===================================== ============ ============

The worst sign-off path is now a filter lane product
(``u_filter.sample_operand[2][11]`` to
``u_filter.g_lane[2].u_lane.product_qi[20]``, +0.311 ns). The flow's own
slack fell while the sign-off's rose, so the two now differ by 0.08 ns
instead of 0.32 ns. The global route ends with four gcell edges one track
each over the derated capacity, at the same channel end as in s09, and the
detailed route is clean.

4. Not checked
==============

Only the slack check of the sign-off was run on this layout here. The
whole sign-off of it is part of the closing run.
