.. ==========================================================================
.. verification.rst : test plan, vector files and bench conventions
.. ==========================================================================

=========================================
Diversity Equalizer: Verification Plan
=========================================

1. Approach
===========

The reference model (``model/``) is a symbol-level Python model of the whole
design, bit-exact at the ports. Its case generator writes, for each bench run,
the stimulus and the expected outputs into ``tests/cases/<run>/``. The
self-checking testbench (``tb/``) replays the stimulus into ``diveq_top``
cycle by cycle, compares every soft symbol and every ring read with the
files, and measures the throughput and switch times. The slices are tested
where they stand, in all four instances.

Requests whose arrival in the core domain cannot be placed on a symbol from
outside (ring writes that change the data path) are issued while the sample
streams are paused, so that the expected stream does not depend on crossing
delays. Two kinds of write are placed against the crossing on purpose. The
first is a ``STEP`` or ``EPOCH`` write whose register changes just before the
first symbol of an epoch reaches the slice. The busy flag then still stands,
so that epoch must take the old value. The stream after such a write starts
12 cycles before the register change, which brings the symbol to the slice
about a cycle before the change. Its round then starts at most seven cycles
after the change, well inside the two ring cycles (about eleven core cycles)
for which the flag still stands.

The second is a ``TAP_SEL`` write that reaches its slice one or two cycles
after a snapshot read waiting there has started, as the bank swap serves it.
The later request must replace the earlier one (Interface, section 5). The
generator replays the stimulus written so far, takes the model's estimate of
the cycle at which the symbol of that swap leaves the feeder, and starts the
frame at the ring edge whose busy flag falls nearest to it, in the middle of
that ring cycle's stamps. With three MACs, simulation of 28 consecutive
stamps at six phases of one swap met the read from 1.7 cycles before that
estimate to 2.3 cycles after it, and missed it at 2.7 before and 2.6 after.
The generator refuses a swap with no ring edge within 2.5 cycles. A
working-set request that the core takes in the last round before a swap
can be served from either set, by its tap (Interface, section 5), so only
the bits of ``TAP_I`` and ``TAP_Q`` that both sets share are compared, and
``TAP_STATUS`` in full.

2. Cycle convention
===================

The bench counts rising edges of ``core_clk`` in ``cycle``. Both resets are
held low for 16 cycles at the start and released together; ``cycle`` is 0 at
the first rising edge after the release. An event stamped with cycle t is
presented so that it is sampled at the edge where ``cycle == t``. A ring frame
stamped t starts at the first rising edge of ``ring_clk`` after core cycle t,
one word per ring cycle.

3. Vector files
===============

Each run has a folder ``tests/cases/<run>/`` with the following files, all in
the format of ``$readmemh`` (one hexadecimal word per line, no comments).

============ ====== =============================================================
File         Width  Fields of each line
============ ====== =============================================================
samples.hex  64     [63:32] cycle, [31:30] branch, [29:20] 0, [19:0] sample.
                    Sorted by cycle. A branch has at most one sample a cycle.
control.hex  80     [79:48] cycle, [47:44] operation, [43:40] hop, [39:32]
                    address, [31:16] data, [15:0] compare mask. Sorted by cycle.
sym0.hex     40     expected soft symbols of carrier 0 in order: [39:36]
                    segment, [35:32] flags, [31:0] value
sym1.hex     40     the same for carrier 1
count.hex    32     line 0: lines in samples.hex, 1: in control.hex,
                    2: in sym0.hex, 3: in sym1.hex
============ ====== =============================================================

The operations of ``control.hex`` are:

==== ====================================================================
Op   Meaning
==== ====================================================================
0    ring write of data to address at hop
1    ring read of address at hop; ``(read ^ data) & mask`` must be 0
2    assert ``core_rst_n`` (low)
3    release ``core_rst_n``
4    assert ``ring_rst_n`` (low)
5    release ``ring_rst_n``
6    mark the trigger of a switch on carrier ``data[0]``
7    start the rate window
8    end the rate window
9    end of test: all expected symbols must have been seen
10   drive ``test_mode`` with ``data[0]``
11   core reset pulse of 1 ns, fired ``data[15:8]`` cycles after the next
     soft symbol of carrier ``data[0]``, in the low phase of ``core_clk``
12   ring read of address at hop that must return ``data`` or ``[15:0]``
     exactly (release 1.1)
13   the ``CLEAR`` write stamped in this cycle races the switches of the
     carriers in ``data[1:0]`` (release 1.1)
==== ====================================================================

Operation 11 is only used in test mode, where the reset port reaches the
flip-flops directly, so the pulse resets the core without a clock edge while
it lasts. It starts a new segment like operation 2. The offset counts from
the edge at which the bench sees the symbol, so offset 2 falls on the cycle
in which the slice's error register holds that symbol's error.

Flag bit 0 of a symbol marks the symbol with k = 64, which ends a switch. A
core reset starts a new segment: the symbols of the old segment that were
still in flight when the reset was asserted may be missing (at most 16), but
every symbol that appears must match, and the first symbol after the release
must be the first of the new segment. Samples are never stamped between a
reset's assertion and the fifth rising edge after its release (the first
edge at which the logic takes a transfer), except in the runs that check
that they are dropped. A ring frame of the node's own ring reset follows the
same rule on ``ring_clk``.

Both resets are asserted asynchronously, so the bench also checks that no
soft symbol is valid at a falling edge of ``core_clk`` while ``core_rst_n``
is low, and that ``ring_out_valid`` is low at every falling edge of
``ring_clk`` while ``ring_rst_n`` is low.

4. Figures
==========

The workload run prints::

    switch on carrier C, KIND: trigger at cycle T, end at cycle E
    FIGURE switch_cycles_carrier<C>_<KIND> N
    FIGURE kbaud_min N
    FIGURE switch_cycles_max N

The first two lines come once for each marked switch, as it ends. KIND is
``forced`` for a mark stamped in the same cycle as a ``FORCE`` write for its
carrier and ``fade`` for any other mark. N is E - T, the cycles from the
marked trigger to the east-port symbol that ends the same carrier's next
switch. ``kbaud_min`` is the lower of the two carriers' symbol rates on the
east port inside the rate window, in kbaud, from the measured clock period.
``switch_cycles_max`` is the largest of the switch figures. The sign-off
reads every ``FIGURE`` line as a bench figure named ``bench_`` and the name,
so each such line holds one name and one number.

5. Runs
=======

The bench has the following runs, each selected by ``+test=<run>``. The
review findings and the review cases that each run covers are listed in the
design review table.

================ ================================================================
Run              Content
================ ================================================================
workload         all branches at full rate through multipath and noise; a
                 forced switch on carrier 0 and a fade on carrier 1; figures
core_reset       core reset alone in mid-traffic, with a sample and a ring
                 frame in the first cycle after release; samples during reset;
                 FIFO overrun on branches whose partner stays silent, and
                 CLEAR; reset pulses in test mode one to three cycles after a
                 soft symbol
ring_reset       ring reset alone in mid-traffic, with a ring frame in the
                 first cycle after release; the core stream goes on unchanged;
                 a ring reset while a frame leaves on ring_out, and a write cut
                 short by the end of the reset window
deskew           D = 254 and D = 0 on the two branches of each carrier, the
                 other way round on the second carrier, with irregular valid
                 spacing on both branches
snapshots        shortest epoch with a snapshot in each epoch; working set and
                 all snapshots read through the ring; snapshot reads that wait
                 on every slice; a working-set request (slice 1) and a request
                 of an empty slot (slice 2, after a core reset) that reach the
                 slice as its waiting read is served; results that stand
                 through later updates; SNAP disarmed by a core reset, a ring
                 reset and both in turn; an EPOCH write that meets the first
                 symbol of an epoch
force_reset      a forced switch written right after core reset, which must
                 wait for convergence; a forced request on a dead standby
                 that is dropped after the timeout; a forced request that
                 waits 30,000 cycles for convergence and then starts
limits           the largest legal hold-off and leak, with a fade switch;
                 writes to other slice addresses that leave TAP_SEL alone;
                 centre taps that settle just inside -2048, in the I and the
                 Q part of each MAC lane
qam              4-QAM on carrier 0 and 1024-QAM on carrier 1
dead_branch      sudden loss of the active branch; the carrier moves to the
                 good branch; active branch chosen at core reset
slip             a SLIP command that moves a carrier by T/2
deskew_change    a delay change on the standby and on the active branch of
                 each carrier; the active delay of carrier 1 applied at its
                 forced swap, and that branch active again
ring_hold        configuration held by the core through a long ring reset in
                 traffic, and the reset values taken after the release
switch_counts    release 1.1: carrier 0 forced past 255 swaps; ``CLEAR``
                 0x1, 0x2 and 0x3 in traffic; clears raced against swaps at
                 255, of one carrier and of both at every offset round the
                 clear's edge; ring resets that find the count toggle at 1,
                 cut a ``CLEAR`` short or follow its word 3; a core reset that
                 meets a ``CLEAR``
================ ================================================================

For each race of operation 13 the bench measures the distance from the
ring edge that takes word 3 to the east-port symbol with k = 64 of each
raced carrier, and requires every cleared swap to lie before every counted
one, with the boundary within one cycle.

6. Two MACs
===========

The released top fixes MACS = 3. With MACS = 2 every slice takes nine
cycles a symbol (STEPS = 9), the feeders send at most one symbol in nine
cycles and FORCE_TIMEOUT is 50,000 - 66 x 9 - 104 = 49,302 cycles. The
sustained rate is then 133.33 MHz / 9 = 14,815 kbaud on each carrier.

``make bench-macs2`` runs the bench on that build in the simulator, outside
CI. It copies ``rtl/diveq_top.sv`` into ``build/macs2``, sets MACS to 2 in
the copy and passes it to the four slice instances, so ``rtl/`` stays as
released. A probe bound into ``eq_slice`` prints the MACS of each instance,
and a run passes only when all four show 2. The bench is given
``+steps=9``, so symbols of one carrier less than nine cycles apart fail.
The workload must also reach 14,800 kbaud, about 0.1% below the ideal rate
as 22,200 kbaud is at three MACs, and end each marked switch within the
specification's 50,000 cycles.

The vector files are written by the model at two MACs into
``tests/cases/macs2_<run>``::

    python3 model/gen_cases.py --macs 2 workload snapshots core_reset ring_reset

The stimulus is that of the run of the same name (section 5), with the
streams at one symbol in nine cycles, so the samples of a branch come 4 and
5 cycles apart in turn. The snapshots run reads back every tap of the
working set and taps 7 to 9 of every slot, which exercises the two lanes in
one word, the alternation of the SRAMs and the sets of five words. The
deskew run has no two-MAC form. Its irregular valids average 4 cycles a
sample, faster than the feeder drains at nine cycles a symbol, and the model
refuses the read of a core value that then falls among running symbols.

The runs gave the following results on the RTL. The two-MAC build was
neither synthesized nor simulated at gate level.

================ ====== ========================================================
Run              Result Figures
================ ====== ========================================================
macs2_workload   pass   kbaud_min 14,814, switch_cycles_max 3,681 (forced switch
                        1,500, fade 3,681), 84,072 cycles
macs2_snapshots  pass   59,048 cycles
macs2_core_reset pass   49,693 cycles
macs2_ring_reset pass   28,179 cycles
================ ====== ========================================================

The two ``TAP_SEL`` requests of section 1 are placed in macs2_snapshots by
the same rule, which was measured with three MACs only, and there both fall
outside the window of the race. For slice 2, simulation met the waiting read
with the request three to seven stamps later, so the race of section 8.5 is
present with two MACs too, and macs2_snapshots does not show it.

The bench truncates ``kbaud_min``: 7,533 symbols in 67,797 cycles of 7.5 ns
are 14,814.8 kbaud.

7. Gate-level coverage
======================

The sign-off's gatesim check runs every bench run on the synthesized and on
the routed (final) netlist of each level, from three random starts and from
all ones. At the slice level the four slice instances are the slice's
netlist inside the RTL of the top. At the top level the top's netlist holds
the slices as RTL. In run m01, the last sign-off run over both levels, every
bench run passed from all four starts on both netlists of both levels, and
the bench check passed every run on the RTL. Run m01 used the present RTL
and vector files, and a testbench that lacked only the ``+steps`` plusarg of
section 6.

The requirements on resets and on the switch are covered as listed in the
following table. A netlist column reads pass when the run passed at both
levels from all four starts.

===================================== ========== ====== =========== ======
Requirement                           Bench run  RTL    Synthesized Routed
===================================== ========== ====== =========== ======
core reset alone in traffic           core_reset pass   pass        pass
sample at first edge after core reset core_reset pass   pass        pass
ring reset alone in traffic           ring_reset pass   pass        pass
long ring reset in traffic            ring_hold  pass   pass        pass
word at first edge after ring reset   ring_reset pass   pass        pass
forced switch within 50,000 cycles    workload   pass   pass        pass
fade switch within 50,000 cycles      workload   pass   pass        pass
===================================== ========== ====== =========== ======

