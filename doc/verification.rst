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
delays. One kind of write is placed against the crossing on purpose: a
``STEP`` or ``EPOCH`` write whose register changes just before the first
symbol of an epoch reaches the slice. The busy flag then still stands, so
that epoch must take the old value. The stream after such a write starts 12
cycles before the register change, which brings the symbol to the slice about
a cycle before the change. Its round then starts at most seven cycles after
the change, well inside the two ring cycles (about eleven core cycles) for
which the flag still stands.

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

    FIGURE kbaud_min N
    FIGURE switch_cycles_max N

``kbaud_min`` is the lower of the two carriers' symbol rates on the east
port inside the rate window, in kbaud, from the measured clock period.
``switch_cycles_max`` is the largest number of cycles from a marked trigger
to the east-port symbol that ends the same carrier's next switch.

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
                 on every slice; results that stand through later updates;
                 SNAP disarmed by a core reset, a ring reset and both in turn;
                 an EPOCH write that meets the first symbol of an epoch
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
================ ================================================================
