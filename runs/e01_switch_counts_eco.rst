.. ==========================================================================
.. e01_switch_counts_eco.rst : functional ECO of release 1.1 on the top
.. ==========================================================================

=========================================
e01: Switch Count ECO on the Routed Top
=========================================

1. Change and start
===================

Release 1.1 makes each count of ``SWITCHES`` stop at 255 and adds
``CLEAR`` bit 1, which clears both counts (Interface, section 4.3). The
RTL patch adds a second clear toggle in the top's ring node, a sixth
command through the core bridge, and a saturating count with a clear in
the switch controller. The ECO starts from the routed top of release 1.0,
the database of run m04 (routed DEF sha256 2af113bca8a5cd39), and leaves
the slices as they are. The run was made from commit 724b524 in the build
folder of m04.

Each stage of the ECO is a make target that redoes itself when the content
of its inputs changes. Their run times, on six threads, are given in the
following table. Running the chain again gave the same DEF, byte for byte.

=========== ====================================================== ========
Stage       Work                                                   Time
=========== ====================================================== ========
eco-source  copy of rtl/, tb/ and model/ with the patches applied  0.03 s
eco-synth   synthesis of the patched top                           2.8 s
eco-patch   changed cones found against the routed netlist         2.8 s
eco-layout  patch, placement, clock, scan, route, fill             6.7 s
eco-gds     GDS merged with the cells, FIFOs and slice             7.0 s
=========== ====================================================== ========

2. Size of the change and the goals
===================================

The goals of the ECO's sign-off were derived from the RTL patch before the
layout was patched, as follows.

* Registers: the patch adds six, the count clear toggle, the two stages of
  its synchronizer, the two stages of the edge detector and the command
  register.
* Logic: each carrier's count becomes an 8-bit saturating increment with a
  synchronous clear, about 15 gates for the increment, 3 for the detection
  of 255 and 2 a bit for the clear and hold, so about 34 gates a carrier.
  The toggle's update and the command's edge detection take about 5 more.
  That gives about 73 gates and 79 cells with the registers, and
  ``cells_added`` is bounded at 100 for mapping and repair.
* Removed cells: only the old incrementers of the two counts can lose all
  their loads, about 15 gates a carrier, so ``cells_removed`` is bounded at
  40.
* Resized and moved cells: every cell of the start is locked while the new
  cells are placed, and repair runs only where the patch made a class of
  limits worse than the start. ``cells_moved`` is bounded at 0, and
  ``cells_resized`` at 10 for such a repair.
* Rerouted nets: the nets whose pins change are the outputs of the new
  cells (about 80), the nets of the start that the new cones load (about
  60, with clock, scan and reset nets) and the inputs of the removed gates
  (about 20), so about 160. The router also moves aside nets that share
  gcells with them, and ``nets_rerouted`` is bounded at twice that, 320.

3. Result
=========

The patch found 16 changed register pins, the D pins of both counts, and
six new registers. Signatures from random simulation only propose which
cones changed and which nets of the layout can stand in for new ones; the
sign-off's ``equiv`` check then proves the patched layout's netlist equal
to the resynthesized one, register by register, so a cone that the
signatures missed, or a net that they matched wrongly, would fail it. It copied 70 gates of the new cones, and reused 33 nets
of the routed top where the new cones meet logic that the top already
carries. The layout step removed 30 dead gates, hung the five new
``core_clk`` flip-flops on a new leaf buffer and the ``ring_clk`` one on a
leaf with room, and stitched the flip-flops into chains 1, 2 and 4. The
sign-off's figures against the goals are listed in the following table.

================= ======= =====
Figure            Found   Goal
================= ======= =====
cells_added       77      100
cells_removed     30      40
cells_resized     0       10
cells_moved       0       0
nets_rerouted     190     320
================= ======= =====

Timing before and after the ECO is compared in the following table. The
figures before are those of run m04; the slice is not touched. The flat
figures come from the project's flat timing on the sign-off's parasitics.

