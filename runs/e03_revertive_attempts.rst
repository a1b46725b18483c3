.. ==========================================================================
.. e03_revertive_attempts.rst : attempts at the release 1.4 change
.. ==========================================================================

=========================================================
e03: Attempts at the Release 1.4 Change on the 1.3 Spares
=========================================================

1. Start
========

Every attempt starts from the routed 1.3 top of the closing run of release
1.3 (DEF sha256 4b99bc60, checked by ``make metal-start``) and its spare plan.
The change is the RTL patch ``eco/metal/revertive/rtl.patch``: revertive
switching and lockout per carrier, four more ``CTRL`` bits crossing to the
core, ``ID`` 0xD1E1. The figures of each attempt are the layout step's own
(``eco_summary.txt``, extracted wires, slow corner, functional mode) unless
a sign-off run is named.

2. Attempts
===========

The attempts and their results are listed in the following table.

==== ========================================== ================ ========== =========================================
No.  Method                                     Cells            Setup      Result
==== ========================================== ================ ========== =========================================
A1   the trial's steps: changed cones found     89 gates, 8      n/a        not laid out: the start change of both
     by random signatures, resynthesized in     flip-flops                  carriers is not seen
     the spare kinds and copied
A2   new functions at seven nets found by       34 gates, 8      -0.362 ns  22 endpoints fail on both start paths
     their function; function synthesized       flip-flops, 3
     with only the rewired nets late; spares    buffers
     by wire length
A3   as A2, with a budget from the routed       34 gates, 8      +0.283 ns  timing met; the sign-off's equivalence
     top's arrival times and spares chosen by   flip-flops, 3               fails on 39 registers
     slack                                      buffers
A4   as A3, with every matched net proved and   34 gates, 8      +0.319 ns  equivalence passes; sign-off of the top
     the spare flip-flops' outputs named after  flip-flops, 2               in the development run below
     their registers                            buffers
==== ========================================== ================ ========== =========================================

A1. The trial's cone comparison, run on the spare-kind synthesis of the
release RTL, found one changed pin of the ring node and the eight new
registers, and would copy 89 gates for them. It did not see the change of
either carrier's start, which differs from the released one only in states
that its random values never reach together (a carrier idle, converged,
revertive and off its preferred branch), so the copied cones would have
left the switch controller as it was. An earlier form of the RTL change,
with the revertive term in a register, took 331 gates by this method, 31
more NAND2 and INV than the islands within reach held. The cause is the
method: it resynthesizes and copies whole cones, and it judges change by
signatures alone. A2 keeps the released logic and changes only the nets
whose function the RTL change touches, named in advance.

A2. The change becomes new functions of seven existing nets: the start of
each carrier and five read-data bits. Each net is found by the function
that it carries in the released RTL, brought out by a probe synthesis of
the 1.2 sources (``probe.patch``), and the new function is written in terms
of such signals (``points.json``). Synthesis marked only the rewired nets as
late. The two failing paths were:

.. code-block:: text

    _14126_/Y (sg13g2_a21oi_1)            7.467   convergence of carrier 1, late
    spare_i08_nand2_4/Y (sg13g2_nand2_1)  7.676
    spare_i08_inv_0/Y (sg13g2_inv_2)      7.770
    spare_i08_buf8_0/X (sg13g2_buf_8)     7.921
    spare_i07_nand2_5/Y (sg13g2_nand2_1)  8.294
    spare_i08_oai21_1/Y (sg13g2_o21ai_1)  8.828
    rebuffer3848/X (sg13g2_buf_4)         9.282
    ...k[0] of carrier 1                 -0.362   slack (VIOLATED)

    remap4225/Y (sg13g2_nor2_1)           8.125   start of carrier 0, 0.59 ns into its new wire
    spare_i05_oai21_1/Y (sg13g2_o21ai_1)  8.822   island 05, 371 um away
    ...force_timer[5] of carrier 0       -0.269   slack (VIOLATED)

