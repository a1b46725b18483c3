.. ==========================================================================
.. g08_power_change_2_0.rst : power change of the 2.0 top after freeze (F10)
.. ==========================================================================

=======================================================
g08: Power Change of the Release 2.0 Top (F10)
=======================================================

1. Finding
==========

The top of the first full pass (run g06) read 195.48 mW against its goal of
194.4 mW. Each slice counts with the 41.24 mW of its own run, so the top's
own logic and FIFOs took 30.50 mW, where release 1.2 scaled to 150 MHz took
21.9 mW. The slice of run g07 then rose to 41.65 mW with the sign-off's
parasitics in its flow, which adds 1.6 mW at the top. The RTL was frozen at
2c76893; run g06 is the reason for this change.

2. Breakdown before the change
==============================

``flow/common/power_breakdown.py`` split the sign-off's per-instance power
of g06 by class, unit and register (``--core-period-ns 6.666``). Most of the
top's own power was clock and flip-flop power of registers that are clocked
in every cycle and hold: the configuration copy (108 bits, 0.70 mW, no
toggle), the combiner's totals and sum (152 bits, 0.92 mW), the switch
state (96 bits, 0.27 mW for ``k`` alone), the feeder's target, taken delay
and read address (120 bits, 0.70 mW). The MSE monitor's carry-save pairs
are gated with their stage already, and its two difference registers hold
68 bits each where one is used.

3. Change
=========

Every output of the top keeps its value on every edge, in every mode. Only
clock enables and one register's encoding change.

* Clock gates of the project's ``clock_gate`` cell on the configuration
  copy, the bridge's age, toggle and command registers, the combiner's
  totals, sum and symbol state, the switch controller's state and swap
  counts, and the feeder's target, taken delay and read address. Each
  register keeps its load condition inside its block, so with ``scan_en``
  holding a gate open it behaves as before. Each gate's enable is the union
  of its registers' load conditions, except two. The feeder's target and
  taken delay load when the delay moves or when the pointer's gate was open
  in the cycle before (``pointer_loaded``), which covers every cycle in which
  their inputs can change. The configuration copy loads in the first cycle
  after the synchronized busy flag falls (``config_pending``), which holds
  while ``core_clk`` runs during ring writes with three core periods
  shorter than one ring period (Specification, section 12.6).
* The MSE difference to the decision or the own point is chosen before its
  register, which leaves one 17-bit register per component where there
  were two.
* The MSE's four carry-save pairs were kept. Completed in their stage,
  synthesis built the new sums as slow adders and left them 0.86 to 1.06 ns
  short before repair, where the pairs had 0.78 to 3.57 ns to spare, and
  they would have saved about 0.5 mW more.

The synthesized top has 19,226 cells and 318,527 um2 (frozen: 19,549 and
324,200), 3,455 registers (3,524) and 53 clock gates (41).

4. Checks
=========

* ``make check-lockstep-2_0`` runs the changed RTL with the frozen RTL
  (``git show 2c76893``) bound beside it over every 2.0 bench run and four
  runs with scan pulses, and compares every output on every edge and the
  61 changed registers at every core edge: 24 runs pass, with 0
  differences over 1,298,284 port edges and 1,112,801 register edges. Its
  three mutants fail it: a ring output register that loads words it does
  not accept, a read address gate without its load condition (seen only in
  scan mode), and a target gate without ``pointer_loaded``, which the bench
  and the port comparison both pass.
* ``make bench-2_0`` passes 22 of 22 and ``make bench-2_0-netlists`` 16 of
  16, on the RTL and on both netlists.
* The sign-off of this layout (section 5) passed equivalence, mutants and
  coverage on the changed RTL.
* A reader who had not written the change reviewed it against the
  specification, with a directed bench that ran both RTL versions through
  back-to-back writes, resets inside writes and ring resets at 13 ring
  phases. Its findings are W2-1 to W2-11 in section 10 of the design review.
  W2-1 is the clock requirement above, now in the specification and the
  integration notes; W2-9 led to the register comparison of the lockstep
  check.

5. Result
=========

The top was laid out on the slice of run g07 and signed off before the ECO
stage of run g10: 192.87 mW against 194.4 mW, with every other check
passing except ``levels`` (the slice's run had no report yet) and ``record``
(new figures). The top's own logic takes 26.29 mW, 4.21 mW less than in
g06. Its power by class is listed in the following table.

============================ ========== ========== ==========
Group                          g06 (mW)   g08 (mW)     Change
============================ ========== ========== ==========
clock network                     8.266      6.961     -1.305
clock gates                       0.226      0.284     +0.058
sequential                       11.407      8.523     -2.884
combinational                     3.375      3.229     -0.146
SRAM macros                       5.040      5.042     +0.002
bus repeaters and stations        2.187      2.249     +0.062
total                            30.501     26.288     -4.213
============================ ========== ========== ==========

Its power by unit is listed in the following table.

============================ ========== ========== ==========
Group                          g06 (mW)   g08 (mW)     Change
============================ ========== ========== ==========
FIFOs                             1.260      1.255     -0.005
FIFO SRAMs                        5.040      5.042     +0.002
feeders                           1.342      0.852     -0.490
stations                          2.201      2.297     +0.096
combiners                         2.888      2.035     -0.853
slicers                           0.132      0.141     +0.009
MSE monitors                      4.929      4.595     -0.334
switch controller                 0.739      0.274     -0.465
core bridge                       1.098      0.242     -0.856
ring node                         0.271      0.272     +0.001
reset synchronizers               0.031      0.031     +0.000
clock tree                        8.492      7.245     -1.247
repair buffers                    2.009      1.942     -0.067
total                            30.500     26.288     -4.212
============================ ========== ========== ==========

The sign-off of this layout read setup +0.439 ns and hold +0.086 ns. The
hold endpoint is a scan path from the new ``config_pending`` into
``config_core[99]``, which the ECO stage of run g10 mends.