========================= ========== ==========
Figure                    Before     After
========================= ========== ==========
top setup, slow (ns)      +0.704     +0.704
top hold, fast (ns)       +0.052     +0.052
slice setup, slow (ns)    +0.424     +0.424
slice hold (ns)           +0.083     +0.083
flat setup, slow (ns)     +0.429     +0.429
flat hold, fast (ns)      +0.074     +0.073
flat insertion (ns)       3.02-3.40  3.02-3.40
flat skew, slow (ns)      0.378      0.378
========================= ========== ==========

4. What failed on the way
=========================

* The first signatures, 512 random bits, read the rare conditions of the
  new cones (a swap, which needs k = 64, and a full count) as constants,
  and the patch tied nine inputs to constants. Each variable now takes
  sixteen blocks of bits, each with its own bias, and only a net with at
  least 32 ones and 32 zeros stands for another.
* The nearest clock leaf with room took the first new synchronizer stage,
  which delayed that leaf by 12 ps and left a scan input's hold at
  0.040 ns against 0.055 ns before. Hold repair then added 19 buffers and
  resized 3 cells away from the patch. Choosing, among the leaves with
  room, the one whose sinks had the most hold slack then took a leaf whose
  nearest sink lay 863 um from the second synchronizer stage, and the
  sign-off's clock check failed on a slew of 172 ps at that flip-flop
  (limit 150 ps). The new flip-flops now join only a
  leaf that reaches within 30 um of them, and otherwise share a new leaf
  buffer, a copy of the nearest leaf buffer, driven from that leaf's parent
  net, which has room.
* Fill cells were put back over a cell that hold repair had widened, and
  the placement check stopped. Fill now stays out of every new, resized or
  moved cell.
* The patch's worst path, from the MSE monitor's update flag to the count
  of carrier 1, had +0.465 ns at sign-off, against +0.95 ns in the
  session's own extraction. An ``and3_1`` there drove 143 fF with a slew of
  0.9 ns, and the sign-off's extraction gives such nets about 10% more
  capacitance. A new cell whose extracted output slew passes 30% of the
  Liberty limit now takes the next drive strength. One cell changed, and
  the path is no longer the worst.
* A repair that held the cells of the start with do-not-touch flags still
  resized 287 cells and added 1,081 buffers, so that approach was dropped.

5. Checks
=========

The whole sign-off of the ECO's configuration, run with ``--record`` so
that later runs compare their figures with these, gave the lines in the
following excerpt (the DRC of the merged GDS took 948 s of the run).

.. code-block:: text

    PASS  bench        16 of 16 items passed, 17 s
    PASS  slack        48 of 48 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  clocks       16 of 16 items passed, 79 s
    PASS  frozen       7 of 7 items passed, 91 s
    PASS  gatesim      24 of 24 items passed, 165 s
    PASS  rtl          7 of 7 items passed, 269 s
    PASS  lvs          11 of 11 items passed, 322 s
    PASS  mutants      2 of 2 items passed, 344 s
    PASS  drc          3 of 3 items passed, 948 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS diveq_top_switch_counts: 31 passed; not applicable: rebuilt, faults, record

The mutants check passed its bars. Its survivors were mutants 23, 97, 102
and 106, all in the slice's RTL. Mutants 97, 102 and 106 are the top's
survivors of release 1.0, argued in the Verification Plan, section 8.
Mutant 23 (``signs_agree`` of ``u_slice2`` never reset) was proved
equivalent in release 1.0's run of the top and is reported as a survivor
here; it lies in the slice, which the ECO does not change. The project's own checks passed on the ECO top: the
four-state check on the patched RTL and the routed netlists, the latency
check, flat timing in both modes at both corners, and the scan shift
through every chain (3,371, 3,376, 3,375, 3,368 and 842 cycles). ``make
eco-bench`` passed seven runs: ``switch_counts`` on the RTL with the count
probe (36 clears, 5 swaps in the cycle of a clear, 6 swaps at 255), and
``switch_counts`` and ``qam`` on the RTL, the resynthesized netlist and
the routed ECO netlist.

The probe was seen to fail on the RTL with the clear winning over a swap
in its cycle (5 errors), and ``switch_counts`` fails on the RTL of release
1.0 (``SWITCHES`` read 0x0500 where 0x05FF was expected).
