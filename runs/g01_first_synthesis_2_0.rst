.. ==========================================================================
.. g01_first_synthesis_2_0.rst : first synthesis of both 2.0 levels
.. ==========================================================================

===============================================
g01: First Synthesis of Both Release 2.0 Levels
===============================================

1. Runs
=======

Both levels were synthesized at 6.666 ns with the project's synthesis
script, the slice with the longer search of release 1.2, from the RTL of
release 1.4 (iteration 0) and from each form of the 2.0 RTL. Cells and
registers are those that synthesis reports; areas are standard cells only,
without the SRAMs and slices. Slack is synthesis's own, with ideal clocks
and wires estimated by fan-out, before any repair.

The counts are listed in the following table.

========= ========================================== ======== =========== ========== ===========
Level     RTL                                        Cells    Registers   Area (um2) Slack (ns)
========= ========================================== ======== =========== ========== ===========
slice     1.4 (iteration 0)                          16,379   3,022       275,435    -0.627
slice     1267760, first 2.0 slice (iteration 1)     17,462   3,591       310,424    -0.739
slice     3181dc6, products then complex sum         16,631   3,306       290,215    -0.658
          (iteration 2)
top       1.4 with the 512x32 FIFOs (iteration 0)    14,539   2,284       not kept   -1.431
top       6192243 and later, first 2.0 top           19,539   3,524       324,251    -0.599
========= ========================================== ======== =========== ========== ===========

The first 2.0 slice is 6.6% over the 1.4 slice in cells and 12.7% in area.
Its lane multiply took eight registered partial products ahead of the
complex product, and its LMS a register that picked the next step's
accumulator a cycle early. Placement (run g02) showed that neither bought
slack, so iteration 2 registers the four real products and then the complex
sum, and drops the early pick: 284 fewer flip-flops and 20,200 um2 less,
5.4% over the 1.4 slice.

The 2.0 top has 34% more cells than the 1.4 top at the same clock. Its
additions are the two-cycle FIFO read and the feeder's registered pointer
arithmetic, the combiner's round and saturate stage, the MSE monitor in
carry-save form with its adds split over two stages, and the controller's
condition register and three-state select. Synthesis's slack went from
-1.43 to -0.60 ns, but placement of the 1.4 RTL already met the period
(run g02), so part of the MSE's pipelining is margin rather than need. It
stays in the first full pass, whose sign-off figures decide whether it
comes out before the RTL freeze.

2. Notes
========

Synthesis's slack is no guide at this clock. The 1.3 slice read -0.81 ns at
synthesis at 7.5 ns and met +0.32 ns at sign-off, and the 1.4 RTL of both
levels placed with positive slack at 6.666 ns (run g02).

The 2.0 top was first synthesized with a parameter passed to the slices,
which synthesis refuses, since it reads the slice as a cell of its timing
view. The slices now take no parameter from the top (specification,
section 12.7).
