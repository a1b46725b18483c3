.. ==========================================================================
.. s07_signoff_full_frozen.rst : whole sign-off of a frozen slice layout
.. ==========================================================================

==================================================
s07: Whole Sign-off of a Frozen Slice Layout
==================================================

1. Run
======

The slice was built from the RTL of ``06e3bc9`` (snapshot copy from the
read registers, ring configuration cleared after the busy flag), with the
layout scripts as run s06 left them. ``make signoff-files-eq_slice`` froze
the synthesized netlist, the final DEF and the GDS, and the whole sign-off
ran on these copies:

.. code-block:: text

    make signoff-files-eq_slice
    signoff run signoff/eq_slice.toml --record --out build/signoff/eq_slice_full

The RTL in the work tree equalled ``06e3bc9`` throughout. The layout
stages and the frozen-copy target were not yet committed when the run
started. The hashes of the three copies were the same before and after the
run, and they equal the files of the build folder now. The global route
was rebuilt during the run after a change of the Makefile and came out the
same, byte for byte, so the later stages stood.

2. Result
=========

The run ended after 22.4 minutes with ``SIGNOFF PASS``:

.. code-block:: text

    figures: cell_area_um2=3.545e+05 wire_length_um=1.2959e+06 power_mw=42.536
             period_ns=7.5 setup_slack_ns=0.24868 hold_slack_ns=0.077753
    SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The main figures of the sign-off are listed in the following table.

==================================== ====================================
Figure                               Value
==================================== ====================================
setup slack, func, slow              +0.249 ns
setup slack, shift, slow             +1.141 ns
hold slack, fast                     +0.078 ns
hold slack, slow                     +0.193 ns
core_clk mean arrival (slow, fast)   1.679 ns, 0.715 ns
ring_clk mean arrival (slow, fast)   0.562 ns, 0.244 ns
clock skew                           0.240 ns
port skew                            0.187 ns
clock slew at typical                55 ps
placed cells, of them logic          20,078, 15,225
cell area                            354,496 um2
signal wire                          1,295,895 um
power at the workload                42.5 mW
==================================== ====================================

3. Worst paths
==============

The worst setup paths at the slow corner are the products of the filter
lanes, 10 x 12 bits in one cycle, from ``u_filter.sample_operand`` and
``u_taps.tap_stream`` to ``u_filter.g_lane[*].u_lane.product_*`` (+0.249
and +0.311 ns), then the accumulator from ``u_filter.step`` to
``u_filter.acc_re`` (+0.307 ns). The gradient, readback address and SRAM
write-data paths no longer appear among them. The worst hold path at the
fast corner runs from ``scan_in[3]`` to the first flip-flop of chain 3
(+0.078 ns), then the write data of ``u_bank0_a`` (+0.093 ns).

The flow's own figures after routing were +0.309 ns of setup and
+0.084 ns of hold. The global route had 21 tracks of overflow, all with
free tracks, and detailed routing ended with no violation.

4. Notes
========

The notes of passing checks are those of run s05: DRC density is not
checked, the SRAM is a black box to DRC and LVS, and 222 of 10,403 compare
points of the rtl check rest on random cycles. The scan chains were traced
through the final DEF by ``flow/common/check_scan.py``, four chains of 716
to 717 flip-flops on ``core_clk`` and one of 148 on ``ring_clk``, since
the sign-off does not trace them. No row of ``signoff/pending`` is needed
for the slice.
