.. ==========================================================================
.. t04_top_signoff_first.rst : first whole sign-off of the top
.. ==========================================================================

==========================================
t04: First Whole Sign-off of the Top
==========================================

1. Run
======

``signoff run signoff/diveq_top.toml`` ran whole on the top rebuilt from the
RTL of ``06e3bc9`` against the slice views written at its run s07, whose own
whole run had passed on the same GDS. Two faults of the layout were mended
before it, and are described below. The layout changes of the top were not
yet committed.

2. Faults mended before the run
===============================

A check of the routed layout found the port registers of ``u_west3`` and
``u_east0`` far from their pins, some 2.8 mm away, where the placer had
pulled them towards their loads. The placement now holds ``u_west0`` to
``u_west3`` and ``u_east0``, ``u_east1`` in a region 100 um wide along
their edge of the strip.

.. code-block:: text

    before  u_west3.*  n  21  x    28.3.. 2868.0  y  170.1.. 211.7
            u_east0.*  n  33  x   636.0.. 3295.2  y  143.6.. 215.5
    after   u_west3.*  n  21  x    19.7..  100.8  y  166.3.. 200.3
            u_east0.*  n  33  x  3212.2.. 3293.3  y  155.0.. 200.3

The sign-off's ``crossings`` check on the rebuilt layout then failed:

.. code-block:: text

    stage 1 of 2 (u_ring_node.u_core_busy_sync.stage1) must feed one flip-flop of its own
    clock and nothing else, and feeds u_ring_node.u_core_busy_sync.stage2, u_slice0.scan_in[4]

The chain is ordered from its end and then reversed, and the reversal had
turned the two stages of each synchronizer round. The first stage fed the
next scan input, and on this layout the last unit of chain 4 was that
synchronizer, so its first stage drove the slice's scan input. The units are
now reversed as a whole, so that each keeps its own order.

Last, the slice pins were trimmed only while they stood more than 0.05 ns
early, and two of them ended 0.16 ns early after routing. The tolerance is
now 0.025 ns, which took the flat skew at the slow corner from 0.58 to
0.44 ns.

3. Result
=========

The run took 19 minutes and ended with ``SIGNOFF FAIL``: 29 checks passed,
``gatesim`` and ``record`` failed, and ``frozen``, ``rebuilt`` and ``faults``
had nothing to judge.

.. code-block:: text

    figures: ... power_mw=193.98 period_ns=7.5 setup_slack_ns=0.90103 hold_slack_ns=0.11188 ...
    SIGNOFF FAIL diveq_top (not signed off): 29 passed; failed: gatesim, record; not applicable: frozen, rebuilt, faults

The main figures are listed in the following table, with the project's own
flat timing of the same layout beside them.

==================================== ====================================
Figure                               Value
==================================== ====================================
setup WNS, slow (ns)                 +0.901
hold WNS, fast (ns)                  +0.112
core_clk mean latency, slow (ns)     3.11
register skew / port skew (ns)       0.144 / 0.071
clock slew at the pins (ps)          58
flat insertion, slow (ns)            2.92 to 3.36
flat skew, slow / fast (ns)          0.435 / 0.149
flat setup / hold WNS (ns)           +0.171 (inside the slices) / +0.081
power (mW), of which the macros      194, 174
static drop, worst rail              0.12% (1.4 mV)
router and DRC violations            0, 0
LVS                                  pass
cells, cell area (um2)               20,658, 308,789
==================================== ====================================

``record`` failed only because the project's record had no row for the top
yet: the run that follows this one writes it with ``--record``.

``gatesim`` passed on the synthesized netlist and failed on the final one,
in all twelve bench runs, from the random start of seed 2 alone:

.. code-block:: text

    ERROR at cycle 640: carrier 0 symbol 0 (segment 0, its first): got 0b50f830, expected 00000000

The same bench with the simulator's own random start fails on the
synthesized netlist too (seeds 2 and 5, with equal values on both
netlists), and on the RTL for six of eight seeds. Limited to one module, the
random start reproduces it inside ``slice_filter`` and, at symbol 40, inside
``slice_lms``, and passes in the top's combiner, feeders, FIFO readers and
SRAM models. The first output of a slice therefore depends on state that
its reset does not set. It is a fault of the slice's RTL, not of the
layout, and stands in ``signoff/pending`` until the RTL is mended.

4. Not checked
==============

The DRC deck did not check density, and the slices and FIFOs are black
boxes to DRC and LVS, the slices on the strength of their own passing run.
The stricter copy of the antenna deck was not run on the merged GDS. The
four-state reset check of the routed netlist shows ``scan_out[4]``
unknown for the first ring cycle after reset, since chain 4 ends on a
ring-domain flip-flop of ``u_slice3`` that is not cleared by then; scan
outputs are not compared in the functional mode.
