.. ==========================================================================
.. p05_top_outline_pins_tree.rst : the 1.2 top's outline, pins and gated trees
.. ==========================================================================

===================================================
p05: Outline, Pins and Gated Trees of the 1.2 Top
===================================================

1. Cause
========

The first build of the 1.2 top from its sources (run p02) came through
timing, but three things were wrong for a replacement of the 1.1 top:

- 183 of its 184 signal pins stood elsewhere than in 1.1, since the pin
  placer orders pins by the new netlist;
- its strip was derived from the smaller netlist and came out one row lower,
  and in the outline of 1.1 the netlist would start at 50.7%, outside the 51
  to 53% of the specification;
- the sign-off's clock check failed: the nets behind the new clock gates had
  no tree (2.0 ns slew at 1,036 clock pins), since the tree builder builds
  only the nets that it is given.

.. code-block:: text

    FAIL  clocks       14 of 16 items passed, 50 s
          fail slew/func/typ_1p20V_25C: 1997.1 ps (at most 150), u_core_bridge.snapshot_mse[53]$_DFF_PP0_/CLK

2. Change
=========

The outline is derived again at 52%, as the specification asks when the
netlist leaves the range: the strip is 75 rows (283.50 um) in place of 76,
and the die 3,059.52 x 1,455.30 um in place of 1,459.08. The strip starts
at 52.1%.

The pins are placed from the routed top of 1.1 (``pins_kept.tcl``): each
keeps its layer, shape and place, and the 20 pins of the north edge move
down 3.78 um with that edge. Their x positions, layers and order are those
of 1.1. The configuration of the 1.2 top keeps ports, pins and pin order
and lists those 20 pins and the outline as its exceptions.

The gated nets are listed to the tree builder and built first; the main tree
is built after them, so it sees the delay behind each gate and brings the
gate forward by it. Listed together with the main tree, the gated registers
came out 0.885 ns after the others.

3. Result
=========

The figures are the flow's own on the routed top and the sign-off's partial
checks (frozen, placement, slack, clocks, electrical, power) on it.

=================================== ============== ============== ==============
Figure                              gated nets     gated nets     release 1.1
                                    with main tree built first    (m05)
=================================== ============== ============== ==============
Top registers, slow (ns)            3.215 to 4.100 3.180 to 3.295 2.911 to 3.029
Flat insertion, slow, flow (ns)     4.100          3.462          3.131
Flat skew, slow, flow (ns)          0.885          0.355          0.308
Setup / hold, routed, flow (ns)     +0.309 / 0.051 +0.408 / 0.065 n/a
Top's own power (mW)                n/a            19.42          24.68
Top's own clock network (mW)        n/a            4.82           5.54
=================================== ============== ============== ==============

The 1.1 column gives the tree of release 1.0, which the ECO of 1.1 kept, and
the sign-off's power of the ECO top. The top's own power includes the FIFO
SRAMs (3.45 mW in both). With four
slices at 35.47 mW the whole top comes to about 161.3 mW. Releases 1.0 and
1.1 have no clock gate at the top, so their trees are built as before, and
their routed DEFs are unchanged (``2af113bc`` for the top of 1.0).