The convergence term of carrier 1 arrives as late as the start itself, but
synthesis put it through four gates, and the mapping placed the start
gates of carrier 0 in island 05 because their anchors were pulled by
far-off registers. A3 fixes both causes.

A3. ``net_timing.tcl`` reads every input's arrival and every rewired net's
required time on the routed 1.3 top, and ``patch_budget.py`` gives them to
synthesis as input and output delays, so the late terms enter the last two
gates (0.935 ns of slack before wires). The mapping weights each net by the
time its late input has to its output, up to ten times under 1 ns, so the
critical gates take the nearest spares (run e02). Setup was met, but the
sign-off's equivalence check failed on 39 registers: six new registers had
no partner, since their spare flip-flops' outputs kept the names of the
scan nets, and the select of the new ``CTRL`` bits' load multiplexers had
been joined to a net that only signatures matched. Ten nets shared the
select's signature; the nearest, ``net3556``, differs from it when a write
to another register comes, which random values never reached, and the
bench then read bits 2 to 4 of ``CTRL`` as 0 (gate-level runs revert,
lockout and ident failed).

A4. Every net matched by signature is now proved equal to its reference by
SAT on a miter of both cones (``cone_proof.py``, 502 proofs): probes that
fail the proof are dropped, and a cone copy cuts only at proved nets, so
the select has no false alternative left. The spare flip-flops' output nets
take the registers' names. The sign-off's equivalence check passes.

A further try routed the changed nets on Metal2 to Metal4 only, which would
leave Via4 to TopMetal1 unchanged (7 masks in place of 11). It read +0.294
ns, but the router moved two held nets (``_06730_`` and a tie net), which
the held-wire check refused, so it was not taken.

3. Result
=========

The change uses 44 spares of the top (42 mapped, 2 buffers) and frees no
gate, since every rewired net's old driver now feeds the new function. The
router kept the wires of every net whose pins stayed, clock nets and the
power grid included (``make check-held-wires``): 110 nets changed, 58
rewired, 44 new and 8 spare outputs renamed, and no other.

A whole sign-off of the A4 top in the development folder (``signoff run
signoff/diveq_top_1_4.toml --record``, beside the slice sign-off of run
m07) gave the figures listed in the following table.

================================ ============== ==============
Figure                           Top 1.3 (m07)  Top 1.4 (A4)
================================ ============== ==============
setup, slow, func (ns)           +0.401         +0.083
hold, fast (ns)                  +0.069         +0.069
power, workload (mW)             161.09         161.09
static drop                      0.46%          0.46%
port skew (ns)                   0.080          0.080
cells added, removed, moved,     n/a            0, 0, 0, 0
resized
nets rerouted                    n/a            110 (goal 110)
mutants caught, all / control    n/a            93.3% / 85.0%
DRC, LVS                         pass           pass
================================ ============== ==============

The worst setup path is the one of A2, carrier 1's ``k[0]`` behind its
start, now through two spare gates of island 08 (0.34 ns) ahead of the
existing buffer; at 1.07 ns of slack before the change it keeps 0.08 ns.
The flat timing of both levels (``make checks-1_4``) reads the same +0.083
ns in func at the slow corner, hold +0.069 ns at the fast corner,
insertion 3.22 to 3.72 ns and skew 0.492 ns at the slow corner.

This first recording run also failed one goal: ``nets_rerouted`` was set
at 102, the held-wire check's count of nets whose pins changed or that are
new, while the comparison also counts the eight spare outputs under their
new names (110). The goal is now 110, from the change's own count of 58
rewired, 44 new and 8 renamed nets. Its figures were recorded in
``runs/signoff.csv`` for the closing run to compare.

Two runs of the development folder were stopped before their end: one
read a slice report from a stale slice sign-off of the same folder, whose
GDS did not match the slice in the top, so the top's DRC took the slice in
flat and its LVS failed the slice as unproven; the folder then took the
slice sign-off of run m07, whose layout is the same.
