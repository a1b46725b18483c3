.. ==========================================================================
.. g04_flow_signoff_correlation.rst : flow timing against sign-off timing
.. ==========================================================================

=============================================================
g04: Flow Timing Against Sign-off Timing (F9)
=============================================================

1. Finding
==========

On the 1.4 top the flow's extracted timing read +0.319 ns where the
sign-off read +0.083 ns. That gap of 0.24 ns is 3.6% of the 2.0 period, so
the flow's repair could stop short of the sign-off's figure.

2. Cause on the 1.4 top
=======================

Both runs read the same derates (0.95 and 1.05), the same slice views and
the same FIFO Liberty, and a timing session on the sign-off's own SPEF
files gave +0.0829 ns (sign-off +0.0833 ns). The whole gap is parasitics,
on the worst path into ``u_switch_ctrl.g_carrier[1].k[0]``. Its steps are
listed in the following table.

============================================================ ========== ==========
Step                                                         Slack (ns) Change (ns)
============================================================ ========== ==========
flow extraction as run                                       +0.319
via resistance set back to the technology's values           +0.285     -0.034
capacitance x 1.12 at the slow corner, as the sign-off       -0.027     -0.312
sign-off's extraction, coupling kept, lower raw capacitance  +0.083     +0.110
============================================================ ========== ==========

* The platform's RC file sets Via1 to Via4 at 2 ohm against the
  technology's 20 ohm, and TopVia1 at 0.4 ohm against 4. The sign-off sets
  the technology's values back before it extracts.
* The sign-off scales capacitance by 1.12 at the slow corner and 0.88 at
  the fast one. The flow used nominal values at both.
* The sign-off's extractor keeps coupling capacitance, which the flow's
  grounds.

The 1.3 top agreed (+0.395 against +0.401 ns) only because its worst path
was logic-bound. Its ``k[0]`` path read 1.066 ns in the flow against 0.826
ns at the sign-off. Derates and the macros' views are not the cause.

3. Fix in the 2.0 top
=====================

``flow/diveq_top/parasitics_2_0.tcl`` sets the technology's via
resistances (Via1 to Via4 20 ohm, TopVia1 4, TopVia2 2.2) in the estimates
and in the database, scales capacitance by 1.12 at the slow corner and
0.88 at the fast one in every estimate, and extracts the routed top with
coupling kept. The 1.x scripts are unchanged.

On the routed 2.0 top, ``signoff run --only slack`` against the flow gave
the figures of the following table.

======================================== ========== ========== ==========
Figure                                   Flow (ns)  Sign-off   Gap (ns)
======================================== ========== ========== ==========
setup, slow, worst (``scan_out[2]``)     +0.236     +0.414     +0.178
setup, slow, register to register        n/a        +0.971     n/a
hold, fast, ``base_high[0]``             +0.094     +0.097     +0.003
hold, slow, same endpoint                +0.251     +0.274     +0.023
======================================== ========== ========== ==========

The flow now reads pessimistic. Over 6,573 endpoints timed in one session
on the flow's SPEF and on the sign-off's, the difference runs from -0.052
to +0.105 ns (median +0.040 ns), and on endpoints within 1 ns of failing
the flow is at most 0.020 ns optimistic. The 0.178 ns on the scan output
comes from how the flow, with both corners in one session, times the port
budget, not from parasitics. The setup repair margin of the 2.0 top is
therefore kept at 0.05 ns, set in ``settings_2_0.tcl``, which covers the
0.020 ns. One path of an earlier layout, to ``u_slice3/core_rst_n``, read
0.957 ns in the flow and 0.673 ns at the sign-off; it is far from failing
and its cause was not found.

4. Slice
========

The slice's flow is that of release 1.3 and was not changed. Its gap on
the same path is listed in the following table.

================================================== ========== ========== ========
Path                                               Flow (ns)  Sign-off   Gap (ns)
================================================== ========== ========== ========
first 2.0 slice, ``sample_operand`` to             +0.237     +0.140     0.097
``g_lane[1].product_qq``
final slice, ``sample_operand`` to                 +0.539     +0.457     0.082
``g_lane[2].product_qq``
first slice, recovery ``core_rst_n`` to            +0.271     +0.192     0.079
``u_snap_sync.stage1``
================================================== ========== ========== ========

The slice's flow is 0.08 to 0.10 ns optimistic, 1.5% of the period, inside
the sign-off's +0.457 ns. A setup margin of 0.1 ns in the slice's repair
(run g03, f2) moved the placement and brought back three overflow edges,
so the slice keeps its margin; a margin on the repair after global routing
alone was not tried.