The events that the vector files place around the resets and switches, and
the figures that the routed netlists print in m01, are given in the
following table. The synthesized netlists from every start, and the RTL,
print the same figures.

============== ================================================================
Bench run      Events, and figures of the routed netlists in run m01
============== ================================================================
core_reset     The core reset lasts from cycle 14,746 to 15,046, with all four
               branches at full rate up to it. Samples on all four branches
               at the first core edge after the release are dropped, the
               first sample is taken at the fifth edge, and a ring read
               follows in the next cycle. The run takes 36,067 cycles.
ring_reset     Ring resets last from cycle 6,674 to 6,794 and from 11,674 to
               11,794, with the samples running through both. A write at the
               first ring edge after the first release is reported lost to
               the reset, and a write at the fifth edge after the second is
               taken. The run takes 19,485 cycles.
ring_hold      A ring reset of 4,859 cycles starts at cycle 10,966 in traffic.
               The run takes 20,771 cycles.
workload       The forced switch on carrier 0 and the fade switch on carrier 1
               both end, with ``switch_cycles_max`` at 2,459. All 9,030
               symbols of each carrier are compared in order, none lost or
               repeated, and ``kbaud_min`` is 22,222.
============== ================================================================

The gate-level logs of run m01 print only ``switch_cycles_max``, the longer
of the two switches, and not the forced and the fade switch apart. Both are
bounded by it, because the bench fails on a marked switch that never ends.
The bench now prints each switch (section 4). On the RTL it gives the
following figures, and these lines have not yet been seen in a gate-level
run.

======= ======= ============= ========= ======
Carrier Kind    Trigger cycle End cycle Cycles
======= ======= ============= ========= ======
0       forced  9,666         10,966    1,300
1       fade    28,727        31,186    2,459
======= ======= ============= ========= ======

The model estimates about 1,303 cycles for the forced switch and 2,463 for
the fade. The bench prints no count of compared symbols at the end either.
``BENCH PASS`` stands for it, because the workload has no core reset, so the
bench passes only when every expected symbol of both carriers has appeared.

8. Mutant survivors
===================

The sign-off's mutant check draws mutants from the RTL of each level and
runs every bench run on each of them. The slice is tested where it stands,
so a mutant of the slice is caught only through the ports of ``diveq_top``.
The check gave the following results at both levels.

===== ====================== ======================
Level All mutants caught     Control mutants caught
===== ====================== ======================
slice 29 of 30 (96.7%)       18 of 20 (90.0%)
top   30 of 30 (100%)        17 of 20 (85.0%)
===== ====================== ======================

The survivors are listed in the following table, with their numbers in the
check's list and their places in the RTL as checked. None of them changes
a value that the interface defines at the ports of the top, with MACS = 3
and the specification's clocks, so each is answered by an argument from the
RTL instead of a test. Edges in the arguments are rising edges of
``core_clk`` counted from the release of the slices' ``core_rst_n``, which
also clears the top's core logic, and edge 1 is the first of them.

===== ==== =========================================== ========== =======
Level No.  Mutant                                      Verdict    Section
===== ==== =========================================== ========== =======
slice 7    ``A_MEN`` of ``u_bank0_a`` stuck at 1,      equivalent 8.1
           ``sram_1p_64x64.sv:16``
slice 100  ``stream_valid`` stuck at 1,                equivalent 8.2
           ``slice_taps.sv:556``
slice 106  ``y_count != 2'd0`` stuck at 1 in           equivalent 8.3
           ``error_take``, ``slice_lms.sv:131``
top   97   ``tap_command`` of ``u_slice1`` not reset,  equivalent 8.4
           ``slice_crossing.sv:98``
top   102  ``readback_lane`` of ``u_slice2`` loaded in undefined  8.5
           every cycle, ``slice_taps.sv:308``          values
top   106  ``req_part == p`` stuck at 1 in the enables equivalent 8.1
           of ``u_slice2``, ``slice_taps.sv:376``
===== ==== =========================================== ========== =======

8.1 Reads that no output uses
-----------------------------

Mutant 7 of the slice reads SRAM a of bank 0 whenever the original leaves
it disabled, and mutant 106 of the top also reads the SRAM of the idle bank
that a snapshot readback does not address. Neither adds a write, because
with MACS = 3 every write of the taps also enables its SRAM. A read changes
only ``A_DOUT``, which drives only the read register of its SRAM
(``read_a`` or ``read_b`` of the bank). That register is used in three
places, and each uses a value that the register took from a read that
the original makes too:

* the tap stream, from the bank that was active three edges before, whose
  SRAMs the fetch enables in every cycle once the writer has left
  ``WRITER_INIT``;
* the readback result, at ``readback_pipe[2]``, from the SRAM that
  ``readback_issue`` enabled three cycles before;
* the write data of a copy, taken three cycles after the read of the same
  word.

The exception is the tap stream up to edge 10 after a core reset, while the
default set is written and the stream still carries words read before the
reset (with mutant 7, word 0 of bank 0, read during the reset). Nothing
uses them. A readback of the working set waits for ``stream_valid``, which
rises at edge 10. The filter's output takes the stream only from the round
of a symbol, and the feeders send no symbol before edge 64
(``FEED_START``). The update registers take it only in update rounds. The
argument holds for MACS = 3 only, since with two MACs the fetch and the
update enable one SRAM of a bank at a time.

8.2 Tap stream valid
--------------------

``stream_valid`` is 0 only up to edge 10 after a core reset. The writer is in
``WRITER_INIT`` up to edge 6, and the valid then passes three pipeline
registers and ``stream_valid`` itself. It is used only in ``stream_serve``
together with ``req_pending``, so the mutant acts only if a request is
pending before edge 10. The chain of a request gives edge 11 at the
earliest:

* ``req_pending`` is set at the edge after ``tap_command``, and
  ``tap_command`` at the edge after a cycle with ``tap_wait`` set and the
  synchronized busy flag low.
* ``tap_wait`` is set at the edge after ``tap_edge``, which needs
  ``commands_open`` (from edge 4) and a change of the synchronized
  ``tap_toggle``. Let k be the edge of that change, so k is at least 4.
* The ring node changes ``tap_toggle`` in two ways, and ``config_busy``
  stays high for more than 40 ns after each. A ``TAP_SEL`` write toggles it
  with word 3, a ring cycle after word 2 raised the flag, and the flag falls
  two ring edges later. A ring reset clears the toggle and sets the flag at
  the same instant, and the flag falls at the second ring edge after the
  release.
* Toggle and flag cross in equal two-stage synchronizers, so the
  synchronized flag is high at edge k and falls no earlier than edge k + 5
  (40 ns are 5.3 core cycles). ``tap_command`` rises at edge k + 6 or later,
  and ``req_pending`` at edge k + 7, which is at least 11.

A simulation of the snapshots run with one ``TAP_SEL`` of the working set
(taps 8 to 11) added on each of 160 consecutive cycles around its first core
reset release gave the same result on the design and on this mutant in all
640 runs.

8.3 Error take
--------------

``error_take`` is ``dec_valid_q && (y_count != 0)``, so the mutant differs
only if a decision reaches the slice while ``y_count`` is 0. At the top that
cannot happen. The combiner of carrier c forms ``arrive`` only when both of
its slices show ``eq_valid`` in the same cycle. A fixed chain of registers
that are reset with the slices (``eq_valid``, ``input_valid``,
``product_valid``, ``sum_valid``, ``dec_valid``, ``dec_valid_q``) turns an
``output_load`` of a slice in cycle x into ``dec_valid_q`` in cycle x + 6,
and a decision has no other source. ``output_load`` needs step 2, so two of
them are at least six cycles apart.

Take a cycle t with a decision, which comes from an ``output_load`` in cycle
x = t - 6, and assume that ``y_count`` was at least 1 at every earlier
decision. At the edge after x, ``y_count`` becomes 1, unless a decision in
cycle x holds it, and then it is already at least 1. No ``output_load``
falls in cycles x + 1 to x + 5, and no decision either, since that would
need an ``output_load`` in x - 5 to x - 1. ``y_count`` is therefore at least
1 in cycle t, and by induction at every decision.

8.4 Command not reset
---------------------

The input of ``tap_command`` is ``tap_wait && !busy_synced``, and
``tap_wait`` is reset, so any core reset that spans a clock edge clears
``tap_command`` as the original does. Outside test mode the top's reset
synchronizer holds the reset for at least four edges. Only a test-mode pulse
shorter than a cycle, in the one cycle in which a command passes, leaves it
at 1. The slice then takes a request at edge 1 with the reset value of
``config_copy``, slot 0, tap 0 and sequence 0. It is served from the
working set at the first step 0 after ``stream_valid`` rises, and gives tap
0 of the default set, which is 0, with sequence 0. These are the reset
values of ``tap_value`` and ``tap_value_seq``, so nothing changes at the
ring. A request written from the ring replaces it or follows it, and is
served as in the original. A simulation of the core_reset run with one
``TAP_SEL`` added on each of 160 consecutive cycles around its first
test-mode pulse held ``tap_command`` at 1 through the pulse in five runs,
and the design and this mutant gave the same result in all 160.

8.5 Readback lane
-----------------

``readback_lane`` chooses the half of ``read_a`` that a snapshot readback
returns. The original loads it in the cycle of ``readback_issue``, and the
mutant loads ``req_lane`` in every cycle. ``req_lane`` changes only with
``tap_command``, so the result differs only when a newer request's
``tap_command`` falls in the issue cycle or the next. That request's write
has already moved the ring's sequence number, so the older result stands
with ``TAP_STATUS.ready`` at 0, and ``TAP_I`` and ``TAP_Q`` are not defined
until ready rises (Specification, section 5.5). A newer request of a
snapshot slot then waits for the pipe and replaces the value with its own
result.

A newer request of the working set or of an invalid slot can be served in
the same window, one or two cycles before the older readback writes its
result. The older result then stands, and the newer request never becomes
ready, in the original as in the mutant. This breaks the rule that the later
of two requests replaces the earlier (Interface, section 5). It was
reproduced in simulation with the snapshots run and one ``TAP_SEL`` of the
working set added for slice 1 while its waiting snapshot read was served, at
each of 30 consecutive stamps and for each tap 0 to 17. For taps 9 to 14 the
six stamps 35,312 to 35,317, one ring cycle, left ``TAP_STATUS`` at 0x8000
for the rest of the run, and every other stamp and tap gave ready.

The snapshots run now holds the case (section 1). Tap 12 of the working set
of slice 1 is requested at cycle 35,315, and slot 6 of slice 2, which holds
no snapshot, at cycle 40,680 after the first core reset. Each expects ready
and the later request's value. The run failed on the design before the fix at
the first of them::

    ERROR at cycle 35959: ring read of address 07 at hop 2 (control line 593,
    cycle 35915) returned 8000, expected 8001 under mask ffff

With the first request moved out of its window the run failed at the
second, where ``TAP_STATUS`` of hop 3 read 0x8000 at cycle 41,176. With both
moved out it passed.

Commit 8a2c636 makes a working-set or invalid-slot request wait while a
snapshot read is in flight, so the older result lands first and the later
request replaces it. The snapshots run then passes at both levels, and so
do all twelve runs on the RTL and on the synthesized and routed netlists of
run m03. Mutant 102 keeps its verdict with the fix, since the newer request
now waits for the pipe and replaces the value in every case.

9. Release 1.1
==============

Release 1.0's bench, model and vector files stay as released, and the
sign-off of release 1.0 runs them on its RTL and netlists. The bench and
model of release 1.1 are a patch that ``make eco-source`` applies to a copy,
together with the RTL patch. The patched generator writes every run of
release 1.0 exactly as before, and the new run ``switch_counts``.

The sign-off bench takes twelve runs, so the configuration of the ECO runs
the runs of release 1.0 but ``qam``, and ``switch_counts``. ``qam`` tests
only the slicers, which the ECO leaves as they are, and it counts there for
coverage and mutants as an extra bench. Where each run of release 1.1 runs
is listed in the following table.

================================== =================================================
Where                              Runs
================================== =================================================
sign-off of the ECO, bench         the twelve runs on the patched RTL
sign-off of the ECO, gatesim       the twelve runs on the resynthesized netlist and
                                   on the routed ECO netlist, from random starts
sign-off of the ECO, mutants and   the twelve runs and ``qam``
coverage
``make eco-bench``                 ``switch_counts`` and ``qam`` on the patched RTL,
                                   the resynthesized netlist and the routed ECO
                                   netlist with the slice's routed netlist; and
                                   ``switch_counts`` on the RTL with the count probe
CI                                 lock and design of the ECO (section 12.6)
================================== =================================================

