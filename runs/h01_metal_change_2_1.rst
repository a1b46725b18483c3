.. ==========================================================================
.. h01_metal_change_2_1.rst : attempts at the release 2.1 change
.. ==========================================================================

==========================================================
h01: Attempts at the Release 2.1 Change on the 2.0 Spares
==========================================================

1. Start
========

Every attempt starts from the routed 2.0 top of the closing run of release
2.0 (DEF sha256 9fc312c3, checked by ``make metal-start-2_1``) and its spare
plan, 15 islands of 27 gates and 2 ``core_clk`` flip-flops. The change is
the RTL patch ``eco/metal/refresh/rtl.patch``: the copy's gate also opens at
phase 24 and when a command toggle arrives, both with the synchronized flag
low, and ``ID`` reads 0xD201 (Specification, section 13). The flow is that
of release 1.4 (run e03) on the 2.0 top: new functions at named nets, found
by a probe synthesis of the 2.0 sources and proved, synthesized in the spare
kinds within a budget from the routed top's arrivals, mapped onto spares by
slack, timed on placement wires before any route, then wired and routed with
every other net held. The sessions read the slice through views written
from the slice's sign-off (finding F17) and take the 2.0 top's own
parasitics. Figures are the layout step's own (extracted wires, both
corners, functional mode) unless a sign-off run is named. The attempts ran
on the uncommitted work of commit c0de11b, and the last one is commit
5b995b2.

2. Attempts
===========

The attempts and their results are listed in the following table.

==== ========================================== ========= ============ =========================================
No.  Method                                     Spares    Plan slack   Result
                                                          at the gate
==== ========================================== ========= ============ =========================================
A1   the phase term taken from the snapshot     7 gates   0.244 ns     not routed: the new cone carries the
     gate's enable, which holds the core reset                         core reset's buffer tree
A2   the phase term from the two halves of the  8 gates   1.840 ns     routed, worst slack unchanged; a spare
     phase decode; the rule of release 1.4 for                         multiplexer as buffer on the new enable
     buffers                                                           moved five held nets
A3   as A2 without the multiplexer as a buffer  8 gates   1.840 ns     held wires pass; the sign-off's fanout
                                                                       check fails, 9 loads on the busy flag
A4   as A3, with each input's other nets of     8 gates   1.840 ns     every check of the layout passes (run
     equal function offered by fanout                                  h02)
==== ========================================== ========= ============ =========================================

A1. The gate enable of the snapshot already decodes phase 24, and the probe
first took that net. Its function is ``phase == 24 || !core_rst_n``, and its
reset input comes through the core reset's buffer tree, which arrives at
7.33 ns. The plan put two spare gates behind it:

.. code-block:: text

    u_core_reset.stage4$_DFF_PN0_/Q        4.228
    rebuffer4894/X (sg13g2_buf_1)          7.333   end of the reset tree
    _16977_/Y (sg13g2_o21ai_1)             7.800   snapshot enable
    spare_i07_aoi21_2/Y (sg13g2_a21oi_1)   8.120
    spare_i07_oai21_2/Y (sg13g2_o21ai_1)   8.580
    u_config_gate.u_cell/GATE              0.244   slack (MET), 3.128 before

The copy's enable already holds the reset term, so the new term needs only
the phase. A2 takes the two halves of the decode that the layout already
has (``phase[1:0] != 0`` and ``phase[5:2] != 6``), and one more gate.

A2. The plan met the budget with 1.840 ns at the gate. After the first
route, the new enable from ``spare_i07_oai21_2`` to the gate, 294 um, was
past 30% of the slew limit, and the rule of release 1.4 put a spare
multiplexer of the same island on it as a buffer, for 0.22 ns. The detailed
router made room for the buffer's output at the clock gate by moving five
nets whose pins the change left alone, a clock net among them:

.. code-block:: text

    FAULT 5 nets with unchanged pins have other wires, such as _01815_
    FAULT 1 clock nets changed, such as clknet_11_8__f_clock_root
    HELD WIRES FAIL: 23 nets changed by the patch, 5 others rerouted

No island had run out of buffers, so the multiplexer was not needed as a
stand-in. A3 offers only the buffer kinds; none gains 50 ps, so the enable
keeps its edge of about 0.9 ns, within the Liberty limit of 2.5 ns, with
1.8 ns of slack.

A3. Held wires pass, with 22 nets changed by the patch. The sign-off's
electrical check (run h02, first try) failed the fanout limit on one pin:

.. code-block:: text

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst _17058_/Y 9 (at most 8)

The busy flag came from the one net that the function's probe was first
matched to, which already had 8 loads. The 2.0 top carries that function
on 14 nets of its buffer tree, and the mapping of release 1.4 offered a
choice only among nets that it listed, which the matching never filled in.

A4. The matching lists every other net proved to carry each input's
function, the layout step joins each pin to the nearest one with a free
load, and a net that a pin joined and left again keeps its wires, since its
pins are those it started with. The gate's input moved to another net of
the busy flag's tree. Release 1.4 did offer such lists for its copied
cones, and routed the nets that a pin left again: with the new rule its
layout changed (99 nets with changed pins for 101, DEF 36d11abc for
38077d75), so the rule applies to release 2.1 alone, and the 1.4 layout
built again in a clone of this work gives 38077d75.

3. Result of A4
===============

The layout step's summary and the checks of the change are listed in the
following table.

=============================================== ============================
Figure                                          A4 (commit 5b995b2)
=============================================== ============================
spares used                                     8 (7 of island 07, 1 of 08)
nets whose pins changed, new nets               14, 8
held nets moved                                 0
cells added, removed, moved, resized            0, 0, 0, 0
worst setup, before and after (layout step)     +0.191 ns, +0.191 ns
worst hold, before and after (layout step)      +0.100 ns, +0.101 ns
copy gate's enable, planned                     1.840 ns (3.128 ns before)
snapshot gate's enable, planned                 1.825 ns (1.862 ns before)
=============================================== ============================

The layout step's worst setup slack is that of the 2.0 top read through the
new slice views, on ``scan_out[3]``, which the change does not touch.
