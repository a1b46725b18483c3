.. ==========================================================================
.. m05_closing_run_1_1.rst : closing make signoff of release 1.1
.. ==========================================================================

===============================
m05: Closing Run of Release 1.1
===============================

1. Run
======

Commit ``b0f0ce7`` holds the ECO of release 1.1, its sign-off
configuration and the figures that run e01 recorded for it. A clean
checkout of it, in a work tree of its own with an empty build folder, was
built and signed off with ``make -k signoff``, without ``--record``. The
run rebuilt the slice and the top of release 1.0, patched the routed top
with the ECO, and signed off all three. It took 45 minutes.

2. Result
=========

Every level gave ``SIGNOFF PASS``, and the record check of each compared
the run's figures with those recorded before, m03's for the two levels of
release 1.0 and e01's for the ECO top:

.. code-block:: text

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS eq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS diveq_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 85 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS diveq_top_switch_counts: 32 passed; not applicable: rebuilt, faults

The routed DEF of the slice and of the top of release 1.0 have the same
checksums as in m04 (be4a6f185aa223c7 and 2af113bca8a5cd39), and the ECO
top's DEF has the same checksum as in e01 (378b5313c9aa9e99), so every
figure of those runs stands for this run as well.

The project's own checks passed in the same run: utilization of both
levels, and on the top of release 1.0 and on the ECO top the four-state
check, the latency check and the scan shift simulation on the routed
netlists, and flat timing in both modes. ``make eco-bench`` passed its seven runs. The
following lines are those of the ECO top and of ``make eco-bench``.

.. code-block:: text

    Flat timing of diveq_top with 4 slices, mode func, corner slow
      setup   worst slack    0.429 ns   total      0.000 ns
      core_clk sinks   13490 flip-flops and 24 SRAM clock pins
      insertion delay  3.023 to 3.400 ns, limit 5.1 ns
      skew             0.378 ns, limit 0.8 ns
    Flat timing of diveq_top with 4 slices, mode func, corner fast
      hold    worst slack    0.073 ns   total      0.000 ns
    level       chain   length   shifted out after
    diveq_top   1       3376     3376 cycles
    diveq_top   2       3375     3375 cycles
    diveq_top   4       842      842 cycles
    COUNT PROBE clears 36, swaps in the cycle of a clear 5, swaps at 255 6, errors 0
    7 passed, 0 failed

``make handoff`` then wrote the hand-off of release 1.1 from this run's
databases, its manifest naming release 1.1, commit ``b0f0ce7`` and a clean
work tree. The same target with ``HANDOFF_RELEASE=1.0`` wrote that of
release 1.0 into another folder. The two top LEF abstracts are the same
file. The written SDC of each mode differs only in the register that the
port delays take as the reference of the mean clock arrival:
``u_ring_node.mse_copy[57]`` becomes ``u_ring_node.u_core_busy_sync.stage2``
for ``ring_clk``, and ``product_diversity_q[15]`` becomes
``product_main_i[9]`` of carrier 1's combiner for ``core_clk``.

``signoff run --release`` on this run's databases gave ``SIGNOFF PASS``
for ``eq_slice`` (30 checks) and for the ECO top (32 checks). At the
release the sign-off leaves out the kit's extra DRC rules for a design of
more than 10,000 cells, as its note says; the run above had them.

3. Not checked
==============

The open items of m04 stand: two gcell edges one track over the derated
Metal2 capacity at the slice's global route, and the top's DRC and LVS
with the slices and SRAMs as black boxes. The items that release 1.1 adds
are listed in its release note.