The interface lets a clear act at the fifth or the sixth core edge after
word 3, so at the ports a clear that wins over a swap in its own cycle looks
like a clear that acts one edge later. A probe bound into the switch
controller (``checks/count_probe.sv``) therefore checks every count edge on
the RTL against the rules of the Interface, section 4.3, and requires at
least one swap in the cycle of a clear and one at 255. In run e01 it saw 36
clears, 5 swaps in the cycle of a clear and 6 swaps at 255 in
``switch_counts``, and it failed on the RTL with the clear winning (5
errors).

The mutant check of the ECO's configuration passed its bars in runs e01
and m05. Its survivors all lie in the slice's RTL, which the ECO does not
change: mutants 97, 102 and 106 are the top's survivors of section 8, and
mutant 23 (``signs_agree`` of ``u_slice2`` never reset, ``slice_lms.sv``)
is the mutant that the check of the top of release 1.0 proved equivalent
in the same runs, on the same slice RTL. Not run: the sixth
edge case, which a simulation without delays never shows, and a clear in
the first four cycles after a core reset, whose effect cannot be seen.

The two verdicts on mutant 23 come from the sign-off's proof, not from the
bench, which passes with the mutant in both configurations. After the runs
the sign-off tries to prove each survivor equivalent within 31 s of CPU.
On the top of release 1.0 the proof closed ("Property proved. Time = 16.48
sec" in run m05, 20.31 s when run again, and its strict form in 0.82 s). On
the ECO's model, whose switch controller is larger, both tries reached the
limit without a verdict, and the sign-off counts a survivor that is still
undecided as survived. The mutant's draw and text are the same in both
configurations; the longer path that the ECO's report prints is that of the
patched copy. The mutant cannot change an output: ``signs_agree`` feeds
only the accumulators, whose gate opens only with ``round_active``, which the
same reset clears and which rises only at a step-5 edge, where
``signs_agree`` loads again. The proofs of the ECO's own mutant model, run
without the time limit outside the sign-off, closed in its strict form in
0.82 s and in the sign-off's form, with register correspondence added, in
116 s. So no bench can detect it, and no bench file was added. Both
configurations pass their bars either way (100% and 96.7% against 85%).


10. Release 1.2
===============

Release 1.2 changes the RTL of both levels for power and leaves every output
as in release 1.1 in every cycle. Its RTL is a patch, ``recovery/rtl.patch``,
that ``make recovery-source`` applies to a copy of the sources of release
1.1; the bench, model and vector files are those of release 1.1, unchanged.
Where each run of release 1.2 runs is listed in the following table.

================================== =================================================
Where                              Runs
================================== =================================================
sign-off of the 1.2 slice and top, the twelve runs of release 1.1 on the 1.2 RTL
bench
sign-off of both, gatesim          the twelve runs on the synthesized and the
                                   routed netlist of the level, from random starts
sign-off of both, mutants and      the twelve runs and ``qam``
coverage
``make bench-1_2``                 ``qam`` on the 1.2 RTL and on the synthesized
                                   and routed netlists of both levels together;
                                   ``core_reset`` on the RTL with the reset probe
``make check-lockstep``            the twelve runs and ``qam`` on the 1.2 RTL with
                                   the 1.1 RTL bound beside the top and each slice,
                                   every output compared on every clock edge
``make bench-macs2-1_2``           the four two-MAC runs on the 1.2 RTL
``make checks-1_2``                four-state, latency and scan shift on the routed
                                   1.2 netlists, flat timing, utilization
CI                                 lock and design of both 1.2 configurations
                                   (section 12.6)
================================== =================================================

The bench checks what its runs read against the model, mostly data with
its valid. The claim of release 1.2 is stronger, so the lockstep check
compares every output of the top and of each slice with a copy of the 1.1
RTL, whose modules take the prefix ``r11_``, driven by the same inputs. It
samples both just before each rising edge, so it cannot race the bench,
which drives on falling edges, and it counts the compared edges, of which
each run must show some on both clocks for all five checkers. Over the 13
runs it compared 830,441 core_clk and 155,711 ring_clk edges at the top and
as many in each slice, with no difference. It was seen to fail on a copy
of the 1.2 RTL whose ring output register loaded in cycles where it should
clear: 67,021 differences on ``ring_out_data``, which the bench does not
see, since it reads that port only with its valid (``make
check-lockstep-mutant``). It leaves scan mode out, and shows equality on the
inputs of these runs only; it is no proof.

The sign-off's mutant check of the 1.2 slice caught 29 of 30 (96.7%, bar
85%) and 18 of 20 control mutants (90%, bar 70%); its survivor 7 holds an
SRAM's enable at 1, which adds reads at the address of the last access and
changes only power. The check of the 1.2 top caught 27 of 30 (90%) and 16
of 20 control mutants (80%). Its survivors each take the reset from one
register of one slice: ``req_slot`` (0), which is read only while a request
is pending and is loaded with the request; ``signs_agree`` (24), the case of
mutant 23 in section 9; and the entries of one accumulator bank of
``u_slice1`` (30). The last is read in the first epoch after a reset, so a
value left from before a core reset reaches the update, which the bench
does not see in a standby slice. ``make bench-1_2`` therefore binds a probe
(``checks/reset_probe.sv``) into each slice's LMS in the run
``core_reset``: every accumulator must read 0 at each edge while the core
is in reset, as the specification's reset table requires. It passes on the
1.2 RTL (1,232 edges in reset in each slice), and ``make
bench-1_2-probe-mutant`` shows it failing on a copy whose accumulator banks
keep their Q entries through a reset, with the slices run in two states
from zero as the sign-off's mutant runs are (304 of 324 edges in error in
each slice, the first at the reset in traffic at 110.7 us). The sign-off's
figure counts its own bench only, so the survivor stays in that figure. The
control survivors are 96 (``tap_command`` of the
crossing never reset), 102 (``readback_issue`` held at 1 as the condition of
the readback registers), 106 (``req_part == p`` held at 1 in the SRAM
enables) and 111 (``cond_margin`` held at 1 in a fade condition of the
switch controller). None of them was proved or argued for release 1.2.
Coverage of the 1.2 slice configuration is 99.4% of lines and 98.5% of
branches, and of the top 99.7% and 98.6%.

11. Release 1.3
===============

Release 1.3 adds spare cells to both levels and changes no RTL, bench or
model: both levels are built from the sources of release 1.2, so their
benches and mutants are those of section 10. The function of each routed
level rests on the sign-off's equivalence check against the synthesized
netlist of release 1.2 and on its check against the RTL. Spare gates drive
nothing, and spare flip-flops feed only the scan input of the next
flip-flop of their chain, so in functional mode no spare reaches an output
or a register. Where each check of release 1.3 runs is listed in the
following table.

================================== =================================================
Where                              Checks
================================== =================================================
sign-off of the 1.3 slice and top  the twelve runs on the RTL, the twelve runs on
                                   the routed netlist of the level from random
                                   starts, mutants and coverage, equivalence with
                                   the synthesized netlist of release 1.2, the RTL
                                   check, and every layout and timing check
``make spare-report``              the spare report on the routed DEF of each
                                   level
``make spare-report-faults``       the report on four faulty copies of the routed
                                   slice, each of which must fail it
``make checks-1_3``                four-state, latency and scan shift on the routed
                                   1.3 netlists, the spare flip-flops' chains
                                   included, flat timing, utilization
CI                                 lock, design, bench, mutants and coverage of the
                                   1.3 slice; lock and design of the 1.3 top
================================== =================================================

The 1.3 slice is also the slice of release 1.4, so CI runs it in full as
part of the current release (section 12.6). The frozen and equivalence
checks of the trial change of run f03 were run for that run, and the make
stage of release 1.4 has since replaced the trial's target.

