.. ==========================================================================
.. s05_signoff_full_first.rst : first whole sign-off of the slice
.. ==========================================================================

===========================================
s05: First Whole Sign-off of the Slice
===========================================

1. Run
======

The first whole sign-off of ``eq_slice`` ran on the layout of run s03,
with scan, clock tree, routing, fill and GDS:

.. code-block:: text

    signoff run signoff/eq_slice.toml --record --out build/signoff/eq_slice_full

The configuration named the synthesized netlist, ``build/eq_slice/final.def``
and ``build/eq_slice/eq_slice.gds``, three crossing schemes, the unread
``test_mode`` input and the scan ports as inserted at layout. The
repository was at ``6bd607b``, with the layout stages and the sign-off
configuration not yet committed.

2. Result
=========

The run ended after 24.6 minutes with the verdict ``SIGNOFF PASS``:
28 checks passed, and ``frozen``, ``rebuilt``, ``levels``, ``goals``,
``faults`` and ``record`` had nothing to judge. The main figures were as
follows.

.. code-block:: text

    figures: cell_area_um2=3.5463e+05 wire_length_um=1.2432e+06 power_mw=42.349
             period_ns=7.5 setup_slack_ns=0.40226 hold_slack_ns=0.079859
    SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

3. Why the run was repeated
===========================

Eleven minutes into the run, while the DRC deck was still running, a make
call outside this run rebuilt the slice from changed RTL (the RTL timing
changes later committed as ``d5dc4f5``) and replaced ``final.def`` and
``eq_slice.gds`` under it. Most checks had read their inputs by then, so
the verdict stands for the layout of run s03, not for the layout in the
build folder afterwards. The layout was built again from the new RTL and
the whole run repeated (run s06).

Two faults of the flow came to light on the new layout through the
placement checks (``make ci-eq_slice``), not through the sign-off:

* The regions of the joining cells (run s02) were 57.9% and 59.8% full
  after repair, over the 57% that the floorplan check allows, because other
  cells were placed into them as well.
* The scan port buffers had their supply pins unconnected at placement.
  The final stage connects them, which is why the sign-off's grid check
  passed.

4. Notes
========

Notes of checks that passed, which stay true of the later run: the DRC
deck did not check density, the SRAM is a black box to DRC and LVS, and
220 of 10,400 compare points of the rtl check (the multiplier products of
``u_filter``) rest on 20,000 random cycles rather than a proof.
