.. ==========================================================================
.. q01_first_layout_2_4.rst : first layout and sign-off of release 2.4
.. ==========================================================================

==========================================
q01: First Layout and Sign-off of 2.4
==========================================

1. Runs
=======

Commit fd9a309 laid out both 2.4 levels with the settings of the 2.2 slice
and the 2.3 top (``make slice-2_4``, ``make top-2_4``), and ``make -k
signoff-2_4 SIGNOFF_ARGS=--record`` of commit 36ade3c began the
development run. The slice took 2.5 minutes to GDS and the top 4.

================================= ============= ====================
Figure                            2.4 slice     2.4 top
================================= ============= ====================
setup at the flow's last report   +0.236 ns     +0.374 ns
hold, fast                        +0.096 ns     +0.102 ns
global route, edges over capacity 0             0
synthesized cells                 16,627        21,775
================================= ============= ====================

``signoff run --only slack,electrical`` on the slice passed with setup
+0.234 ns and hold +0.092 ns.

2. What failed
==============

The slice's whole sign-off failed its crossing check:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 38 s
         fail reset/core_rst_n: core_rst_n to u_ring_node.u_alive_sync.stage1:
         stage 1 of 2 (u_ring_node.u_alive_sync.stage1) must feed one flip-flop
         of its own clock and nothing else, and feeds scan_out[4],
         u_ring_node.u_alive_sync.stage2

The scan stitch had ended the ring clock's chain on the first stage of the
core reset's synchronizer:

.. code-block:: text

   Scan chain 4 ends on u_ring_node.u_alive_sync.stage1$_DFF_PN0_ from chain 4,
   not on u_ring_node.snap_toggle$_DFFE_PP0P_, wire -139.4 um

The stitch keeps a synchronizer's second stage right after its first only
where the first stage takes data from the other clock. This one registers
a tie cell's constant and is cleared by the core reset, so the rule did
not find it, and the chain-end choice, which prefers flip-flops cleared
straight from a reset input, took it. The 2.2 slice has the same stage and
ended that chain elsewhere by its placement. The run was stopped before
any record was written, and the slice was laid out again with the rule of
floorplan section 15 (commit 7247527), after which the crossing check
passed. Commit 7247527's message calls this run p01, a name that an
earlier run record already holds.

3. Not checked
==============

The top of this layout was not signed off, since its sign-off reads the
slice's views from the slice's sign-off.