The spare report (``checks/spare_report.py``) reads the routed DEF and the
cell LEF of a level, with the level's spare plan. It lists every spare with
its kind, place, the tie state of each input, its output, and for a
flip-flop the clock that it traces to and its chain and position; every
island with its centre and contents; for each 150 um tile of the core that
holds a register, the nearest island of each kind; and for each register
the distance to the nearest island. It fails on a spare input that floats
or is not on a tie of its island, a spare output that drives a net, a tie
cell past the fanout limit, a spare flip-flop off the ungated tree of its
clock, out of the chains, in a chain of the other clock or apart from the
other flip-flops of its island, a kind short of its count, and a register
farther than the plan's reach from every island. It exits with 2 where it
cannot run: a missing file or section, a line that it cannot read, a master
without a LEF, or no spare at all, as on the layouts of release 1.2. It was
seen to fail, with exit 1 and only the intended rule, on each of the four
faults that ``checks/spare_faults.py`` writes (a spare input cut free, a
spare output joined to a net with loads, a spare flip-flop's clock moved to
the clock port's own net, a spare deleted), on a slice whose repair had
resized a spare flip-flop, and, for the chain rule, on a top stitched
before the stitchers kept each island's flip-flops together (run f02).

Not run for release 1.3: a lockstep or bench run against release 1.2, which
the equivalence checks against its synthesized netlists replace, and any
bench of the trial change of run f03, whose function rests on its own
equivalence check alone.

12. Release 1.4
===============

Release 1.4 adds revertive switching and lockout per carrier, set by
``CTRL`` bits 2 to 5, and reads ``ID`` as 0xD1E1 (Specification, section
7.6; Interface, section 4.4). Only the top changes, as a metal-only change
of the routed 1.3 top; the slice is that of release 1.3. The RTL of the top
is a patch, ``eco/metal/revertive/rtl.patch``, that ``make metal-source``
applies to a copy of the sources after the patches of release 1.2. The
bench and model of release 1.4 are a patch in the same folder on those of
release 1.1, applied after ``eco/switch_counts/bench.patch``. The model adds
the revertive start, lockout, ``ID`` 0xD1E1 and ``CTRL`` bits 0 to 5, and
its stimulus can end a fade after a set number of symbols.

The vector files of every run of release 1.4 are in ``tests/cases_1_4``,
which the bench of release 1.4 reads by default. They differ from
``tests/cases`` in two places only. Where a run reads ``ID``, 0xD1E1 is
expected. In ``limits``, the test of the ``CTRL`` write rule writes 0xFFC3
in place of 0xFFFF, so that bits 2 to 5 stay 0 and the run keeps the
behaviour of release 1.3. A write of 0xFFFF would turn on revertive
switching and lockout of both carriers and read back 0x003F. ``limits`` is
therefore the one earlier run whose stimulus changes, not only its expected
``ID``. The write of 0xFFFF is tested in the new run ``ident``.

12.1 New runs
-------------

The runs of release 1.4 are those of release 1.1 and three new ones, which
are listed in the following table. Every ``CTRL`` write in them is placed
while the sample streams are paused, as a threshold write is, so no run
places a write at an evaluation where the order is free (Interface,
section 5).

======== ==== =================================================================
Run      Seed Content
======== ==== =================================================================
revert   114  ``HOLDOFF`` 8. Carrier 1 is made to prefer branch 1 after the
              core reset put it on branch 0, and returns as soon as branch 1
              has converged, with no fade. Carrier 0 fades off its preferred
              branch 0 for 400 symbols and returns once branch 0 has
              converged again. Carrier 1 then fades off branch 1, and a
              ``FORCE`` that waits over 500 symbols for branch 1 to converge
              is taken by the revertive start. With revertive switching of
              carrier 0 turned off, carrier 0 fades off branch 0 and stays
              off. The run checks the kind and order of every start, that
              each return starts at the first evaluation at which the
              preferred branch is converged and the hold-off is over (one
              return waits for the hold-off and one for convergence), the
              pending request in ``STATUS`` and both counts of ``SWITCHES``.
lockout  115  ``HOLDOFF`` 4. Lockout of carrier 0 holds back a fade switch off
              branch 0 for about 800 symbols while ``STATUS`` shows the fade
              state, and a ``FORCE`` then starts under lockout. With
              revertive switching and lockout both set, the return to the
              converged branch 0 and a fade switch off branch 1 are held
              back, and clearing lockout lets them start as one crossfade.
              Lockout of carrier 1 is set 30 symbols into a forced crossfade,
              which runs to its end. ``SWITCHES`` counts every switch.
ident    116  ``ID`` reads 0xD1E1 before and after a ring reset. Writes of
              0xFFFF, 0x0014, 0x002B and 0x0000 to ``CTRL`` read back 0x003F,
              0x0014, 0x002B and 0x0000. ``CTRL`` 0x0031 stands through a
              core reset and puts carrier 0 on branch 1. Carrier 0 then fades
              on branch 1 under lockout, and a ring reset in traffic clears
              ``CTRL`` while the core keeps its copy, so the fade switch is
              held back through the reset. After the release ``CTRL`` reads
              0 and the fade switch to branch 0 starts.
======== ==== =================================================================

The three runs fail on the RTL of release 1.3. Twelve mutants of the
revertive, lockout, ``CTRL`` and configuration-hold logic, written by hand
into copies of the 1.4 RTL, were each caught by at least one of them. Among
them were a revertive start without the hold-off or the convergence check,
a lockout that also blocks a ``FORCE``, and ``CTRL`` bits 2 to 5 not
cleared by a ring reset. No make target runs these mutants.

12.2 Bench of the sign-off
--------------------------

The sign-off's bench takes twelve runs at most, so the three new runs take
the places of three earlier ones. The split is listed in the following
table.

========================== ======================================================
Part                       Runs
========================== ======================================================
bench (twelve runs)        ``workload``, ``core_reset``, ``ring_reset``,
                           ``snapshots``, ``force_reset``, ``limits``, ``slip``,
                           ``deskew_change``, ``switch_counts``, ``revert``,
                           ``lockout``, ``ident``
extra bench                ``qam``, ``deskew``, ``ring_hold``, ``dead_branch``
========================== ======================================================

The extra bench counts for coverage and mutants and runs on the RTL only in
the sign-off. ``make bench-1_4`` runs the four extra runs on the 1.4 RTL,
on the synthesized 1.4 top with the synthesized netlist of the 1.3 slice,
and on the final netlists of both, and it runs the reset probe of section
10 in ``core_reset`` on the 1.4 RTL. In Verilator's line and branch count
the twelve runs cover 674 of 712 points of the 1.4 RTL, as many as the
twelve runs of release 1.2. The points that only the extra runs reach are
a delay of 254 (``deskew``) and an ``EPOCH`` of 24 (``ring_hold``). The
twelve runs take 10.3 s together on the 1.4 RTL in Verilator, the longest
being ``switch_counts`` (2.95 s) and ``limits`` (2.28 s).

12.3 Lockstep with release 1.3
------------------------------

The rule that release 1.4 with ``CTRL`` bits 2 to 5 at 0 behaves as
release 1.3 (Specification, section 7.6) is checked by ``make
check-lockstep-1_4``. It binds a copy of the 1.3 RTL, which is that of
release 1.2, beside the 1.4 top and each slice, with the prefix ``r13_``,
and compares every output of the top and of the four slices on every edge
of both clocks, as the check of section 10 does. It runs the 13 earlier runs (the twelve of release 1.2 and
``qam``) from ``tests/cases_1_4``. The copy's design ID is set to 0xD1E1,
so reads of ``ID`` are compared too. The check fails on a missing run, on a
control line that it cannot parse and on any ``CTRL`` write with bits 2 to
5 set. In the closing run m08, as beside the development run of run e03,
it compared 830,441
``core_clk`` and 155,711 ``ring_clk`` edges at the top and as many in each
slice over the 13 runs, with no difference.

``make check-lockstep-1_4-mutant`` runs ``workload`` on a copy of the 1.4
RTL whose ring output register loads in cycles where it accepts no word.
The check failed with 67,021 mismatches, the first at 446.25 ns on
``ring_out_data``, while the bench passed. Like the check of section 10 it
leaves scan mode out and shows equality on the inputs of these runs only.

12.4 Mutants
------------

The sign-off's mutant check of the 1.4 top draws its mutants from the RTL
of the top and its slices and runs the twelve runs and the extra bench on
each. In the closing run m08, as in the development run of run e03, it
caught 28 of 30 (93.3%, bar
85%) and 17 of 20 control mutants (85.0%, bar 70%), and the twelve runs
alone give the same figures. It set aside mutants 0 and 13 and control
mutants 94 and 100 by its rule on idle RAM pins, unused reads, word order
and scan mode, and drew others in their place. Every other mutant drawn
in the top's own modules was caught, two of them in the switch controller.

Every survivor lies in the slice RTL, which release 1.4 keeps, and each is
a survivor of the 1.2 top (section 10). They are 24 (``signs_agree`` of
``u_slice2`` never reset, the case of mutant 23 in section 9), 30 (an
accumulator bank of ``u_slice1`` never reset, which the reset probe of
``make bench-1_4`` catches), and the control mutants 96 (section 8.4), 102
(section 8.5) and 106 (section 8.1). No mutant of this run fell in the
start conditions of revertive switching and lockout, which the hand-made
mutants of section 12.1 cover. Coverage is 99.7% of lines and 98.6% of
branches with the extra bench, and 99.6% and 98.4% with the twelve runs
alone.

12.5 Checks of the change
-------------------------

Besides the sign-off, release 1.4 has the following checks of its own.

* ``make checks-1_4`` runs the four-state check, the latency check, flat
  timing on the sign-off's parasitics and the scan shift through every
  chain, on the 1.4 top with the 1.3 slice. Utilization is not checked
  again, since the change keeps every cell of the 1.3 top in place.
* ``make bench-1_4`` runs the extra bench on the RTL and the netlists, and
  the reset probe (section 12.2).
* ``make spare-report-1_4`` runs the spare report of section 11 on the
  changed top with the change's mapping, buffers and freed gates. It also
  lists the spares taken, the gates freed and tied again, the spares left,
  and those that a second change of this size would find within reach, and
  it fails on a spare of the change that is not wired in or a freed gate
  that is not tied low.
* ``make mask-list`` compares the GDS of the 1.3 top with that of the 1.4
  top layer by layer, lists the masks that change and fails on any
  difference outside the metal and via layers. ``make mask-list-fault``
  adds a box on Activ and one on GatPoly to a copy, which must fail with
  exit 1 and name both masks.
* ``make check-held-wires`` compares the routed DEF of the 1.3 top with
  that of the 1.4 top. It fails on any net whose pins did not change and
  whose wires did, on any changed clock net and on any changed special net,
  and exits with 2 on a file that it cannot read. ``make
  check-held-wires-fault`` moves one point of a routed signal net in a
  copy, which must fail with exit 1. The change rewired 58 nets, added 44
  and removed 8, and no other net moved.
* ``make check-lockstep-1_4`` and its mutant (section 12.3).

Where each check of release 1.4 runs is listed in the following table.

================================== =================================================
Where                              Checks
================================== =================================================
sign-off of the 1.4 top            the twelve runs on the RTL, the twelve runs on
                                   the synthesized and the routed netlist from
                                   random starts, mutants and coverage with the
                                   extra bench, equivalence with the synthesized
                                   netlist of the 1.4 RTL, the RTL check, the
                                   crossings in full, the frozen check against
                                   the routed 1.3 top, and every layout and timing
                                   check
sign-off of the 1.3 slice          as in section 11
``make checks-1_4``                four-state, latency, flat timing and scan shift
                                   on the 1.4 top with the 1.3 slice
``make bench-1_4``                 the extra bench on the 1.4 RTL, the synthesized
                                   and the final netlists; ``core_reset`` on the
                                   RTL with the reset probe
``make spare-report-1_4``          the spare report of the changed top, with the
                                   change
``make mask-list``,                the masks that change, and the list's fault
``make mask-list-fault``
``make check-held-wires``,         the held wires, and the check's fault
``make check-held-wires-fault``
``make check-lockstep-1_4``,       the 13 earlier runs on the 1.4 RTL beside the
``make check-lockstep-1_4-mutant`` 1.3 RTL, and the check's mutant
CI                                 lock, design, bench, mutants and coverage of the
                                   1.4 top and the 1.3 slice
================================== =================================================

12.6 CI and the sign-off targets
--------------------------------

CI runs the lock and design checks of every configuration, and the lock,
design, bench, mutant and coverage checks of the current release, the 1.4
top (``diveq_top_1_4``) and the 1.3 slice (``eq_slice_1_3``). It also runs
the checks of the placed slice, the equivalence of the placed slice with
its RTL, the early sign-off of both levels and the checks of the placed top.
The bench, mutants and coverage of the earlier configurations, whose
sources are frozen, are left to ``make signoff-all``, and so are the
layouts after placement, the whole sign-off and the project's own checks.
The CI summary names what it leaves out.

``make signoff`` signs off the current release, the 1.3 slice and the 1.4
top, and runs the checks of release 1.4 (section 12.5) with the spare
report and its faults of release 1.3. ``make signoff-all`` signs off all
eight configurations one at a time, each slice ahead of its top, and runs
the own checks of every release, ``make eco-bench``, ``make bench-1_2``,
``make bench-1_4`` and both lockstep checks.

12.7 Not run
------------

The following were not run for release 1.4.

* A two-MAC form of the new runs. ``make bench-macs2-1_2`` runs on the RTL
  of release 1.2 only.
* A lockstep check of the netlists, of scan mode or of any ``CTRL`` value
  with bits 2 to 5 set. The new function rests on the bench and on the
  sign-off's equivalence checks.
* The count probe of section 9 on the 1.4 RTL. It runs in ``make
  eco-bench`` on the RTL of release 1.1.
* The reset probe's mutant on the 1.4 RTL. ``make bench-1_2-probe-mutant``
  shows the probe failing on the 1.2 RTL, whose slice release 1.4 keeps,
  and neither sign-off target runs it.
* A ``CTRL`` write at the evaluation where the order of a lockout or
  preferred-branch change and a start is free (Interface, section 5).

13. Release 2.0
===============

Release 2.0 is verified by a bench and a reference model of its own,
``release_2_0/tb`` and ``release_2_0/model``, which started as those of
release 1.4 and follow section 12 of the specification. They were written
from the specification by an engineer who did not write the 2.0 RTL, and
the checks below read only the signals that the specification names in
section 12.7. The vector files are in ``tests/cases_2_0``, written by the
2.0 generator at a core period of 6,666 ps. Every run takes
``+period_ns=6.666``, which ``make bench-2_0`` passes and the sign-off
takes from the design's clock.

13.1 Runs of release 1.4
------------------------

Every run of release 1.4 runs on release 2.0, with the same seeds and
stimulus. The ring frames stand on the ring edges of a 6.666 ns core clock,
so stamps and expected values move with the period, and the changes that
section 12 of the specification makes are listed in the following table.

============== ================================================================
Run            Change
============== ================================================================
deskew         The largest delay is 509 in place of 254, and ``DESKEW0``
               written with 0x01FF reads 509.
snapshots      The shortest epoch is 10 symbols (``EPOCH`` 5 reads 10). The
               arms fall seven symbols into an epoch, one after the update
               round J + 6, and a tap result stands through two epochs of 64.
core_reset     The lone branches take 556 samples, past the 512 words of
               their FIFOs.
deskew_change  A forced crossfade ends at the 67th symbol of its stream.
limits         The switch is expected at symbol 3,803 in place of 3,802.
revert         The last fade of carrier 0 lasts 1,200 symbols in a stream of
               1,800, so that the standby, which trains one more symbol on
               faded decisions, converges again under it.
switch_counts  A swap counts at the evaluation after symbol n + 64. The reads
               after a swap wait 383 cycles for values 2 us old. Each raced
               ``CLEAR`` waits ahead of its ``FORCE`` for the round that gives
               its offset, so the run takes 284,433 cycles. A swap before the
               fifth core edge after word 3 must read 0, at the fifth 0 or 1,
               and later 1, and each carrier is raced at the fifth and the
               sixth edge.
ident          ``ID`` reads 0xD200.
============== ================================================================

A ``STATUS`` bit that changed in the last four evaluations is left
uncompared, where release 1.4 left three, since the rule n + 3 adds one.

13.2 New runs and views
-----------------------

The run ``deskew_deep`` (seed 117) is new. Branch 1 is held back by 285
samples (5.7 us) and branch 3 by 509, against 0 on their partners, and each
deep branch arrives as early as the delay and the skew allow together. Both
standby delays then move by one sample and back six times, with the changes
placed at every cycle of a symbol, and each stream shifts the two branches
of a carrier by 0 to 2 cycles, so the deep branch's writes meet the reads of
its oldest words at every cycle of a symbol. No overrun may be flagged.

The padded view builds a copy of the RTL with ``DECISION_PAD`` = 6 in the
top and ``LOOP_LATENCY`` = 13 in the slice, so that the decision loop runs at
its limit, and runs ``workload`` and ``snapshots`` on it against the
unpadded vector files (Specification, section 12.4).

13.3 FIFO read rules
--------------------

The constraints time the read of each deskew FIFO over two cycles. That
exception holds only under the rules of section 12.2 of the specification,
which the following checks assert in every run.

* ``fifo_check`` is bound to the model of the 512x32 macro. It fails on a
  port B read in the cycle after a read, and on a port A write of an
  address that port B read at either of the two edges before. It reads the
  macro's own pins, so it runs on the RTL and on the netlists.
* The read register check (``rtl_checks``, RTL only) requires
  ``read_load`` of every ``top_fifo_read`` to equal its ``read_enable`` two
  cycles earlier, so the read register loads on the second edge after each
  read and on no other.

13.4 Other assertions
---------------------

``rtl_checks`` also holds the following, in every run on the RTL.

* Evaluation timing (G-1): at each ``arrive`` of carrier c, for symbol m
  counted from core reset, at least m - 2 evaluations were registered before
  the edge at which the combiner sampled the state, so symbol m - 3 has been
  evaluated.
* Sign queue (G-2): in every slice, ``sign_count`` is not 0 in a cycle with
  ``sign_pop``.
* Bank SRAMs (G-2): in every slice, no SRAM has ``sram_read`` and
  ``sram_write`` in the same cycle.
* Configuration copy (W2-1): in every core cycle with ``config_busy_sync``
  and ``config_pending`` low, ``config_core`` equals ``config_ring``. It
  failed on a copy of the RTL that loads the copy one core cycle late, in
  ``workload`` and ``ring_reset``, which the bench passes otherwise, and on
  a core clock paused across a ring write.
* Tap SRAM access (F14, ``access_check``): with three MACs, every fetch,
  update and copy takes both SRAMs of a bank at the same word in the same
  cycle, and a snapshot readback reads one SRAM alone.

Each check prints ``CHECK PASS`` with its kind at the end of a run, and
``make bench-2_0`` fails a run that lacks any kind or prints an error. Each
check was seen to fail on bad input in a scratch bench: two reads in
consecutive cycles and a write to the address just read, a ``read_load``
one cycle early, an ``arrive`` for symbol 3 with no evaluation, a pop from
an empty queue, and a read and a write of ``u_bank1_a`` in one cycle. The
evaluation check also failed on the RTL with ``APPLY_SYMBOLS`` set to 2,
and the race rule of ``switch_counts`` failed with the evaluation at edge
13, where an earlier draft of the specification put it.

13.5 Where each run stands
--------------------------

The sign-off's bench takes the twelve runs of release 1.4's list
(``workload``, ``core_reset``, ``ring_reset``, ``snapshots``,
``force_reset``, ``limits``, ``slip``, ``deskew_change``, ``switch_counts``,
``revert``, ``lockout``, ``ident``), and its extra bench ``qam``,
``deskew``, ``ring_hold``, ``dead_branch`` and ``deskew_deep`` for coverage
and mutants. The checks of sections 13.3 and 13.4 are not in the
sign-off's bench. Where each part runs is listed in the following table.

================================== =================================================
Where                              Runs and checks
================================== =================================================
``make bench-2_0``                 all 17 runs on the RTL and the padded workload and
                                   snapshots, with every check of sections 13.3 and
                                   13.4
``make bench-2_0-netlists``        the five extra runs on the synthesized and the
                                   final netlists of both levels, with the FIFO check
``make cases-2_0-check``           the vector files written again and compared with
                                   ``tests/cases_2_0``
sign-off of both 2.0 levels        the twelve runs on the RTL and on the synthesized
                                   and final netlists, mutants and coverage with the
                                   extra bench
CI                                 lock, design, bench, mutants and coverage of both
                                   2.0 levels
================================== =================================================

13.6 Not run or not exact
-------------------------

* Three timing figures of the bench were measured on release 1.x at 7.5 ns
  and not measured again: the race window of a snapshot tap request (2.5
  cycles), the offset of the clear race and the offsets of the test-mode
  reset pulses.
* No two-MAC build, since release 2.0 has three MACs only.
* The overrun check refers to the FIFO instances of the top, so it runs on
  the RTL only and is not in the sign-off's files. After a delay change or
  a slip it skips the samples whose pointer it cannot place (two each in
  ``ring_reset``, ``slip`` and ``deskew_deep``).
* The model's window of three cycles round a send comes from the runs
  below, not from the specification.
* The three new runs count for the sign-off's coverage and mutants, not for
  its bench or gate-level checks, whose twelve runs are those of release
  1.4. ``make bench-2_0-netlists`` runs them on both netlists.

13.7 Overrun boundary
---------------------

The model counts a sample at its stamp against the pointers of the symbols
it has sent so far, and the top counts it two cycles later. Compared sample
by sample in ``deskew``, ``slip`` and ``deskew_deep``, the two counts agree,
or the model's is two words higher for a sample stamped up to three cycles
before the model sends a symbol, since the top has then already advanced
its pointer. The model therefore used to flag an overrun at the fill of the
whole FIFO, 512. It now flags at 511, as the specification and the RTL do,
and refuses a sample whose fill is 511 or 512 in that window, so its flag is
exact wherever it gives one. In ``deskew_deep`` the top's highest fill is
509 and the model's 510.

The run ``overrun`` fills branches 0 and 2 to 510 words with their partners
silent, so that no feeder starts, and then branch 0 alone to 511, once with
all delays at 0 and once with R of branch 0 starting at 40. The overrun
check of ``make bench-2_0`` judges the flags without the model. It counts W
at each FIFO's write port and R from the first read of each pair, decodes
the ring at the top's ports, and requires each overrun bit of a STATUS read
to be set where a sample at a fill of 511 or more set it more than 2 us
before, and clear where none can have. It passes every run. On a copy of the
RTL with the threshold at 512, and with the model's compare of those bits
taken out of the vectors, it failed at both reads after the 511th word, and
a threshold of 510 failed it the other way.

13.8 Survivors of the first full pass
-------------------------------------

The survivors of the sign-off's mutant check in run g06 are listed in the
following table with the test that now kills them or the reason that none
does. Each kill was shown on a mutated copy of the RTL, which fails the new
test and passes without it, and again by the sign-off's mutant check.

===== ==== ============================================ ============== ======================================
Level No.  Mutant                                       Verdict        Test or reason
===== ==== ============================================ ============== ======================================
slice 7    ``A_MEN`` of ``u_bank0_a`` stuck at 1        caught         tap access check, every run
slice 26   ``core_held`` never reset                    not caught     differs only when a reset is asserted
                                                                       less than a core period before a ring
                                                                       edge; no latency of "reads 0 in
                                                                       reset" is specified
slice 103  ``stream_valid`` stuck at 1                  not caught     no request can be pending by edge 10
                                                                       at the specification's clocks
slice 109  ``y_count != 0`` stuck at 1 in error_take    not caught     every decision comes 7 cycles after
                                                                       this slice's output; the lemma is
                                                                       proved, the miter undecided
top   5    ``!full_scale[branch_p]`` stuck at 1         caught         ``mse_restart``
top   18   4-QAM level of the own nearest point, Q of   caught         ``qam_fade``
           branch 1 of carrier 0
top   24   ``signs_agree`` of ``u_slice2`` never reset  equivalent     proved on ``slice_lms`` under the
                                                                       step bound (see below)
top   95   ``tap_command`` of ``u_slice1`` never reset  not caught     a reset that spans a clock edge
                                                                       clears it; a shorter pulse gives the
                                                                       reset values
top   101  ``readback_lane`` of ``u_slice2`` loaded in  not caught     differs only while ``TAP_STATUS``
           every cycle                                                 ready is 0, where the data are
                                                                       undefined
top   104  ``req_part == p`` stuck at 1 in the enables  caught         ``qam_fade`` with the tap access check
===== ==== ============================================ ============== ======================================

The equivalence checker was run on mutants 24 and 109 on four units, from
the whole slice down to the LMS with the filter's round control and the
top's decision chain, and ended undecided each time (exit 2 after 444 to
653 s; its bounded search found no difference for 109). Open tools then
stood in for it, in a scratch folder whose scripts are not committed. A
miter of ``slice_lms`` and its mutant, with the release parameters,
``scan_en`` at 0, the clock gates modelled as the kit's latch and moved onto
the clock as enables, and a generator that bounds the inputs by the
specification (sections 5.1 and 12.3), compared ``update_start``,
``swap_request``, ``update_taps`` and ``epochs`` in every cycle after one
reset:

