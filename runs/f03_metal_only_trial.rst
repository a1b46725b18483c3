.. ==========================================================================
.. f03_metal_only_trial.rst : trial of the metal-only ECO steps on the 1.3 top
.. ==========================================================================

===========================================
f03: Metal-Only Trial on the Routed 1.3 Top
===========================================

1. Change and steps
===================

The trial takes a change of about the size of release 1.1's and makes it
on a scratch copy of the routed 1.3 top with the spare cells alone. It is a
trial of the flow and of the spare plan, not a release: nothing of it is
signed off or handed off, and ``make signoff`` does not run it.

The change adds ``CLEAR`` bit 2, which restarts the switch hold-off of both
carriers at once, through the same path as bit 1: a toggle in the ring
node, a two-stage synchronizer, an edge detector and a command register in
the core bridge, and the hold-off counts cleared in the switch controller.
It is a patch, ``eco/metal/trial/rtl.patch``, on the sources of release
1.2, and changes no port. The bench and model are not patched, so its
function rests on the equivalence check alone.

The steps are make targets in ``eco/metal/metal.mk``, each redone when the
content of its inputs changes:

=================== ==================================================================
Target              Work
=================== ==================================================================
``metal-source``    copy of the 1.2 sources with the trial's patch
``metal-synth``     synthesis with every cell barred but the spare kinds, the plain
                    twin of the spare flip-flop and the tie cells
``metal-patch``     changed cones against the routed 1.3 netlist (``cone_patch.py``,
                    with the spare flip-flops left out and signatures that also try
                    every variable leaning one way)
``metal-map``       each cell of the cones on a free spare of its master within the
                    plan's change reach, the least total wire first; a shortage stops
                    the step with the missing kinds
``metal-layout``    spares wired in, freed gates of the old cones tied low at their
                    nearest island, the changed nets routed and extracted, spare
                    buffers put on long or failing changed nets, those nets routed
                    again; every cell held, fill kept, antennas cured by metal
                    bridges only
``metal-gds``       GDS merged with the cells, FIFOs and the 1.3 slice
``metal-signoff``   ``signoff run --only frozen,equiv``, with ``base_layers`` kept
=================== ==================================================================

2. Runs
=======

The first try ran on the top of the first spare plan (16 islands of 23
gates and two flip-flops). In the spare kinds the change took 98 gates (92
in the full library) and 6 flip-flops. The mapping stopped: the cones
needed 22 OAI21, and the islands within the plan's reach of 950 um held 20.
With the reach widened to 1,000 um the later steps ran, the frozen and
equivalence checks passed, and the router's extraction read a worst setup
slack of -2.39 ns. That result changed the plan before the closing run
(run f02).

On the top of the release 1.3 plan the change took 116 gates and 6
flip-flops, which fit within the change reach of 1,200 um, as listed in
the following table.

=================== ======= ======= ========
Kind                Needed  Free    Mapped
=================== ======= ======= ========
NAND2               43      90      43
NOR2                22      75      22
OAI21               21      60      21
AOI21               14      45      14
INV                 10      45      10
XOR2                3       15      3
XNOR2               3       15      3
core_clk flip-flop  5       30      5
ring_clk flip-flop  1       6       1
=================== ======= ======= ========

The mapped spares lie 59 to 750 um from the cells that their nets meet,
310 um at the median. The layout freed 55 gates of the old cones and tied
them low, changed the pins of 263 nets, and added, removed, moved and
resized no cell. Without buffers the changed nets missed setup by 5.23 ns
at the sign-off's slow corner (56 endpoints): drive-1 cells, the hold-off
count flip-flops of the switch controller among them, drove wires of 300
to 750 um to the spares. The buffering step then took 26 spare buffers (8
``buf_8``, 6 ``buf_2`` and 12 MUX2 held on their first input) for 26 nets,
each net longer than its driver's reach at 30% of the slew limit or with a
failing load; 101 such nets found no free buffer within reach that gained
50 ps. The results are listed in the following table.

================================ ============== ============== ==============
Figure                           Start (1.3)    Spares only    With buffers
================================ ============== ============== ==============
setup, slow, sign-off (ns)       +0.395 (flow)  -5.234         -1.594
endpoints missing setup          0              56             52
hold, fast (ns)                  +0.070         +0.070         +0.070
slew, capacitance, fanout        pass           pass           pass
cells added, removed, moved      0              0              0
frozen, base layers kept         n/a            PASS           PASS
equivalence with the new netlist n/a            PASS           PASS
================================ ============== ============== ==============

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 17 s
    PASS  frozen       5 of 5 items passed, 21 s
    SIGNOFF PARTIAL diveq_top_metal_trial (not signed off): 2 passed; ...

The whole chain takes 48 s from the patch to the sign-off's two checks on
four threads, and repeats byte for byte.

3. What it missed
=================

The change fits the spares, and the layout keeps every cell of the base
layers, but it misses setup by 1.59 ns on 52 endpoints, all in the switch
controller (``force_timer``, ``holdoff_count``, ``k``). The worst path runs
from ``holdoff_count[0]`` through three changed nets of 380, 329 and 526 um,
each driven by a drive-1 cell, into ``force_timer[5]``, whose paths had
1.3 ns of slack before the change. The changed logic sits in the gap
between the FIFO pairs, whose island (07) is 175 um away with four
buffer-capable spares, all used on that path; islands 06 and 08 are 340 to
370 um away. The cone's 43 NAND2, six an island, spread it over islands 04
to 10.

Other points of the trial:

* The router also moved the wires of 45 nets whose pins did not change,
  one clock net among them, so "only the changed nets rerouted" holds for
  the pins, not for every wire.
* The new synchronizer's two stages landed in islands 09 and 06 on the
  first plan; the release plan keeps each island's flip-flops together in
  its chain, but the mapping does not yet prefer two flip-flops of one
  island for a synchronizer.
* The new ring toggle would need its own entry under ``[[crossing]]`` in a
  release's configuration; the crossings check was not run on the trial.
* Not run: bench, gate-level simulation, crossings, DRC, LVS, antenna and
  the scan shift of the trial.

Spares of drive 2 for NAND2, NOR2 and AOI21 were tried on a top built
with such a plan (folder ``build/exp_d2``, not kept): the layout step read
-1.18 ns with 36 failing endpoints, against -1.15 ns and 46 with the
release plan, so the drive of the spares is not what limits the change,
and the plan was kept.

A change of this size, on paths with about 1 ns of slack, therefore needs
either spares nearer the changed logic than a regular grid of 3% gives, or
timing slack that this part of the switch controller does not have. The
plan keeps the rule of the Floorplan, section 11.3: a change on a path with
less than 0.5 ns of slack is timed on its planned spares before it is
made.
