.. ==========================================================================
.. release_2.0.rst : release note of version 2.0
.. ==========================================================================

===================================
Diversity Equalizer: Release 2.0
===================================

1. Release
==========

Release 2.0 is the 25 Mbaud speed grade of the block: the function of
release 1.4 with ``core_clk`` at 150 MHz (6.666 ns), ``ring_clk`` still at
25 MHz. Both levels are built anew from the sources of release 2.0
(``release_2_0/``), which started from those of release 1.4. The
specification's section 12 and the interface's section 6 give the
release's function and timing.

The changes from release 1.4, each with its reason:

- The deskew FIFOs are RM_IHPSG13_2P_512x32_c2_bm_bist macros read over two
  cycles, since the read data come 6.56 ns after the clock at the slow
  corner. Port B never reads in two cycles running, and the read register
  loads at the second edge after a read. ``D`` runs from 0 to 509 and the
  overrun flag rises at a fill of 511 (Specification, section 12.2). This
  is the constraints' one multicycle exception.
- The slice's lane multiply takes two stages, the LMS update a write
  register, and the tap copy starts after the last update write; the top's
  combiner has a round and saturate stage, its MSE monitor a deeper
  pipeline and its switch controller a condition register. The switch
  evaluation stands at edge 16 of 18, so decisions apply from symbol
  n + 3, and ``GRAD_DELAY`` (5), the history (28), ``SWAP_SYMBOLS`` (10)
  and ``FORCE_TIMEOUT`` (49,614) are derived from the latency tables
  (Specification, sections 12.3 to 12.5).
- ``DESKEW<b>`` is 9 bits wide, ``ID`` reads 0xD200 in the top and 0xE200 in
  the slice, and the shortest ``EPOCH`` is 10 symbols (Interface,
  section 6).
- After the RTL freeze at 2c76893, one change of the top's RTL saved power:
  clock gates on held registers and the MSE difference chosen before its
  register, with every output equal on every edge to the frozen RTL (run
  g08; Design Review, section 10). The configuration copy then needs
  ``core_clk`` running during ring writes, with three core periods shorter
  than one ring period (Specification, section 12.6).
- Layout: the slice's flow takes the sign-off's parasitics (run g07), the
  top's clock trim nets take the default routing rule (run g09), the spare
  plans of 2.0 give a floor of six ``core_clk`` spare flip-flops in place of
  a fixed count (Floorplan, section 12.3), and an ECO stage gives the routed
  top's last hold endpoints a delay cell each (Floorplan, section 12.4).
- Checks: the overrun boundary (run ``overrun`` and the overrun check), the
  tap SRAM access check, runs ``qam_fade`` and ``mse_restart``, the bench
  assertion on the configuration copy, and the lockstep check of the RTL
  against the frozen RTL (Verification Plan, sections 13.4 and 13.7 to
  13.9).

2. Closing run
==============

The closing run is m09: one clean ``make -k signoff-all`` of commit
2fbdccc in a fresh clone with an empty build folder and an empty HOME. It
signs off the ten configurations of releases 1.0 to 2.0, each comparing its
figures with those recorded before (the 2.0 levels' in the development run
g10), and runs every own check. Its record is
``runs/m09_closing_run_2_0.rst``, which gives its results, the hashes of
the routed DEFs of releases 1.0 to 1.4 against those of run m08, the
release sign-off (``signoff run --release``) of both 2.0 levels and the
hand-off.

The main figures of release 2.0 are listed in the following table beside
those of release 1.4 (run m08).

===================================== ================= =================
Figure                                Release 1.4 (m08) Release 2.0 (m09)
===================================== ================= =================
core clock (ns)                       7.5               6.666
rate (kbaud)                          22,222            25,003
setup slack, slice / top (ns)         +0.322 / +0.083   +0.279 / +0.439
hold slack, slice / top (ns)          +0.082 / +0.069   +0.092 / +0.101
flat setup / hold (ns)                +0.083 / +0.069   +0.177 / +0.100
flat insertion (ns)                   3.223 to 3.715    3.157 to 3.613
flat skew, slow (ns)                  0.492             0.456
power, slice / top (mW)               35.42 / 161.09    41.65 / 192.88
power goal, slice / top (mW)          37.6 / 172.8      42.3 / 194.4
static drop, slice / top (%)          0.12 / 0.46       0.13 / 0.51
die, slice / top (um2)                814,912 /         853,842 /
                                      4,452,519         5,023,856
die-area goal, slice / top (um2)      827,000 /         866,000 /
                                      4,540,000         5,089,000
synthesized cells, slice / top        16,183 / 14,385   16,549 / 19,226
scan chains (shift cycles)            3,399 to 3,406,   3,974 to 3,983,
                                      872               880
loop, west to slice (cycles)          6, 7              7, 9
===================================== ================= =================

3. What changed for the integrator
==================================

The ports, pin edges and layers are those of release 1.4, on a larger die
(3,202.56 x 1,568.70 um). The data buses keep their budgets in
nanoseconds, and the ``core_clk`` scan ports keep half the period. Every
crossing is bounded by 6.666 ns. The two-cycle FIFO read must keep its
exception in any timing of the block's inside. ``make handoff`` writes
release 2.0 by default, from a clean commit: GDS, LEF abstracts and Liberty
views of both levels at the slow, typical and fast corners (one session a
corner), netlists, the flat netlist, SPEF by corner, the constraints of the
functional and shift modes with the FIFO's exception and its reason, and a
manifest with hashes that names the signed-off records and the commit.
``HANDOFF_RELEASE=1.4`` and the earlier releases write their own
(Integration Notes, section 13).

4. Open items
=============

No item is pending, and no locked limit was found to misstate the
requirements. The items below are known and stay open.

* The top's global route ends with 6 gcell edges over capacity, each one
  track over, four of them at FIFO 2's west corner. No overflow is a target
  of 2.0; after the attempts of run g09 it is open, with a best figure of
  2 edges. The slice has none, and detailed routing is clean at both
  levels.
* Five mutant survivors of the first full pass have no killing test and
  no proof (slice 26, 103, 109; top 95, 101). Each changes no port in any
  run at the specification's clocks, by the arguments of Verification
  Plan, section 13.8. Top 24 was proved equivalent on the LMS unit under
  the specification's step bound by open tools, after the equivalence
  checker ended undecided.
* The top's setup slack is +0.439 ns against +0.449 ns in the first pass,
  on ``scan_out[3]`` through the slice of run g07 (run g10).
* The configuration copy needs ``core_clk`` running during ring writes.
* The overrun check runs on the RTL only; the model's window round a send
  comes from measurement.
* The slice's timing views for the top are written with the platform's RC
  file, not with the parasitics of run g07; the sign-off's flat check and
  the hand-off's views use the sign-off's parasitics.
* The top's DRC and LVS treat the slices and SRAMs as black boxes.
* The die is 5.02 mm2 where the plan estimated about 4.71 mm2.