* Mutant 24, with the step counter running 0 to 5 and ``round_active``
  loading only at the edge that closes step 5: ABC's ``dprove`` on the
  miter's AIGER found the networks equivalent in 137 s, after SymbiYosys's
  ``pdr`` had not decided. A later reset is not covered.
* Mutant 109, with ``output_load`` at least 6 cycles apart and
  ``dec_valid`` only 6 cycles after one: the miter stayed undecided at
  900 s in ``pdr`` and ``dprove``. The lemma that ``y_count`` is not 0
  whenever ``dec_valid_q`` is high was proved on the original (``pdr``,
  1 s), so the mutated term is 1 in every reachable state; the step from
  the lemma to equivalence is an argument, not a tool's result.

The same miters found a difference for ``signs_agree`` stuck at 1 (step 20
to 22) and for both mutants without their bounds, so they are seen to
catch one. No proof was tried for 103 and 95, which rest on the ratio of
the clocks and on the SRAM contents. Five survivors stay open as listed,
and 24 is equivalent under its bound. Mutant 5 is killed in one of six
reset phases of ``mse_restart`` only, so a change that moves the MSE's
power stage would need more phases.

13.9 Lockstep with the frozen RTL
---------------------------------

The power change of run g08 came after the freeze at 2c76893. ``make
check-lockstep-2_0`` runs the RTL with the frozen RTL, taken from the
repository by ``git show``, bound beside it under a prefix, over every 2.0
bench run and four runs with scan pulses. It compares every output of the
top on every edge of both clocks and the 61 changed registers at every core
edge, in every mode. It fails on a missing commit, on a run that compared no
edge and on any difference. ``make check-lockstep-2_0-mutant`` shows it
failing on three mutants: a ring output register that loads words it does
not accept, a read address gate without its load condition, seen only in
scan mode, and a target gate without ``pointer_loaded``, which the bench and
the port comparison pass and only the register comparison sees.

14. Release 2.1
===============

Release 2.1 is verified by the bench and model of release 2.0 with patches
of their own (``eco/metal/refresh/model.patch`` and ``bench.patch``) and a
patch that adds the period and capture benches (``period.patch``), applied
by make to a copy of the locked sources after the RTL patch. They follow
section 13 of the specification and section 7 of the interface, and were
written by engineers who did not write the RTL patch. The vector files of
the runs that read ``ID`` and of the new runs are in ``tests/cases_2_1``,
and the bench takes every other run from ``tests/cases_2_0``. ``make
cases-2_1-check`` writes every run again with the 2.1 model and compares it
with the folder that the bench reads it from.

14.1 Copy assertion
-------------------

The ``config`` check of ``rtl_checks`` takes the rule of section 13.3 with
exact edges. Outside a stop, the copy must equal the ring's configuration
from the first load or refresh with the synchronized flag low. After a
restart it must take the configuration at the edge that the rule gives:
the refresh at ((24 - p) mod 64) + 1, edge 3 after an arriving toggle, or
edge 1, 2 or 3 for a stop within a write. It also fails when the copy
changes at an edge whose cycle shows the flag high, when a toggle that
changed across a stop does not arrive at edge 2, and when after a core
reset the flag is not shown at edges 5 and 6 or the copy does not load at
edge 7. It reads the signals of section 13.7 of the specification.

14.2 New runs
-------------

The runs that stop ``core_clk`` are listed in the following table. A stop
is a control line of the vector file. The bench stops the clock there and
starts it again three ring edges after the ring is idle, with the phase of
the two clocks unchanged, so that the timing of the vectors holds.

=============== ======================================================================
Run             Stimulus and check
=============== ======================================================================
clock_stop      766 stops: before a write, within each of its four words, after the
                flag's fall and across several writes, restarted at all 64 phases;
                574 copies at the refresh, 128 at edge 3, 36 at edge 2 and 28 at
                edge 1. Delays written back just before and just after a refresh
                show at the ports which edge took the copy.
stop_force      ``CONV_THR`` 0x0080 to 0x0040 and then ``FORCE`` bit 0 in a stop, at
                each of the 64 phases, with symbols flowing: the request waits for
                the new threshold and no crossfade starts (H-2, case A).
stop_twice      ``FORCE`` bit 0 and ``CLEAR`` written twice in a stop: no request.
stop_ring_reset Commands written an odd number of times, then a ring reset with the
                clock running (no command) and with it stopped (each acts once, the
                reset values in the copy at edge 3, or at the refresh with no toggle).
stop_core_reset A core reset asserted in a stop, ``CTRL``, ``HOLDOFF`` and ``FORCE``
                written, released within the stop and 20 cycles after the start: the
                copy loads at edge 7 and the ``FORCE`` is discarded.
stop_commands   ``FORCE`` and ``CLEAR`` in both orders, ``FORCE`` 0x3 with ``SLIP``,
                ``SNAP`` and ``TAP_SEL`` twice, and reads in a stop, against the rows
                of interface section 7.2.
ident           ``ID`` reads 0xD201 (``limits`` also reads it).
=============== ======================================================================

``make bench-2_1`` runs the 20 runs of release 2.0 and the six new runs on
the patched RTL, with every check, and the padded workload and snapshots.
``make bench-2_1-on-2_0`` runs the new runs on the 2.0 RTL: ``clock_stop``,
``stop_force``, ``stop_twice``, ``stop_ring_reset`` and ``ident`` must fail
there, and ``stop_core_reset`` and ``stop_commands``, where release 2.0
acts in the same way, must pass. ``make bench-2_1-netlists`` runs the new
runs and the extra runs of 2.0 on the synthesized and final netlists.

