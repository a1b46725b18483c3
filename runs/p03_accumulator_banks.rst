.. ==========================================================================
.. p03_accumulator_banks.rst : gated accumulators within the outline of 1.1
.. ==========================================================================

===================================================
p03: Gated Accumulators Within the Outline of 1.1
===================================================

1. Cause
========

The register file of run p02 reads the accumulator of the current step
through a six-to-one selection in front of each of the 144 adder bits. The
slice's synthesized cell area rose by about 9,500 um2, and the starting
utilization in the outline of release 1.1 came to 53.7%
(``check-utilization``), outside the 51 to 53% within which the outline stays.

.. code-block:: text

    standard cells after synthesis        16737 cells    0.2787 mm2
    core less macros and halos                           0.5191 mm2
    utilization                                            53.7 %   (target 52 %, accepted 51 to 53 %)

2. Change
=========

The accumulators of every third step share a bank, a two-deep register that
turns only in its steps (``STEPS / 3`` deep for any MACS). Rounds are whole,
so the front entry of the bank of a step holds that step's accumulator. A
one-hot select that rotates with the step picks the bank, so the selection
is three-to-one, and the three gates take their enables from a register.
The longer synthesis search (``SYNTH_EFFORT = high``, the slice of 1.2 only)
maps the same logic into about 1,800 um2 less.

3. Result
=========

The layouts carry the clock tree setting of run p04. Power is the
sign-off's power check on the routed slice.

====================================== ============ ============ ============
Figure                                 register     three banks  three banks,
                                       file                      long search
====================================== ============ ============ ============
Synthesized area incl. SRAMs (um2)     480,603      477,235      475,440
Starting utilization                   53.7%        53.0%        52.7%
Slice workload power (mW)              35.08        35.41        35.47
Setup slack, routed, flow (ns)         +0.390       +0.396       +0.352
====================================== ============ ============ ============

Without the accumulator change the 1.2 slice synthesizes to 471,138 um2, less
than release 1.0's 471,777 um2, since gated registers need no hold
multiplexer. The banks cost 0.4 mW against the register file, as each entry
is clocked in one cycle of three instead of one of six. The lockstep check
passes all 13 runs on the banks. With the default mapping, 53.0% was read
as outside the range by the check (its unrounded figure is above 53), so the
longer search stands.
