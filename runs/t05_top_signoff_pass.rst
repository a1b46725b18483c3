.. ==========================================================================
.. t05_top_signoff_pass.rst : whole sign-off of the top on the mended slice
.. ==========================================================================

==================================================
t05: Whole Sign-off of the Top on the Mended Slice
==================================================

1. Run
======

``signoff run signoff/diveq_top.toml --record`` ran whole on the top built
against the slice of ``e69097a``, whose clock gates now open during reset.
The slice's own whole run had passed on the same GDS and RTL. The layout
scripts were those of run t04, and the layout changes of the top were not
yet committed.

A run with ``--record`` between t04 and this one is not counted. The slice
was rebuilt from new RTL while it ran, so ``levels`` failed on a slice
report older than the RTL.

2. Cause and fix
================

The ``gatesim`` failure of run t04 lay in the slice. Its sample history,
gradient accumulators, update registers and SRAM write-data registers are
cleared asynchronously but clocked through clock gates that stayed shut in
reset, so from some random starts the history kept its start values into the
first round. The RTL of ``e69097a`` opens each gate while ``rst_n`` is low.
The top needed no change of its own for it.

3. Result
=========

The run took 16 minutes and ended with ``SIGNOFF PASS``: 30 checks passed,
and ``frozen``, ``rebuilt``, ``faults`` and ``record`` had nothing to judge.
The figures were written to the project's record.

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 124 s
    PASS  drc          3 of 3 items passed, 960 s
    SIGNOFF PASS diveq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures before and after the slice's fix are compared in the following
table. The two layouts differ by the slice views only.

==================================== ================ ================
Figure                               t04              t05
==================================== ================ ================
verdict                              FAIL             PASS
gatesim items passed                 12 of 24         24 of 24
setup WNS, slow (ns)                 +0.901           +0.234
hold WNS, fast (ns)                  +0.112           +0.048
core_clk mean latency, slow (ns)     3.11             3.26
register skew / port skew (ns)       0.144 / 0.071    0.113 / 0.053
flat insertion, slow (ns)            2.92 to 3.36     2.99 to 3.39
flat skew, slow / fast (ns)          0.435 / 0.149    0.396 / 0.204
power (mW)                           194              193
static drop, worst rail              0.12%            0.12%
router and DRC violations            0, 0             0, 0
cells, cell area (um2)               20,658, 308,789  20,517, 309,838
==================================== ================ ================

The setup slack fell by 0.67 ns with the new views. The worst path is now the
core reset from ``u_core_reset.stage4`` to ``u_slice2``'s ``core_rst_n``, as
the slice's view times it, and timed flat the worst setup path lies inside a
slice, at +0.24 ns. The worst hold path timed flat is also inside a
slice, at the write data of an SRAM (+0.02 ns at the fast corner); the top's
own paths keep at least +0.09 ns.

4. Not checked
==============

As in run t04, the DRC deck did not check density, the slices and FIFOs are
black boxes to DRC and LVS, and the stricter antenna deck was not run.
The four-state reset check of the routed netlist fails on scan outputs
alone: ``scan_out[4]`` is unknown for the first ring cycle after reset and
``scan_out[1]`` from 165 to 218 ns, since the chains end on flip-flops of
``u_slice3`` that are not cleared by then. The functional outputs are known,
and scan outputs are not compared in the functional mode.