14.3 Core period, torn copy and capture
---------------------------------------

``copy_timing_check`` is bound to the top's core bridge and to each slice's
crossing. It fails when an edge clocks a copy with the synchronized flag
low within 6.666 ns after a ring edge that changed the configuration.
``make bench-2_1-period`` writes ``DESKEW2`` 255 and 256 and each slice's
``EPOCH`` 256 and 255 by turns, 256 writes with the core clock's phase
swept across each, at the core periods of the following table. A late
synchronizer, forced in the bench, shows the flag at the third core edge
after it rises, the latest that the specification allows.

========= ============= ========= ==================================================
Period    Synchronizer  Expected  Latest copy with the flag low, from the change
========= ============= ========= ==================================================
6.666 ns  late          holds     -20.1 ns
13.3 ns   late          holds     -0.308 ns
13.3 ns   prompt        holds     -13.6 ns
17 ns     late          fires     +10.7 ns (13 of 32 offsets in each checker)
25 ns     late          fires     +34.6 ns (9 of 32 offsets)
25 ns     prompt        fires     +9.6 ns
========= ============= ========= ==================================================

Each run passes only with the expected outcome in all five checkers, so
the runs at 17 and 25 ns check that the stated rule is needed.

``make bench-2_1-torn`` runs the same writes on the final netlists of the
2.1 top and the 2.0 slice with the delays of their sign-off parasitics at
the slow corner, written as SDF without timing checks. At 25 ns a copy must
take a torn value in the top and in every slice, and at 13.3 ns none may.
On the 2.0 netlists at 25 ns every slice read ``EPOCH`` 256 to 255 as 0
and 255 to 256 as 511, and the 2.0 top never tore. On the routed 2.1 top,
read with its flow's parasitics before sign-off, ``DESKEW2`` 255 to 256
read 511 and 256 to 255 read 0.

``make bench-2_1-capture`` forces the scan-loaded state of review H-5
(phase 24, both synchronizer stages and ``config_pending`` at 0) onto the
cells and gives one capture pulse. The 108 copy flip-flops keep their state
on the 2.0 RTL and netlist and take the ring's configuration on the 2.1 RTL
and netlist. With the copy's gate forced open on 2.0 or closed on 2.1 the
expectation fails, as it must.

14.4 Lockstep with release 2.0 and mutants of the change
--------------------------------------------------------

``make check-lockstep-2_1`` runs the patched RTL beside the locked 2.0 RTL,
renamed under a prefix, over every 2.0 bench run on the 2.0 bench. It
compares the 7 outputs, 1,329 registers (16,703 bits, the slices' among
them) and the latched enables of 137 clock gates at every edge of both
clocks. The 2.0 copy is given ``ID`` 0xD201, and the 2.0 vectors' three
reads of it expect that value, so that only the ``ID`` is set aside: the
top node's read register holds the low byte of address 0x00 after every
frame to that address, a slice's too. Only the copy's gate may open more
often, and only with the flag low; a run must see at least one such
refresh. All 20 runs passed, with 1,044,825 core and 174,127 ring edges
compared. ``make check-lockstep-2_1-mutant`` shows the check failing on the
refresh and the toggle term without the flag's qualifier, seen by the gate
comparison alone, and on a read register change seen by the register
comparison alone. No run stops the clock or shifts scan here, since the
claim holds only in the functional mode with the clock running.

Mutants of the new terms, each in a hand copy of the patched RTL, were run
on the bench. The refresh at a wrong phase (25, 26, 28, 56, 16 and 8), the
phase term missing, inverted or always on, and the toggle term inverted
are killed at the ports by ``clock_stop``, and the toggle term missing by
``stop_force``. The flag's qualifier removed from the gate's enable alone
cannot be killed, since the copy loads only under the same qualifier. It
changes no register and no output, and the lockstep check's gate
comparison sees it.

14.5 Survivors of release 2.0
-----------------------------

The sign-off's mutant draw on the 2.1 top is that of the 2.0 top, and its
survivors are 24, 95 and 101 (run h02). ``make check-survivors`` proves
each survivor of release 2.0 but one equivalent to its unit under the
specification's bounds. The equivalence checker, given each unit and its
mutant without bounds, found them not equivalent in 0 to 3 s on
differences that the bounds exclude, and it takes no bounds, so open tools
stand in. Each proof is a miter of the unit and its mutant in which every
clock gate becomes an enable on one step clock, both clocks and the resets
are inputs under the stated bounds, and one ABC engine runs under a time
limit. A difference, a time-out or an undecided result fails. ``make
check-survivors-fault`` runs each proof with its bound removed, or with a
stronger mutant, and must find a difference in each. The results are listed
in the following table.

===== ==== ======================================== ========================================= ==================
Level No.  Mutant                                   Unit and bounds                           Result
===== ==== ======================================== ========================================= ==================
top   24   ``signs_agree[1]`` of ``u_slice2`` never slice_lms with the filter's step counter  equivalent, dprove
           reset                                    (section 5.1), resets at any cycle        41 s
slice 109  ``y_count != 0`` stuck at 1 in           slice_lms with outputs at least 6 cycles  equivalent, pdr
           error_take                               apart and each decision 6 cycles after    31 s, the lemma
                                                    one or never (5.1, 5.3, 12.3)             and 94 register
                                                                                              pairs asserted
slice 103  ``stream_valid`` stuck at 1              (a) ring node and crossing with at least  (a) pdr 0.2 s,
                                                    5 core edges a ring period: no tap        (b) dprove 3 s
                                                    command in the 9 core cycles after a
                                                    core reset; (b) slice_taps under (a)
top   95   ``tap_command`` of ``u_slice1`` never    (a) slice_lms: no update or swap for 24   (a) pdr 0.8 s,
           reset                                    cycles after a reset; (b) crossing and    (b) dprove 336 s
                                                    slice_taps with free core edges, test
                                                    pulses included
top   101  ``readback_lane`` of ``u_slice2`` loaded slice_taps, the tap value compared only   equivalent, dprove
           in every cycle                           while it stands (section 5.5)             1 s
slice 26   ``core_held`` sequence never reset       ring node and crossing, two clocks        difference at
                                                                                              frame 85; open
===== ==== ======================================== ========================================= ==================

The whole check took 437 s and its faults 86 s, on one thread a proof. The
proof of 24 is of the mutant as drawn, where section 13.8 proved a stronger
one, and covers later resets. The lemmas of 103 and 95 are proved
separately and feed each other's bounds. Values that the RTL leaves
undefined in unreachable branches are taken as 0 in both designs. The
proofs do not cover the padded loop, the netlists or a synchronizer's
metastability, and the lemma of 103 needs four core edges a ring period,
which the 13.3 ns period of section 13.6 does not give.

The counterexample of 26 is a test-mode core reset pulse between two ring
edges: the mutant keeps its old sequence number, the ring copies it, and
after a ring reset a ``SNAP`` with the same number reads 0 before its copy
is done. Directed runs in a scratch folder, not committed, showed that
release 2.0 itself fails that case without any pulse (design review Q-1),
and keeps ``SNAP`` armed with no copy made after a test-mode pulse between
ring edges (Q-2). Both contradict the interface's rules for ``SNAP``. The
slice is that of release 2.0 and keeps its layout, so both stay open, and
no run can kill 26 while they stand.

14.6 Not run or not exact
-------------------------

* The copy timing check measures its window from the ring edge at the
  clock ports. On the netlists with delays a copy tears when its core edge
  comes 1.1 to 1.6 ns before the ring edge at the ports, since the core
  clock reaches the copy later than the ring data. With the late
  synchronizer at 13.3 ns the last copy with the flag low comes 0.1 to
  0.3 ns before the change at the ports. That it cannot tear there is an
  argument: a synchronizer captures late only when the flag reaches it
  near a core edge, and a tear would then need a flag path 13.4 ns longer
  than the data path, where both are bounded by 6.666 ns. No run shows it.
* The torn run reads SDF without timing checks, and four entries of the
  top's SDF were not applied.
* The capture run forces the scan-loaded state onto the cells; no pattern
  is shifted in. The scan shift simulation of the 2.1 top runs in the own
  checks.
* Edge 5 of a command is not observed; the bench sees the toggle's arrival
  at edge 2 and the outcome at the ports. The model refuses, rather than
  guesses, a slice command written once with the clock stopped, core reads
  during a stopped core reset and reads with the clock stopped while
  symbols flow.
* The FIFO and overrun checks count time in nanoseconds, so across a stop
  they cannot see a rule broken, though they cannot fail falsely.
* The lockstep check with release 2.0 keeps the clock running and leaves
  out scan, the SRAM contents and the netlists.
* No mutant of the sign-off's draw falls on the new enable terms; the hand
  mutants of section 14.4 cover them.
* A clock that starts during a ring write is not supported and not run.

15. Release 2.2
===============

Release 2.2 is verified by a bench and a reference model of its own,
``release_2_2/tb`` and ``release_2_2/model``. They started as those of
release 2.1, the locked 2.0 sources with the model, bench and period
patches of section 14 applied, and were changed from section 14 of the
specification and section 8 of the interface. The bench reads all runs
from ``tests/cases_2_2``, which the 2.2 generator writes at a core period
of 6,666 ps, and each run takes ``+period_ns=6.666``. ``make
cases-2_2-check`` writes all 32 runs again with the 2.2 model and compares
them with that folder.

15.1 Model and vector files
---------------------------

The model follows the feeder's start of section 14.2 of the specification,
the fast average and the standby hold of section 14.3, and the request
channel and core-running flag of section 14.4. Five points that the model
needed were settled in the specification before the vectors were written:

* the edges of the start in test mode, where the synchronizers are
  bypassed (section 14.2),
* the latency bound of 31 cycles from the west port to the east port
  (section 14.2),
* the hold found after a swap, which applies to the branch that is the
  standby at symbol n + 3 (section 14.3),
* the window after a core reset's release in which core values read 0,
  at most 400 ns (section 14.4),
* the signals that the bench observes (section 14.6).

The model refuses a start whose first pair would change if the earliest
start moved by one edge either way. The stimulus builder therefore delays
the samples of a stream that meets a start by up to 11 cycles after the
first sample of each branch, so that the start keeps its first pair.

The vector files gain the two items listed in the following table.

=================== ============================================================
Item                Content
=================== ============================================================
``ready0.hex``,     one line a symbol, in the order of ``sym0.hex`` and
``ready1.hex``      ``sym1.hex``, holding the cycle stamp of the west port
                    sample that completed the symbol's pair on both branches
                    (``feed_start`` only)
operation 15        core reset pulse in the functional mode, with its width in
                    the data field and its start after the reset lines change
                    for the stamped cycle in the mask field, both in ps. The
                    core leaves reset as after a release stamped with the first
                    core edge after the pulse, and the pulse keeps 1 ns from
                    every core edge.
=================== ============================================================

15.2 Earlier runs
-----------------

The 26 runs of releases 2.0 and 2.1 keep their seeds and their purpose.
Ten of them are those of release 2.1 byte for byte: ``clock_stop``,
``deskew``, ``deskew_change``, ``deskew_deep``, ``overrun``, ``qam``,
``qam_fade``, ``stop_commands``, ``stop_core_reset`` and ``stop_twice``.
The others change for the reasons listed in the following table.

=============================================== ================================================
Reason                                          Runs
=============================================== ================================================
Pairs completed before a start are skipped.     ``core_reset``, ``dead_branch``,
The start guard of section 15.1 delays the      ``force_reset``, ``limits``, ``mse_restart``,
samples after a reset by up to 11 cycles.       ``snapshots``, ``switch_counts``
The standby is held while the active's fast     ``lockout``, ``revert``, ``ring_reset``,
average exceeds ``FADE_THR``, which changes its ``stop_force``, ``stop_ring_reset``,
training and its figure.                        ``workload``, and the figures read in most runs
                                                with switches
``TAP_STATUS`` reads ready 0 after a reset of   every run that reads ``TAP_STATUS`` after a
either domain until a request written after it  reset with no later request
is served, and is compared in all 16 bits.
``ID`` reads 0xD202 at the top and 0xE202 at    ``ident``, ``limits``, ``ring_reset``
every slice.
=============================================== ================================================

Two runs also change their stimulus. In ``limits`` the returning main path
of the second segment has a gain of 0.285 in place of 0.28, so that the
centre tap of slice 0 still settles just inside -2048 after the new start.
In ``revert`` ``HOLDOFF`` is 0x1A in place of 0x08. With the standby held
on the fast average, the switch away from the fading branch comes earlier
and leaves that branch as the standby while it is still faded. With a
hold-off of 0x08 its return then waited for its convergence rather than for
the hold-off, which the run is meant to show.

15.3 New runs
-------------

The new runs are listed in the following table. Each fails on release 2.1
(section 15.5).

