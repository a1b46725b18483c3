.. ==========================================================================
.. t03_top_route_gds.rst : top routing, flat timing and merged GDS
.. ==========================================================================

==============================================
t03: Top Routing, Flat Timing and Merged GDS
==============================================

1. Run
======

``make route-diveq_top gds-diveq_top`` took the clocked top of run t02
through antenna diodes, global routing with repair, fill, detailed routing
and extraction, and streamed it with the cells, the FIFOs and the slice's
GDS. The flat timing is the project's own check (``check-flat-timing``)
with the slices' routed netlist and parasitics, and the sign-off ran
``--only slack,electrical,clocks`` and the other timing and logic groups
(``build/signoff/diveq_top_route``). The RTL was that of ``ca8fd2a``, and
the layout changes of the top were not yet committed.

2. Result
=========

Global routing ended with 109 tracks over the adjusted capacity on 95
gcell edges, all of which still had free tracks, and 70 after the repair on
global routes. The tightest area was at 96% of what detailed routing can
fill, so the layout went on to detailed routing, which ended with no
violation. Global routing found 38 antenna violations, which
``repair_antennas`` cured, and ``check_antennas`` on the routed layout found
none.

.. code-block:: text

    [INFO GRT-9010] 95 gcell edges exceed the adjusted capacity by 109 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (835.2, 230.4) (864.0, 259.2) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.

The slack at each stage is listed in the following table (worst over the
slow and fast corners, with the flow's RC rules).

================================ ========== ========== ==========
Stage                            Setup WNS  Hold WNS   Hold TNS
================================ ========== ========== ==========
global route                     +0.769     -0.039     -0.130
global route, repaired           +0.716     +0.065     0.000
detailed route, extracted        +0.897     +0.064     0.000
================================ ========== ========== ==========

The sign-off's timing of the same layout by the slices' views read +0.878 ns
of setup slack at the slow corner and +0.062 ns of hold slack at the fast
corner, with a mean ``core_clk`` latency of 3.77 ns, a register skew of
0.126 ns and a port skew of 0.062 ns.

3. Faults found and fixed
=========================

The first sign-off of the routed top stopped in ``structure`` and
``crossings``, and failed ``parasitics`` on six nets:

.. code-block:: text

    ERROR: Cannot add cell `\clock_root' because a signal with the same name was already created

The trunk's buffers had been given the names of the nets that they drive
(``clock_root``, ``clock_trunk_0`` to ``clock_trunk_4``). The buffers are now
``clock_root_buffer`` and ``clock_trunk_buffer_<n>``.

The flat timing then failed hold by 16 ps at the fast corner and 19 ps at
the slow corner, on ``sym0_data``, ``sym1_data`` and ``scan_out[0]`` to
``scan_out[3]``. The port budgets count from the mean clock arrival at the
registers. Timed flat, that mean takes in some 11,500 flip-flops of the
slices, which sat up to 0.15 ns from the top's own, and the hold repair had
only seen the top's. The repair session now gives the ``core_clk`` data
ports 0.10 ns more hold margin on both sides. The results are listed in the
following table.

================================ ================= ================= =================
Flat hold WNS (ns)               no port margin    outputs only      inputs and outputs
================================ ================= ================= =================
slow corner                      -0.019            +0.174            +0.187
fast corner                      -0.016            +0.017            +0.060
================================ ================= ================= =================

The first column is on the slice's views from before its rebuild from the
RTL of ``ca8fd2a``; the other two are on the rebuilt views.

4. Flat figures
===============

The flat timing of the final layout is listed in the following table.

=========== ============ =========== =================== ==========
Corner      Setup WNS    Hold WNS    Insertion (ns)      Skew (ns)
=========== ============ =========== =================== ==========
slow        +0.836       +0.187      3.52 to 3.92        0.405
fast        +2.566       +0.060      1.45 to 1.64        0.193
=========== ============ =========== =================== ==========

The shift mode read +5.52 ns of setup slack at the slow corner and the same
hold slack. The insertion delay is within the 5.1 ns and the skew within the
0.8 ns that the plan allows. The scan shift simulation of the routed
netlist shifted all five chains through, with lengths of 3,371, 3,372,
3,378, 3,364 and 836.

5. Layout
=========

The routed top has 20,426 cells of 0.3095 mm2, with 1,210 antenna diodes,
and 28,389 fill cells. The merged GDS (``build/diveq_top/diveq_top.gds``,
51 MB) has one top cell, and the slice's cell in it holds the slice's own
layout.

6. Not checked
==============

The flat timing reads the top's parasitics at one RC corner, the flow's
nominal rules, where the sign-off scales capacitance by 1.12 and 0.88. DRC,
LVS, power and drop are left to the whole sign-off run.
