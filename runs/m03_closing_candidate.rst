.. ==========================================================================
.. m03_closing_candidate.rst : whole sign-off after the readback fix
.. ==========================================================================

============================================================
m03: Whole Sign-off after the Readback Fix, Figures Recorded
============================================================

1. Run
======

After run m02, three changes moved the layout: the slice's repair slew
target (run s10), the core reset synchronizer held at the centre of the
strip, and the fix of the tap readback race that the extended snapshots run
found (commit ``8a2c636``). Both levels were rebuilt from a clean checkout
of ``8a2c636`` in a work tree of their own, with an empty build folder, and
signed off with ``make -k signoff SIGNOFF_ARGS=--record``. The run took 35
minutes. Its figures are those now in ``runs/signoff.csv``.

The fixed RTL synthesizes to 15,830 slice cells, 77 fewer than before, so
the outline that the flow derives from the netlist is one site column
narrower than in m02 (1,497.12 um against 1,500.00 um), and the top with it.

2. Result
=========

Both levels gave ``SIGNOFF PASS``:

.. code-block:: text

    SIGNOFF PASS eq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS diveq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  goals        1 of 1 items passed          8.1491e+05 (at most 8.27e+05)
    PASS  goals        3 of 3 items passed          22222 (at least 22200), 2459 (at most 50000),
                                                    4.4641e+06 (at most 4.54e+06)
    PASS  drc          3 of 3 items passed, 941 s   (slice; top 1031 s)

The record check had nothing to compare, as the run wrote the figures. The
main figures are compared with m02 in the following table.

===================================== ===================== =====================
Figure                                m02                   m03
===================================== ===================== =====================
slice die (um)                        1,500.00 x 544.32     1,497.12 x 544.32
top die (um), ratio                   3,065.28 x 1,459.08,  3,059.52 x 1,459.08,
                                      2.10                  2.10
starting utilization, slice / strip   52.0% / 51.6%         52.0% / 52.0%
slice setup / hold slack (ns)         +0.163 / +0.071       +0.424 / +0.083
top setup / hold slack (ns)           +0.600 / +0.089       +0.704 / +0.052
flat setup, slow (ns)                 +0.160                +0.429
flat hold, fast (ns)                  +0.083                +0.074
flat insertion, slow (ns)             3.003 to 3.373        3.022 to 3.400
flat skew, slow / fast (ns)           0.371 / 0.171         0.378 / 0.162
slice / top power (mW)                41.9 / 191.5          41.8 / 192.0
slice / top static drop (%)           0.13 / 0.14           0.14 / 0.15
placed cells, slice / top             19,831 / 20,747       19,779 / 20,509
===================================== ===================== =====================

The project's own checks passed: utilization at both levels, the
four-state check, the latency check and the scan shift simulation on the
routed netlists that the sign-off wrote, and flat timing from the
sign-off's extracted parasitics in both modes.

.. code-block:: text

    Flat timing of diveq_top with 4 slices, mode func, corner slow
    Parasitics: extracted
      setup   worst slack    0.429 ns   total      0.000 ns
      insertion delay  3.022 to 3.400 ns, limit 5.1 ns
      skew             0.378 ns, limit 0.8 ns
    FLAT TIMING PASS

The gate-level runs of the workload print the forced switch (carrier 0)
at 1,300 cycles and the fade-triggered switch (carrier 1) at 2,459 cycles,
with 22,222 kbaud, on the synthesized and on the routed netlists of both
levels, from each of the four start states.

3. Open
=======

* The slice's global route ends with two gcell edges one track each over
  the derated Metal2 capacity, at the end of the ``u_bank1_a`` channel, as
  in s09. The detailed route is clean.
* The kit's stricter antenna deck was not run on the merged GDS.