================ ==== ===============================================================
Run              Seed Stimulus and check
================ ==== ===============================================================
feed_start       127  All four branches at full rate, aligned within each carrier,
                      ``CONV_THR`` 0 and all delays 0, running on through a core
                      reset and its release. ``DESKEW1`` and ``DESKEW3`` are then
                      written to 509 in traffic, and ``STATUS`` is read 3,000
                      cycles later. The same follows a second core reset, with the
                      delays back at 0 and written to 495. The first symbol after
                      each reset must come from the newest pair, and the latency
                      of each symbol is checked.
sudden_loss      128  1024-QAM points on both branches of carrier 0 with at most
                      one LSB of noise, ``CONV_THR`` 0x0300 and ``FADE_THR``
                      0x0700. With ``LEAK`` 10 and ``HOLDOFF`` 0 all samples of
                      branch 0 become 0 after 40,000 cycles. After a core reset,
                      with ``LEAK`` 11 and ``HOLDOFF`` 254, a forced switch moves
                      the carrier to branch 1, whose samples become 0 from the
                      eighth symbol after the swap, so that the fade switch back
                      waits for the whole hold-off. Each fade switch must end
                      within 50,000 cycles of the first faded sample.
snap_ring_reset  129  ``EPOCH`` 12 on all slices and ``SNAP`` 7 on slice 0,
                      copied, then a ring reset of 24 core cycles with the core
                      running, which returns ``EPOCH`` to 256. ``SNAP`` 6 written
                      after it must read 6 at six reads 2 us apart and 0 once its
                      copy is done.
tap_ring_reset   130  ``EPOCH`` 40 and ``STEP`` 4, then ``SNAP`` 1 on slice 0,
                      copied, the streams stopped while the bank of slot 1 is
                      active, and two working-set reads. After a ring reset,
                      ``TAP_SEL`` 0x0801 written twice must read ``TAP_STATUS``
                      0x8000 until the streams resume and a swap serves it.
short_core_reset 131  ``SNAP`` 3, 8 and 4 on slices 0 to 2 before each of 12 core
                      reset pulses of 5 to 9 ns in the functional mode, at phases
                      spread over the ``ring_clk`` period. ``SNAP`` must read 0 on
                      each slice 600 cycles after each pulse, and no copy may be
                      made at the next epoch end.
snap_wrap        132  On slice 0, ``SNAP`` 3 and 5 copied, six ``SNAP`` 0 that report
                      nothing, then ``SNAP`` 2, which must read 2 until its copy; the
                      same count of ``TAP_SEL`` requests for a slot that waits. On
                      slice 1, ``SNAP`` 7 copied, one ``SNAP`` 0, then ``SNAP`` 4.
                      Added after run j03 against the mutant survivors 101 of both
                      levels, whose sequence numbers repeat after 7 and after 2
                      requests; each, applied by hand to a copy of the RTL, fails it.
                      It passes on release 2.1, whose numbering is the same.
ident                 ``ID`` reads 0xD202 at the top and 0xE202 at every slice.
================ ==== ===============================================================

The figures of the new runs on the 2.2 RTL are listed in the following
table.

================ ====================================================== =================================
Run              Figure                                                 Source
================ ====================================================== =================================
feed_start       latency at most 29 cycles against the limit of 30, no  development bench runs of commit
                 overrun bit set                                        c71b3ba
sudden_loss      switches end 3,322 cycles (``LEAK`` 10, ``HOLDOFF``    development bench runs of commit
                 0) and 24,755 cycles (``LEAK`` 11, ``HOLDOFF`` 254)    c71b3ba
                 after the first faded sample
short_core_reset 12 pulses of 5 to 9 ns at spread ``ring_clk`` phases,  development bench runs of commit
                 ``SNAP`` read 0 on all three slices after each         c71b3ba
================ ====================================================== =================================

Both switches of ``sudden_loss`` lie within the bound of 38,889 cycles of
section 14.3 of the specification. Findings Q-1 and Q-2 of the design
review, which section 14.5 left open, are closed in release 2.2.
``snap_ring_reset`` covers Q-1, and ``short_core_reset`` covers Q-2 with
pulses in the functional mode. Survivor 26 of section 14.5 kept the held
sequence number through a core reset. The 2.2 slice keeps all its held
values through a core reset by design (Specification, section 14.4), and
the survivors of its own mutant draw come from its sign-off (run j03):
slice 90, 101, 104 and 110, top 24, 94, 100 and 101. The run ``snap_wrap``
kills both 101s. Slice 104 and 110 and top 24 are the mutants 103, 109 and
24 of release 2.0 on code that 2.2 keeps, proved equivalent under the
specification's bounds at commit 9ec6afd (section 14.5) and not proved
again on 2.2. Slice 90 and top 94 leave a register without its reset that
is loaded in every cycle, or whose first value the core's discard window
after a reset absorbs, and top 100 loads a lane register in every cycle
that is read only after an issue. They are argued equivalent at the ports,
not proved.
In the closing run m11, with ``snap_wrap`` in the bench, the survivors are
slice 90, 104 and 110 and top 0, 4, 24, 94 and 100. Top 0 leaves the tap
request's slot register without its reset; it is loaded with every request
before it is read, and is argued equivalent as 90 and 94 are. Top 4 keeps
the fast average's update in a cycle in which a full-scale set of the
average should drop it; the fast figure is not read over the ring and acts
only through the hold condition, and no run sets a delay in the three
symbols round an evaluation at which the fast figure crosses ``FADE_THR``.
It has no killing test and no proof.

15.4 New checks
---------------

The bench of release 2.2 adds the following checks.

* Latency. In a run with ``ready<c>.hex``, a soft symbol must leave the
  east port within 30 cycles of the stamp of the sample that completed
  its pair. The run prints ``FIGURE latency_max``. The limit takes 8
  cycles to the slice, 17 to the filter output and 5 to the east port, and
  leaves out the edge of the slice's input register, which takes the
  feeder's sample valid one edge after the feeder: the bound of
  Specification, section 14.2, is 31 cycles. The check therefore binds
  more tightly than the bound, and ``feed_start`` meets it at 29.
* Switch limit. A marked switch must end within 50,000 cycles of its
  trigger, and the bench fails the run as soon as one is later.
* Start rule of the overrun check. At each carrier's first read after a
  start, both branches must start the same even number of words past
  C - D, and the branch that completed the pair last may hold at most four
  words unread (three, and one written by the first read).
* Held copy. The torn copy of section 14.4 of the specification, a ring
  edge that copies a held core word while it changes, cannot be shown in a
  zero-delay simulation. The copy timing check of section 14.3 is
  therefore also bound to the top's ring node and to each slice's, with the
  held core values as its source and the node's synchronized ``core_busy``
  as its flag. It fails on a ring edge that copies with the flag low within
  6.666 ns after a held word changed.

``make bench-2_2`` requires the check kinds of sections 13.3 and 13.4, the
copy timing check of section 14.3 and the held copy check in each run.
Each new check was seen to fail on bad input, as the following table
lists.

============================ ============================================ =====================================
Check                        Bad input                                    Outcome
============================ ============================================ =====================================
latency                      ready stamps 10 cycles early                 fails
switch limit                 limit set to 20,000 cycles                   fails
``cases-2_2-check``          one line of a vector file altered            fails on the difference
start rule                   the 2.1 RTL in ``feed_start``                21 words unread at each carrier's
                                                                          start
held copy                    the 2.1 RTL with the 2.0 vectors of          fires at all five nodes, a ring copy
                             ``snapshots``                                3.55 ns after a core reset cleared
                                                                          the held values
============================ ============================================ =====================================

On the 2.2 RTL the nearest copy after a change of a held word came 93.3 ns
later, at the top and at each slice, in ``limits`` (development bench
runs of commit c71b3ba).

15.5 Runs on release 2.1
------------------------

``make bench-2_2-on-2_1`` applies the RTL patch of release 2.1 to a copy
of the locked 2.0 RTL in the build and runs ``ident``, the five new runs
and three runs whose vectors release 2.2 leaves as they were. A new run
that passes there fails the target, and so does an unchanged run that
fails. The outcomes are listed in the following table (development bench
runs of commit c71b3ba).

================ ======== ==================================================================
Run              Expected Outcome on the 2.1 RTL
================ ======== ==================================================================
ident            fails    ``ID`` reads 0xD201, expected 0xD202
feed_start       fails    the first symbols after the reset come from an older pair, and
                          the start rule reports 21 words unread at each carrier's start
sudden_loss      fails    no crossfade
snap_ring_reset  fails    ``SNAP`` reads 0x0000, expected 0x0006
tap_ring_reset   fails    ``TAP_STATUS`` reads 0x8001, expected 0x8000
short_core_reset fails    ``SNAP`` reads 0x0003, expected 0x0000
qam              passes   passes with all checks
deskew_deep      passes   passes with all checks
clock_stop       passes   passes with all checks
================ ======== ==================================================================

15.6 Where each run stands
--------------------------

The sign-off's bench of both 2.2 levels takes the twelve runs of release
2.0 from the 2.2 vectors. Its extra bench, for coverage and mutants, takes
the other eight runs of release 2.0, the six runs of release 2.1 that stop
the clock and the five new runs. Where each part runs is listed in the
following table.

================================== =================================================
Where                              Runs and checks
================================== =================================================
``make bench-2_2``                 all 32 runs on the RTL and the padded
                                   ``workload`` and ``snapshots`` (``DECISION_PAD``
                                   6), with the checks of sections 13.3, 13.4,
                                   14.1, 14.3 and 15.4
``make bench-2_2-on-2_1``          the runs of section 15.5 on the 2.1 RTL
``make cases-2_2-check``           the vector files written again and compared with
                                   ``tests/cases_2_2``
``make bench-2_2-netlists``        the eight extra runs of release 2.0, ``ident``,
                                   the six runs that stop the clock and the five
                                   new runs on the synthesized and final netlists
                                   of both levels, with the FIFO check
sign-off of both 2.2 levels        the twelve runs on the RTL and on the synthesized
                                   and final netlists, mutants and coverage with the
                                   extra bench
CI                                 ``cases-2_2-check`` and ``bench-2_2``, and the
                                   lock, design, bench, mutants and coverage of
                                   both 2.2 levels
================================== =================================================

In the development bench runs of commit c71b3ba, the 31 runs on the RTL and
the 2 on the padded view passed in 101 s, and ``cases-2_2-check`` wrote all
31 runs identically. In the development run j03 the extra runs passed on
the synthesized and final netlists of both levels, 40 of 40.

The targets of sections 6 and 9 to 12, and those of section 14
(``bench-2_1`` and its period, torn-copy and capture forms,
``check-lockstep-2_1`` and ``check-survivors``), are outside the build from
release 2.2 on and run at commit 9ec6afd. The targets of section 13 remain.

15.7 Not run or not exact
-------------------------

* The model cannot decide the overrun flag of a branch whose delay was
  written in traffic near the limit. In ``feed_start`` the flags of the
  branches written to 509 are therefore masked, and the overrun check
  judges them against the FIFO pointers (the fill reached 510 with no
  flag). At 495 they are compared exactly.
* The 12-bit wait limit of section 14.2 of the specification (more than
  2,047 samples before the start) is not modelled, and no run comes near
  it.
* The period, torn-copy and capture benches of section 14.3 were not
  carried to release 2.2 and were not run on it. The 2.2 bridge keeps the
  copy rule of section 13.2 of the specification, and the copy timing
  check runs at 6.666 ns only.
* The lockstep check and the survivor proofs of sections 14.4 and 14.5
  were not run on release 2.2.
* The held copy check measures the distance of a copy from a change in a
  simulation without delays. No run shows the torn copy itself on a
  netlist.
* No run places a pair's completion within one edge of the earliest start,
  since the model refuses such a start.
* The sign-off of run j03 ran the five new runs in its bench, coverage and
  mutant checks, and they passed; ``snap_wrap`` came after it and runs in
  the closing run.
* The sequence numbers of ``SNAP`` and ``TAP_SEL`` repeat after 15
  requests, so fifteen requests in a row that report nothing (such as
  ``SNAP`` 0) can make the next read as done at once. No run makes more
  than seven in a row.

16. Release 2.3
===============

Release 2.3 is verified by a bench and a reference model of its own,
``release_2_3/tb`` and ``release_2_3/model``, started as copies of those of
release 2.2 and changed from section 15 of the specification by engineers
who had not written the RTL. The bench reads all runs from
``tests/cases_2_3``, and ``make cases-2_3-check`` writes all 35 runs again
with the 2.3 model and compares them with that folder. The slice is that
of release 2.2, so its sign-off, benches and mutants are those of section
15.

16.1 Model
----------

