.. ==========================================================================
.. s08_signoff_final_rtl.rst : slice sign-off on the final RTL
.. ==========================================================================

==========================================
s08: Slice Sign-off on the Final RTL
==========================================

1. Run
======

The top's first whole run (t04) failed gate-level simulation from some random
starts. The slice RTL, which the top simulates in place of the slice netlist,
kept its start values in registers that are cleared asynchronously but clocked
through gates that stay shut in reset, since a reset that is low from power-up
has no falling edge. Commit ``e69097a`` opens those gates while ``rst_n`` is
low. The slice was rebuilt from that RTL with ``make final-eq_slice
views-eq_slice signoff-files-eq_slice`` and signed off whole with
``signoff run signoff/eq_slice.toml --record``.

2. Result
=========

The run ended with ``SIGNOFF PASS``: 28 checks passed and six had nothing to
judge. The following table compares it with s07, the run on the RTL before
the change.

=============================== =========== ===========
Figure                          s07         s08
=============================== =========== ===========
setup slack, slow (ns)          +0.249      +0.258
hold slack, fast (ns)           +0.078      +0.070
placed cells                    20,078      20,422
cell area (um2)                 354,496     355,258
power (mW)                      42.5        42.2
static drop (%)                 0.12        0.09
clock skew (ns)                 0.24        0.19
mutants, all / control (%)      93.3 / 90.0 96.7 / 90.0
lines / branches covered (%)    99.4 / 98.8 99.4 / 98.8
=============================== =========== ===========

The run was started while another whole run of the top was reading the
previous slice views, so two whole runs overlapped for about ten minutes.
