.. ==========================================================================
.. s06_signoff_full_second.rst : second whole sign-off, after the RTL timing
.. ==========================================================================

==========================================================
s06: Second Whole Sign-off, after the RTL Timing Changes
==========================================================

1. Run
======

The slice was built again from the RTL of ``d5dc4f5`` (with a later edit
of ``rtl/slice_taps.sv`` in the work tree) and with the two faults of run
s05 mended:

* The regions of the joining cells are now exclusive and sized at 42%
  (the target less twice the tolerance). They ended at 51.4% and 53.6%,
  and the floorplan check passes.
* The scan stitching script ends with ``global_connect``, so the new port
  buffers have their supplies from placement on.

The whole sign-off then ran with the same command as run s05. The layout
stages and the sign-off configuration were still uncommitted.

2. Result
=========

The run ended after 23.5 minutes with ``SIGNOFF PASS``, 28 checks passed
and six with nothing to judge:

.. code-block:: text

    figures: cell_area_um2=3.5643e+05 wire_length_um=1.2439e+06 power_mw=42.458
             period_ns=7.5 setup_slack_ns=0.88524 hold_slack_ns=0.069879
    SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The flow's own figures of the same layout are given in the following
table, next to those of run s05 (slow corner for setup, fast for hold).

================================ =============== ===============
Figure                           s05 layout      s06 layout
================================ =============== ===============
setup WNS, flow after routing    +0.471 ns       +0.433 ns
setup slack, sign-off            +0.402 ns       +0.885 ns
hold WNS, flow after routing     +0.078 ns       +0.088 ns
hold slack, sign-off             +0.080 ns       +0.070 ns
core_clk latency                 1.57 to 1.86 ns 1.90 to 2.17 ns
core_clk tree skew               288 ps          267 ps
global route overflow (tracks)   150             27
router violations                0               0
cells                            20,124          20,301
cell area (um2)                  354,630         356,426
================================ =============== ===============

3. What went wrong
==================

Thirteen minutes into the run a make call for the top's GDS, which names
``build/eq_slice/eq_slice.gds`` as an input, rebuilt the slice from the
RTL of three newer commits and replaced the layout under the sign-off. The
checks had read their files by then, and the figures match the layout of
this run (cell area 356,426 um2), so the verdict holds for it. It does not
hold for the layout that was in the build folder afterwards.

The sign-off now reads a frozen copy: ``make signoff-files-eq_slice``
copies the synthesized netlist, the final DEF and the GDS to
``build/eq_slice/signoff/`` with their hashes, and ``signoff/eq_slice.toml``
names these copies. The RTL is still read from the work tree, so a change
of the RTL during a run can still make the rtl check fail.