The model holds a branch by the other branch's flag and weight (section
15.2 of the specification), refuses a start whose standby has its fast
figure above ``FADE_THR`` and makes a standby delay wait out the edges of
an evaluation (section 15.3). It writes the hold of every symbol and branch
as ``hold0.hex`` and ``hold1.hex``. To aim a delay at a starting
evaluation to the cycle, it takes two timings measured in simulation
rather than given by the specification: the state register edge of an
evaluation falls 37 to 42 cycles after the sample that completes the
symbol's pair, and a delay reaches the feeder no earlier than two cycles
after the third core edge that follows the ring edge at which the busy
flag falls. A write that these do not place on one side of an evaluation
is refused. Of the 2.2 runs, only ``ident``, ``limits``, ``lockout``,
``revert``, ``sudden_loss``, ``stop_ring_reset`` and ``workload`` have new
vectors, by the identifier and by the holds around swaps and at k = 64.

16.2 New runs and checks
------------------------

The new runs are listed in the following table. Each fails on the 2.2 RTL.

================ ===============================================================
Run              Content
================ ===============================================================
target_fade      A forced crossfade on carrier 0 and a revertive one on carrier
                 1, 1024-QAM, ``LEAK`` 11, ``CONV_THR`` 32 above the standby's
                 figure, ``HOLDOFF`` 1. Each target dies from the symbol with
                 k = 1. The old active is held 7 symbols after the target's
                 first faded pair and stays held until the switch back.
dead_standby     Both standbys die at ``LEAK`` 11, and a ``FORCE`` reaches the
                 core 20 symbols later, while the slow figures still read
                 converged. Carrier 0's request is dropped at FORCE_TIMEOUT;
                 carrier 1's branch recovers and its crossfade starts after it.
delay_at_start   24 ``DESKEW`` writes for the standby aimed at forced starts and
                 12 at evaluations that start nothing, each trial after a core
                 reset, with ``CONV_THR`` at 0.
================ ===============================================================

The bench adds two checks and corrects one.

* Hold. ``hold_check.sv`` compares ``dec_hold`` of every decision of both
  carriers with the model's hold. It fails on the 2.2 RTL in
  ``dead_branch``, on one flipped hold bit in a copy of ``qam``, and as
  ``CHECK FAIL hold`` when the hold files are missing.
* Restart. ``restart_check.sv`` fails a run when a feeder's MSE restart of
  a branch comes at either edge of an evaluation of its carrier or while
  its crossfade runs, and when no evaluation is seen. On the 2.2 RTL it
  fails ``mse_restart`` (2 of 6 restarts at an edge) and ``delay_at_start``
  (15 of the 24 aimed writes and 4 of the 12 idle ones). The crossfade
  clause was seen failing only on a copy with its crossfade input inverted,
  since no RTL restarts inside a crossfade.
* Latency. The limit is 31 cycles, 8 from the west port register to the
  feeder's sample valid, 1 to the slice's input register, 17 to the filter
  output and 5 to the east port (section 14.2 of the specification). It
  was seen failing on ready stamps moved by three cycles.

A switch mark can now pass over crossfade ends, so that the switch time of
``target_fade`` runs to the switch back and not to the forced crossfade's
own end.

16.3 Where each run stands
--------------------------

Where each part runs is listed in the following table.

================================== =================================================
Where                              Runs and checks
================================== =================================================
``make bench-2_3``                 all 35 runs on the RTL and the padded
                                   ``workload`` and ``snapshots``, with the checks
                                   of sections 13.3, 13.4, 14.1, 14.3, 15.4 and 16.2
``make bench-2_3-on-2_2``          ``ident``, the three new runs, ``dead_branch``
                                   and ``mse_restart`` must fail on the 2.2 RTL,
                                   and ``qam``, ``deskew_deep``, ``clock_stop`` and
                                   ``snap_wrap`` must pass there
``make cases-2_3-check``           the vector files written again and compared with
                                   ``tests/cases_2_3``
``make bench-2_3-netlists``        the extra runs of 2.0, ``ident`` and the runs of
                                   releases 2.1 to 2.3 on the synthesized and final
                                   netlists of the 2.3 top with the 2.2 slice
sign-off of the 2.3 top            the twelve runs of release 2.0 on the RTL and the
                                   netlists; mutants and coverage with the extra
                                   bench, which adds the three new runs
CI                                 ``cases-2_3-check`` and ``bench-2_3``, and the
                                   lock, design, bench, mutants and coverage of the
                                   2.2 slice and the 2.3 top
================================== =================================================

In the development bench runs of commit 1426309, ``cases-2_3-check`` wrote
all 35 runs identically, ``bench-2_3`` passed 37 of 37 and
``bench-2_3-on-2_2`` ended 10 of 10 runs as they must. Off the repository,
``target_fade``'s 2.2 vectors with a longer tail made the 2.2 RTL miss the
50,000 cycles (no switch back within 50,000 cycles of the trigger at cycle
50,771), while the 2.3 RTL switched back after 2,911 cycles. Of 20 settle
lengths tried there, only that one made 2.2 miss; the other 19 switched
back within 25,000 to 44,000 cycles.

In the development run n03 the top's sign-off passed mutants at 90.0%
(all) and 80.0% (control) and coverage at 99.6% of lines and 97.6% of
branches by the design's own bench. Its three survivors, 24, 94 and 100,
lie in the slice's code, which release 2.3 does not change, and keep what
section 15.3 gives for them: 24 proved equivalent on release 2.0 at commit
9ec6afd, 94 and 100 argued equivalent at the ports. No survivor lies in
the top's own code, where the draw of release 2.2 left 0 and 4.

16.4 Not run or not exact
-------------------------

The 12-cycle margin that the model keeps after a swap for a delay that
waited for it is chosen, not measured. The fast-figure refusal of section
15.3 is run for forced starts only; fade-triggered and revertive starts
share its code in the model. A late loss of a crossfade's target, whose
hold applies after the swap, has no run of its own (design review U-4).
The committed ``target_fade`` fails on 2.2 at its first wrong soft symbol,
so the miss of 50,000 cycles is shown only off the repository.

17. Release 2.4
===============

Release 2.4 is verified by a bench and a reference model of its own,
``release_2_4/tb`` and ``release_2_4/model``, started as copies of those of
release 2.3 and changed from section 16 of the specification by engineers
who had not written the RTL. The bench reads all runs from
``tests/cases_2_4``, and ``make cases-2_4-check`` writes all 37 runs again
with the 2.4 model and compares them with that folder. The model keeps no
sequence numbers. Its rule, that ``SNAP`` reads the armed slot until the
copy and ``TAP_STATUS.ready`` reads 0 until the request is served, already
states the mended behaviour. Of the 35 runs of release 2.3, only
``ident``, ``limits`` and ``ring_reset`` have new vectors, by the
identifiers.

17.1 New runs and checks
------------------------

The new runs are listed in the following table. Each fails on the 2.3 RTL
at the fifteenth write of every slice, and on no other read.

================ ===============================================================
Run              Content
================ ===============================================================
snap_unreported  Every slice copies slot 1, the streams stop, and each slice in
                 turn takes ``SNAP`` 2 fifteen times, each write followed by a
                 read that must give 2. Slot 2 is copied once the streams
                 resume.
tap_unreported   ``STEP`` 4, slot 1 copied and in the active bank of every
                 slice when the streams stop. A working-set read is served,
                 then each slice takes ``TAP_SEL`` 0x0801 fifteen times, each
                 followed by a read of ``TAP_STATUS`` that must give 0x8000.
                 A swap serves the last request once the streams resume.
================ ===============================================================

The random request check, ``release_2_4/tb/request_check_tb.sv``, drives
one slice alone with random ``SNAP`` and ``TAP_SEL`` writes and reads,
stops of the samples, ring resets of 1 to 300 cycles and core resets, and
judges every reading against the requests that the core has taken and
served, seen on its internal signals, and not against the numbers. A
``SNAP`` that reads 0 or a ``TAP_STATUS`` that reads ready before the
request is served fails the run, and so does a request still waiting 3 us
after it was served, or a run that judged nothing. Its burst case runs the
core at 13.3 ns, the longest period allowed during ring writes, and writes
``SNAP`` back to back from just before each of 128 copy starts, across
every frame phase and every even phase of the held word's load, until the
write that takes the copied request's number. ``make check-requests-2_4``
runs 12 fixed seeds of 5,000 operations and the burst on the 2.4 RTL, and
``make check-requests-2_4-on-2_3`` runs them on the 2.3 RTL, where every
seed and the burst must fail with a reading of done before the serve.

In the development run q04 the seeds made 1,880,944 checks
over 46,359 ``SNAP`` and 46,455 ``TAP_SEL`` requests, with 1,208 and 106
skips of the reported number, 1,815 ring resets and 1,219 core resets, and
passed. On the 2.3 RTL every seed failed (12 to 31 early ``SNAP``
readings and 4 to 16 early ready readings a seed), and the burst read done
128 times. The check was also seen failing on a ring node that compares
against the next number (stuck readings on every seed) and on empty runs.

The layout check ``checks/topmetal2_rules.py`` measures the kit's
recommended rule TM2.bR on the top's stream, which holds the slices'
streams: beside a TopMetal2 line wider than 5.0 um, over a parallel run of
more than 50 um, the space must be 5.0 um. The sign-off's rule check does
not report this rule, and the kit's own rule deck gave no marker for it on
a top with straps 3.0 um apart (run r01), so the check measures the rule
with the layout library's region operations, with the values and layer
numbers read from the kit's rule deck files. It fails on any marker, and
on a missing kit file, rule value, layout, top cell or TopMetal2 layer.
``make check-topmetal2-cases`` first runs it on seven streams of two
lines, which put the width, the space and the run of the rule each on
both sides of its bound, and stops where a verdict differs; it was seen
stopping on a copy of the check without its test of the wide part and on
one with the run's bound lowered. On the top of release 2.0 the check
finds 25 markers, one between the straps of every TopMetal2 pair, and on
the 2.4 top none (runs r01 and r02).

17.2 Where each run stands
--------------------------

Where each part runs is listed in the following table.

================================== =================================================
Where                              Runs and checks
================================== =================================================
``make bench-2_4``                 all 37 runs on the RTL, and ``workload``,
                                   ``snapshots`` and the two new runs on the padded
                                   view, with the checks of section 16.2
``make bench-2_4-on-2_3``          ``ident``, ``ring_reset`` and the two new runs
                                   must fail on the 2.3 RTL, and ``qam``,
                                   ``snapshots``, ``tap_ring_reset`` and
                                   ``snap_wrap`` must pass there
``make cases-2_4-check``           the vector files written again and compared with
                                   ``tests/cases_2_4``
``make bench-2_4-netlists``        the netlist runs of release 2.3 and the two new
                                   runs on the synthesized and final netlists of
                                   both 2.4 levels
``make check-requests-2_4``,       the random request check and its burst on the
``check-requests-2_4-on-2_3``      2.4 and 2.3 slices, in the own checks of 2.4
``make check-topmetal2-cases``,    the rule TM2.bR on its seven cases and on the
``check-topmetal2-2_4``            2.4 top's stream, in the own checks of 2.4
sign-off of both 2.4 levels        the twelve runs of release 2.0 on the RTL and the
                                   netlists; mutants and coverage with the extra
                                   bench, which adds the runs of 2.1 to 2.4
CI                                 ``cases-2_4-check``, ``bench-2_4`` and
                                   ``check-requests-2_4``, and the lock, design,
                                   bench, mutants and coverage of both 2.4 levels
================================== =================================================

At commit 4464b7c ``cases-2_4-check`` wrote all 37 runs identically and
``bench-2_4-on-2_3`` ended 8 of 8 runs as they must. In run q04
``bench-2_4`` passed 41 of 41 and ``bench-2_4-netlists`` 50 of 50.

17.3 Mutants
------------

The slice's sign-off draws its mutants anew for the changed source. Its
control survivors are 90, 103 and 110, the survivors of release 2.2 under
new numbers, and 107, bit 3 of the increment in ``next_seq`` stuck at 1
for ``snap_seq``, which makes the ``SNAP`` numbers come round after six or
seven requests. The skip of the reported number hides that from every run
of the bench, which writes requests no faster than the core reports them.
The burst case of the request check kills it at a core period of 13.3 ns:
on a copy of the ring node with the mutant, 61 of 119 trials issued the
copied request's number before its report reached the ring, and ``SNAP``
read done 67 times. At 6.666 ns the report lands within 700 ns, before the
number comes round, and the mutant survives the burst too. The sign-off
runs the design's own bench alone, so it still lists 107.

17.4 Not run or not exact
-------------------------

Each ``TAP_STATUS`` read of ``tap_unreported`` falls about 420 cycles after
its write, the gap at which the model takes a core value as settled, and
not 100. ``TAP_I`` is not read while a request waits, since the model
gives it no value there. The samples of all four branches are aligned, so
every slice holds slot 1 in its active bank when the streams stop, and no
run has a slice whose slot is in the idle bank. The request check reads
the slice's internal signals and runs on the RTL only, and its limit of 3
us for a stuck reading is chosen, not derived. The outcome with
``core_clk`` stopped (design review Y-1) was shown only by a simulation
off the repository; no run of the bench stops the clock across 14 writes.
