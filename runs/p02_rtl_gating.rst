.. ==========================================================================
.. p02_rtl_gating.rst : registers that load only where their value is used
.. ==========================================================================

===============================================
p02: Registers Loaded Only Where They Are Used
===============================================

1. Cause
========

Run p01 shows that most flip-flop power of both levels is clock power of
registers that hold, and that the slice's 864 gradient accumulator bits
shift through a six-deep register in every active cycle. Only the RTL can
remove that cause, so the change is a patch on the sources of release 1.1
(``recovery/rtl.patch``), applied to a copy as the patch of 1.1 is.

2. Change
=========

Slice: the accumulators stay in place, each entry behind a clock gate that
opens in its own step (first as a register file of six entries, see p03);
the tap banks' read registers load only in the cycle after an access of
their macro, and at the first edge after reset; the decision, sample,
output, readback request, readback result and epoch registers load behind
gates on the conditions on which they already loaded. Top: the slicer's
decision, the four MSE pipeline stages and both averages, the FIFO write and
read registers, the snapshot registers, the force timers and the feeder's
pointers load behind gates on their conditions; the FIFO read register
follows its macro's reads as in the slice. The combiner's input and product
registers and its sum stay as they were (finding R4-1 of the design review,
and its input register takes the late outputs of the north slices).

Every gate is the project's ``clock_gate`` cell with the scan enable, and
opens while its reset is asserted, as the gates of release 1.0 do. A
register whose gate opens in a cycle in which 1.1 would not load it keeps
its hold path, so each gate's enable is a superset of the cycles in which
its register loaded before. The outputs of both levels stay those of 1.1 in
every cycle: the lockstep check (``make check-lockstep``) runs the 1.1 RTL
beside the top and beside each slice on all 13 bench runs and compares every
output port on every clock edge.

3. Result
=========

The slice was built through the whole flow with the 1.0 settings, and the
top's own logic was built round it. Power is the sign-off's power check on
the routed layouts (``signoff run --only power``), which takes two minutes
on a whole slice run of about one.

====================================== ========== ========== ==========
Figure (mW, workload, typical)         1.1 (r00)  p02 (r01)  change
====================================== ========== ========== ==========
Slice, total                           41.84      35.77      -14.5%
Slice, flip-flops                      18.34      12.72      -5.62
Slice, clock network                   5.09       3.56       -1.53
Slice, combinational                   7.63       8.71       +1.08
Slice, SRAM macros                     10.78      10.78      0.00
Top own logic, total (t01)             21.23      15.60      -26.5%
Top own logic, flip-flops              12.92      9.11       -3.81
Top own logic, clock network           5.54       4.18       -1.36
Top own logic, combinational           2.76       2.31       -0.45
====================================== ========== ========== ==========

The accumulators fell from 7.50 to 2.94 mW; the six-to-one selection in
front of their adders added most of the combinational power. Run r00 is the
1.1 RTL through the flow of 1.2, whose DEF equals that of release 1.0
(``be4a6f18``). The slice's routed setup slack was +0.414 ns and the top's
+0.294 ns.

4. Not done
===========

The crossing registers of the slice (``core_held``, ``config_copy``, 0.58 mW)
and of the top (``config_core``, 0.58 mW) load in every cycle in which the
crossing's qualifier is low; gating them would change what the crossing
check judges, and was left out. The tap SRAMs are read twice a step for the
filter; packing two steps of the third lane into one word would save about a
fourth of those reads (2.6 mW a slice), but changes the storage map of every
writer, the snapshot copy and the readback, and was not taken up since the
targets were met without it.
