.. ==========================================================================
.. g07_slice_parasitics_2_0.rst : parasitics of the 2.0 slice flow (F12)
.. ==========================================================================

======================================================
g07: Parasitics of the Release 2.0 Slice Flow (F12)
======================================================

1. Finding
==========

The 2.0 slice was laid out with the platform's RC file, as release 1.x
was. That file sets Via1 to Via4 at 2 ohm and TopVia1 at 0.4 ohm, a tenth
of the technology's values, and the flow timed both corners on nominal
capacitance. The sign-off sets the technology's via resistances, scales
extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one,
and keeps coupling in its extraction. On the layout of run g06 the flow's
final slack was +0.276 ns at the slow corner, where the sign-off read
+0.251 ns.

Each endpoint of the g06 layout was timed twice in the functional mode,
once on the flow's final SPEF and once on the sign-off's, with the same
netlist, libraries and constraints. On the 1,826 endpoints within 1 ns of
failing at the slow corner, the flow read from 0.008 ns less to 0.135 ns
more setup slack than the sign-off (median 0.061 ns more). At the
sign-off's worst endpoint, ``g_lane[1].u_lane.product_ii[20]``, the flow
read +0.296 ns against +0.251 ns. The repair of the slice could therefore
stop up to 0.135 ns short of the sign-off's figure.

2. Fix
======

The slice of 2.0 now takes the parasitics of the 2.0 top, through files of
its own. The 1.x slice files and the shared flow scripts are unchanged.

* ``flow/eq_slice/parasitics_2_0.tcl`` is the flow's layer parasitics file
  (``LAYER_PARASITICS_FILE``) for every stage. It sets the technology's via
  resistances in the estimates and in the database, which extraction
  reads, and scales capacitance by 1.12 at the slow corner and 0.88 at the
  fast one in every estimate. Its ``extract_corners`` extracts the routed
  slice with coupling kept and writes one SPEF for each corner with its
  capacitance scaled, as the sign-off does.
* The stock detailed placement reads the platform's RC file again after
  the design's, so ``place_repair_2_0.tcl`` sets the 2.0 parasitics once
  more before the setup repair of placement.
* ``report_stage_2_0.tcl`` writes the stage reports of the 2.0 slice on
  these parasitics, and keeps the extracted SPEF of each corner beside the
  report of the routed and final stages. ``SLICE_2_0`` names it in place of
  the shared report script.

On the same g06 layout the new extraction read the slice from 0.129 ns
less to 0.017 ns more setup slack than the sign-off within 1 ns of failing.
The flow's extractor gives about 3% more wire capacitance than the
sign-off's (195.8 pF against 189.7 pF at the slow corner), so the flow now
reads pessimistic, as on the 2.0 top.

3. Margin
=========

A first layout with the new parasitics and no setup margin (l1) was
compared endpoint by endpoint as in section 1. The flow read at most
0.018 ns more setup slack than the sign-off within 1 ns of failing, and at
most 0.013 ns more hold slack. The setup margin was set to 0.02 ns from
that figure.

The stock flow's ``SETUP_SLACK_MARGIN`` reaches the repairs at the
floorplan, behind the clock tree and on global routes. Set there (l2), it
changed the floorplan's repair, moved the placement, added 433 cells and
left one gcell edge on Metal3 a track over capacity, as the margin of run
g03 f2 did. The margin is therefore given to the repair on global routes
alone (l3, ``GLOBAL_ROUTE_SETUP_MARGIN`` in ``config_2_0.mk``, set by the
global-route hook). Placement and clock tree of l3 are those of l1, cell
for cell. The hold margin stays at 0.1 ns, which the flow's error of at
most 0.015 ns does not reach.

4. Figures
==========

The gap between the flow and the sign-off is listed in the following
table. A difference is the flow's slack less the sign-off's, so a positive
one is optimistic.

============================================ ===================== =====================
Figure                                       g06 layout, as run    l3
============================================ ===================== =====================
setup, slow, worst (flow / sign-off, ns)     +0.276 / +0.251       +0.244 / +0.279
setup, slow, register to register (ns)       +0.277 / +0.251       +0.345 / +0.432
hold, fast, worst (flow / sign-off, ns)      +0.075 / +0.080       +0.094 / +0.092
setup difference within 1 ns (ns)            -0.008 to +0.135      -0.122 to +0.016
median of the same                           +0.061 (1,826 ends)   -0.016 (1,275 ends)
register to register within 1 ns (ns)        -0.008 to +0.135      -0.122 to +0.016
median of the same                           +0.041 (393 ends)     -0.044 (317 ends)
hold difference within 1 ns (ns)             -0.039 to +0.063      -0.014 to +0.015
median of the same                           +0.005                +0.002
============================================ ===================== =====================

The flow's worst figures are those of its final stage report, on its own
constraints. The register-to-register rows and the differences come from
one timing session on each SPEF in the functional mode. The worst setup of
l3 is the enable of ``u_taps.g_read[1].u_gate_b`` from ``core_rst_n`` at
both.

The layouts are compared in the following table. The sign-off figures
come from ``--only slack`` and ``--only power``.

============================== ========== ========== ========== ==========
Figure                         g06        l1         l2         l3
============================== ========== ========== ========== ==========
parasitics                     platform   2.0        2.0        2.0
setup margin (ns)              0          0          0.02, all  0.02, GRT
placed cells                   21,379     21,970     22,403     21,912
cell area (um2)                381,949    386,538    397,813    386,291
global route, edges over       0          0          1          0
flow setup, slow (ns)          +0.276     +0.272     +0.305     +0.244
flow hold, fast (ns)           +0.075     +0.095     +0.087     +0.094
sign-off setup (ns)            +0.251     +0.287     not run    +0.279
sign-off hold (ns)             +0.080     +0.098     not run    +0.092
workload power (mW)            41.244     41.628     not run    41.645
utilization (sign-off)         70.8%      not run    not run    71.3%
============================== ========== ========== ========== ==========

The 2.0 parasitics alone cost the slice 591 cells and 0.38 mW (l1). The
margin took 58 cells off that and added 0.02 mW (l3). The repair on global
routes causes most of the cost. Its
estimates now read about 0.2 ns below the extraction at the slow corner
(l3 repaired to +0.070 ns there and extracted at +0.244 ns), where with the
platform's file they read about 0.04 ns above it. On the routed l3 the
share of each change was as follows.

========================== ================== ==================
Parasitics                 Global-route       Extraction
                           estimate (ns)      (ns)
========================== ================== ==================
platform's file            +0.406             +0.386
technology vias            +0.340             +0.353
capacitance x 1.12         +0.075             +0.278
both                       +0.070             +0.244
========================== ================== ==================

The slice stays under its goal of 42.3 mW, but four slices add about
1.6 mW to the top, which run g06 found 1.08 mW over its own goal.

5. Not Run
==========

* Only the slack, power and placement groups of the sign-off ran on l3
  in this run. The whole sign-off of the same layout, and the top on its
  views, are in the development run g10.
* The slice's timing views for the top are written by the shared view
  script, which still reads the platform's RC file and scales resistance
  and capacitance by 1.11 and 0.89. They were left as they are.
* The flow's own final report (its ``6_final.spef``) still reads the
  extraction unscaled at both corners. No rule of the project reads it.
* The global-route estimate was not calibrated to the extraction, and no
  margin other than 0.02 ns was tried on global routes alone.
