.. ==========================================================================
.. g03_slice_overflow_2_0.rst : global-route overflow of the 2.0 slice
.. ==========================================================================

===================================================
g03: Global-Route Overflow of the Release 2.0 Slice
===================================================

1. Start
========

The 2.0 slice of iteration 2 (RTL 3181dc6, die 1,571.52 x 544.32 um, 52.0%
at the start) routed with 0 detailed-route violations, but its global route
ended with 2 gcell edges over the adjusted Metal2 capacity by one track
each, and 1 after the repair on global routes. Release 1.x missed the rule
of no overflow by one edge in the slice, and release 2.0 holds both levels
to it. Every attempt ran the whole slice flow at six threads in a folder of
its own.

2. Cause
========

The congestion report put both edges at the east end of the SRAM column,
beside the south-east corner of ``u_bank1_a``, not at the tightest area of
the placement estimate. The nets there were the 45 update registers of the
LMS (``u_lms.update_taps``), new in 2.0, and the A-bank read data. The
update registers drive the write gates of both banks, so the depth-2 joining
rule had fenced them into the read multiplexer regions, and their nets ran
down the column's east edge beside the bank-0 read data. A TopMetal1 strap
at x = 812.2 um stands there, and its via stacks cut that gcell column from
18 Metal2 tracks to 12. Once the column end was cleared, the overflow moved
into the open area at about 85%, over the crossbar between
``u_taps.tap_stream``, ``u_lms.tap_old`` and the filter lanes, where the
placer's own estimate left the top 1% of gcells at 1.12 of capacity.

3. Attempts
===========

The attempts are listed in the following table. Setup is the flow's final
slack at the slow corner and hold at the fast corner.

===== ========================================== ========== =========== ======== ======== ===================
Run   Change                                     Full route Repaired    Setup    Hold     Regions (%)
                                                 (edges)    (edges)     (ns)     (ns)     joined / open
===== ========================================== ========== =========== ======== ======== ===================
base  as built                                   2          1           +0.237   +0.094   42.0 / 85.2
e1    joining depth 1; stopped, since a spare    -          -           -        -        -
      island lost its flip-flops
e2    flip-flops not joined                      2          1           +0.364   +0.097   41.4 / 84.6
e3    e2 and one site of padding on a22oi and    3          1           +0.477   +0.071   41.7 / 84.5
      a221oi
e4    e2 and a routability target of 0.9         2          1           +0.361   +0.094   41.7 / 84.3
e5    e4 and the joining regions 14.4 um east    4          1           +0.483   +0.095   41.4 / 84.5
e7    e2 and a multiplexer region twice as wide  2          0           +0.443   +0.074   20.8 / 85.1
e6    e2, the wider region and the target 0.9    0          0           +0.271   +0.086   20.8 / 85.2
f2    e6 and a setup repair margin of 0.1 ns     3          2           +0.167   +0.085   20.8 / 85.2
===== ========================================== ========== =========== ======== ======== ===================

Each of the three changes of e6 was needed: every run without one of them
overflowed. e6 was taken (``flow/eq_slice/macros_2_0.tcl``, ``config_2_0.mk``).
The routability target is one value taken from the placer's estimate of
1.12, not a sweep. f2 tried the repair margin of run g04 and brought the
overflow back, so it was not taken.

4. Result
=========

The rebuilt slice ends every global route without an edge over capacity,
the full route and those after the repairs of design and timing, and its
tightest area is at 96% with no gcell over 100%. Detailed routing has 0
violations and 0 antenna violations. The outline and the pins are
unchanged, so the top's floorplan stands. The open area is placed at
85.2%, over the ceiling of 85% that run s09 gave release 1.x, so the
ceiling of the 2.0 outline is taken from this routed run: 86% for the open
area and 45% for the channel regions as before. The floorplan check now
reads the settings that a configuration includes, and fails at a ceiling
of 85% on this layout.

Figures before and after are listed in the following table.

================================== ============== ==============
Figure                             Before         After
================================== ============== ==============
global route, full and repaired    2 and 1 edges  0 and 0
tightest area                      107%           96%
flow setup, slow                   +0.237 ns      +0.271 ns
flow hold, fast                    +0.094 ns      +0.086 ns
cells                              22,028         21,737
cell area                          388,229 um2    388,487 um2
================================== ============== ==============

The spare island at (981, 470.6) um only just reaches the ungated tree's
count of sinks, and e1 lost its flip-flops, so a later placement change may
stop on the plan's count of 16.
