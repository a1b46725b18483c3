.. ==========================================================================
.. j01_layouts_2_2.rst : first layouts of release 2.2
.. ==========================================================================

=====================================
j01: First Layouts of Release 2.2
=====================================

1. Runs
=======

Release 2.2 lays out both levels anew from ``release_2_2/rtl`` with the
scripts, settings, spare plans and thread counts of release 2.0
(``release_2_2/release_2_2.mk``). The slice keeps the 2.0 outline, given
on the command line, so that its pins stay. The first runs took states of
the RTL in the middle of its edits, to try the make rules. The runs below
took the RTL of commit 77f5896 (before) and of commit a7df599 (after). The
routed 2.0 levels of
this build equal run m09's (top DEF 9fc312c3), and they stayed so through
every change below.

2. Feeder path
==============

With the first RTL the top closed placement at -0.059 ns and detailed
route at -0.097 ns, on the path from ``u_core_bridge.config_core[73]`` (a
delay bit) through about 40 gates to ``g_feeder[0].u_feeder.pointer[10]``.
Before the start the pointer loads ``C - D + skip``, so the delays'
compare, both subtractions, the minimum over the branches and the add all
lay on one cycle, with the wire from the bridge in front. The global route
left 13 edges over capacity after repair at -0.521 ns, most of them near the
feeders.

The fix registers ``C - D`` in the feeder and adds the skip to the
register, a cycle old. The start already needs the delays unchanged for
two edges, so the register then holds the delays that the start applies,
and the start edges stay those of specification section 14.2.

================================ ================== ==================
Top stage                        77f5896            a7df599         
================================ ================== ==================
placement, setup (ns)            -0.059             +0.219
clock tree, setup (ns)           -0.186             -0.207
global route repaired, setup     -0.521             -0.119
detailed route, setup / hold     -0.097 / +0.074    +0.070 / +0.096
hold ECO, setup / hold           (stopped)          +0.067 / +0.105
global-route overflow (edges)    13                 2
================================ ================== ==================

The remaining worst path after the ECO is ``scan_out[2]``, the port path of
a north chain, as in releases 2.0 and 2.1. The figures are the flow's own,
on its parasitics, which read pessimistic against the sign-off's at this
level (run g04).

3. Hold ECO
===========

The hold ECO of the 2.0 scripts stopped on ``spare_i04_ff_0/SCD``: a spare
flip-flop is held do-not-touch, and the buffer insert refuses it. The
script now leaves such a pin as routed, with the slack that the route gave
it, as it leaves port and macro pins. The 2.0 top never meets one, and its
routed DEF stayed 9fc312c3 with the changed script.

4. Top outline and pins
=======================

The 2.0 floorplan script derives the top's strip from the cell area at the
starting utilization and places the pins by their connections. The top
synthesizes to 21,717 cells against 19,226 in release 2.0, mostly the four
fast averages and the feeders, so the strip grows to 109 rows and the die to
3,202.56 x 1,587.6 um (5,084,384 um2 against the limit of 5,089,000 um2).
Holding the 2.0 outline would put the strip at 56% against the 51 to 53% of
the floorplan check. The frozen table of the top therefore keeps the ports
alone, and the slice keeps ports, pins, pin order and outline.

5. Slice recovery in the shift mode
===================================

A check run of the slice's sign-off (``--only`` every layout, logic and
timing check, 20 passed) failed ``slack`` on the shift mode alone:

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -16.321 ns (at least 0),
        core_rst_n to u_ring_node.snap_seq[3]$_DFFE_PP0P_/RESET_B;
        12 of 3212 endpoints miss

The core reset now clears ring-domain flip-flops, the reset synchronizer
and, in ``test_mode``, the request channel straight from the port. The
2.0 constraints bound every path between the clocks by the functional
period, 6.666 ns, while the port takes an input delay of 20 ns in the
shift mode. ``constraints/eq_slice_2_2.sdc`` cases ``test_mode`` by mode, as
the top does, and bounds the core reset's path into the ring domain by one
core period, the shift period of 40 ns in the shift mode, as the top bounds
its reset ports. The shift mode's recovery then passes, with the slice's
setup at +0.285 ns and hold at +0.087 ns at sign-off. The slice's own bound
on a ``set_max_delay`` rises to 40 ns with it, and the crossing entry of the
``test_mode`` bypass goes, since ``test_mode`` is held low in the functional
mode.

6. Figures
==========

======================== =============== =================
Slice stage              setup (ns)      hold (ns)
======================== =============== =================
placement                +0.565          -0.701
clock tree               +0.053          +0.240
global route             -0.069          +0.237
detailed route, final    +0.155          +0.175
sign-off check run       +0.285          +0.087
======================== =============== =================

The slice's global route left no edge over capacity and its detailed route
no violation. Its synthesized count is 16,493 cells (16,489 at sign-off,
which counts the frozen copy), against 16,549 in release 2.0.
