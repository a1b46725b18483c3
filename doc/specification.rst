.. ==========================================================================
.. specification.rst : diversity equalizer and hitless switch specification
.. ==========================================================================

==========================================================
Diversity Equalizer and Hitless Switch: Specification
==========================================================

1. Design
=========

The design equalizes the four receive branches of a dual-carrier microwave
backhaul link and switches each carrier between its main and its
space-diversity branch without losing a symbol. It is built in IHP SG13G2 as
one top level, ``diveq_top``, around four instances of one hardened
equalizer slice, ``eq_slice``. The core clock runs at 133.33 MHz (7.5 ns) and
the register ring at 25 MHz.

Branch ``b = 2c + a`` serves carrier ``c`` (0 or 1) on antenna ``a`` (0 main,
1 diversity). Slice instance ``u_slice<b>`` serves branch ``b``.

The levels are listed in the following table. The planned estimates stand
beside the sizes that synthesis gave and the cells placed after scan, the
clock tree and repair (run m04, the closing run of release 1.0; buffers and
tie cells are counted). The whole design holds 78,457 synthesized cells
(75,781 without buffers and ties) and 99,625 placed cells, with 20 SRAMs.

======== ============ ========= ============ ============ ======== =========================================
Level    Module       Instances Cells (est.) Synthesized  Placed   Macros
======== ============ ========= ============ ============ ======== =========================================
slice    eq_slice     4         18,000       15,830       19,779   4 x RM_IHPSG13_1P_64x64_c2_bm_bist
top      diveq_top    1         13,000       15,137       20,509   4 x RM_IHPSG13_2P_256x32_c2_bm_bist
======== ============ ========= ============ ============ ======== =========================================

The slice stays below its estimate because the estimate allowed for the
largest build of its range, and MACS = 3 is already the top of that range.
The top's own logic came out larger than its estimate. Neither size was
padded or cut to meet an estimate. Release 1.1 changes only the top, by an ECO that
adds 77 cells and removes 30 (run m05): 15,128 synthesized and 20,556
placed cells. Release 1.2 builds both levels again from the sources of 1.1
with the changes of section 10: the slice has 16,187 synthesized and 20,103
placed cells, the top 14,428 and 20,305, and the whole design 79,176 and
100,717 (run m06).

Release 1.3 builds both levels again from the sources and settings of
release 1.2 and adds spare cells for metal-only changes (section 11). The
spares of each level are listed in the following table. They are not part
of the synthesized netlist and are counted in the placed cells.

======== ================ ============= ============ =============================================
Level    Islands          Spare cells   Flip-flops   Grid island
======== ================ ============= ============ =============================================
slice    16 and 1 ring    598           14 and 6     27 gates, 8 ties low, 1 tie high, 0 or 2
                                                     scan flip-flops
top      15 and 1 ring    578           30 and 6     27 gates, 8 ties low, 1 tie high, 2 scan
                                                     flip-flops
======== ================ ============= ============ =============================================

The data path of one carrier is as follows. Samples of both branches enter on
the west edge and are written into one deskew FIFO per branch. A feeder reads
both FIFOs of the carrier in step and sends each symbol's two samples to both
slices of the carrier in the same cycle. Each slice filters them and returns
one filter output per symbol. The combiner blends the active and the standby
output, the slicer decides the nearest constellation point, and the combined
sample leaves on the east edge as the soft symbol. The decision returns to
both slices, which adapt their taps from it, and to the MSE monitors, which
feed the switch controller.

2. Parameters
=============

The following parameters are shared by the RTL and the reference model.

================ ======= ====================================================
Parameter        Value   Meaning
================ ======= ====================================================
MACS             3       complex MAC lanes per slice (2 or 3)
STEPS            6       filter steps per symbol, 18 / MACS
LOOP_LATENCY     6       cycles from the filter output register to the error
                         register (limit 13)
GRAD_DELAY       4       symbols from a symbol's round to its gradient round
SWAP_SYMBOLS     9       symbols from an epoch's last symbol to the first
                         symbol filtered with the new set
FEED_START       64      cycles after core reset before a feeder may start
FORCE_TIMEOUT    49,500  cycles a forced request may wait before it is
                         dropped (50,000 - 66 x STEPS - 104)
================ ======= ====================================================

MACS is fixed at trial synthesis and is never overridden at the top. The
derivations of GRAD_DELAY, SWAP_SYMBOLS and FORCE_TIMEOUT are given in
sections 5.4, 5.5 and 7.4.

3. Number formats
=================

All values are two's complement unless stated otherwise. A complex value on a
bus carries I in the upper half and Q in the lower half.

============ ====== ========================= =================================
Quantity     Bits   Bus layout                Scale
============ ====== ========================= =================================
sample       10+10  I [19:10], Q [9:0]        integer, -512 to 511
tap          12+12  I [23:12], Q [11:0]       1.0 = 1024
filter out   16+16  I [31:16], Q [15:0]       sample x 16
decision     16+16  I [31:16], Q [15:0]       same scale as filter out
soft symbol  16+16  I [31:16], Q [15:0]       same scale as filter out
============ ====== ========================= =================================

``sat_n(v)`` clamps ``v`` to the range of an n-bit signed number. ``>>>`` is
an arithmetic right shift, which rounds towards minus infinity.

4. Clocks, modes and resets
===========================

4.1 Clocks and modes
--------------------

``core_clk`` (7.5 ns) and ``ring_clk`` (40 ns) are asynchronous. In the
``func`` mode ``scan_en`` and ``test_mode`` are 0. In the ``shift`` mode both
are 1, ``core_clk`` runs at 40 ns and every flip-flop shifts on its own
clock. Each slice has five scan chains, ``scan_in[3:0]`` on ``core_clk`` and
``scan_in[4]`` on ``ring_clk``. Top chain i (0 to 3) threads the top's share
of ``core_clk`` flip-flops and chain i of ``u_slice0`` to ``u_slice3``; top
chain 4 threads the five ring nodes. No chain mixes the two clocks.

4.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through one two-stage synchronizer in the top, in
its own clock domain. The synchronized reset passes two more register stages,
which are cleared asynchronously with it, and then drives the top's own logic
and the reset pins of all four slices (the north slices through
feedthroughs), so every level leaves reset in the same cycle. In ``test_mode`` the synchronizers and the reset registers are bypassed
and the reset ports drive the flip-flops directly.

The logic of a domain leaves reset at the fourth rising edge of its clock
after the reset port is released. A sample or ring word presented before the
fifth rising edge after the release is dropped, and the first one taken is
the one sampled at that fifth edge.

A reset of one domain clears that domain only. The other domain keeps running
and keeps its state.

=================== ============================================================
Reset               Effect
=================== ============================================================
core reset alone    Data path, FIFO counters, feeders, filters, LMS, MSE
                    monitors and switch controller return to their reset
                    state. Samples presented during the reset are dropped.
                    Ring registers keep their values, and the core takes them
                    up again after release. Reads of core-domain values
                    return 0 while the core is in reset.
ring reset alone    Ring registers return to their reset values and ring
                    words presented during the reset are dropped. The core
                    keeps running; it sees the reset values of the
                    configuration once the ring is out of reset.
=================== ============================================================

After core reset the slices write the default working set into both banks,
the MSE averages start at full scale, the hold-off counts from release, and
the active branch of each carrier is the one that ``CTRL`` bits 0 and 1
select.

The core's synchronized copy of the ring's busy flag (section 8.2) resets to
busy. After the release the core copies the configuration at the first edge
at which that copy is low, and at the next edge it loads the roles of both
carriers from its copy of ``CTRL`` bits 0 and 1. The feeders start
FEED_START cycles after the release at the earliest, so the roles are set
before the first evaluation. A write in flight at the release is therefore
either wholly in the first copy or not in it at all. In both cases each
carrier starts on its preferred branch (section 7.6), and no revertive
switch is due after a core reset. A write that the core takes after its
first copy acts as any later change of ``CTRL``.

5. Equalizer slice
==================

5.1 Filter
----------

The slice holds an 18-tap, T/2-spaced complex filter. It receives one symbol
as two samples on ``smp_data`` (the earlier sample in bits [39:20], the later
in [19:0]) with ``smp_valid``. With ``x[n]`` the slice's sample stream, symbol
j brings ``x[2j]`` and ``x[2j+1]``, and samples before the first are 0. The
output of symbol j is::

    acc_j  = sum over i = 0 .. 17 of  h_i * x[2j + 1 - i]     (complex)
    y_j    = sat_16((acc_j + 32) >>> 6)                         (I and Q)

The complex product is ``(hI xI - hQ xQ) + j (hI xQ + hQ xI)``. The sum is
exact; no intermediate rounding is applied.

A free-running step counter counts 0 to STEPS-1 from core reset release. A
symbol received on ``smp_valid`` is filtered in the next round, which starts
at the next step 0 that is at least two cycles after ``smp_valid``. In step s
lane l multiplies tap ``i = MACS * s + l``. The result is rounded, saturated
and held in the filter output register, which drives ``eq_data`` with
``eq_valid`` high for one cycle. The output of every symbol leaves at the same
number of cycles after the start of its round, so symbols 6 cycles apart in
``smp_valid`` leave 6 cycles apart on ``eq_valid``. The top never sends two
symbols less than STEPS cycles apart.

5.2 Tap banks
-------------

The taps are held in two banks of two single-port 64x64 SRAMs
(``u_bank0_a``, ``u_bank0_b``, ``u_bank1_a``, ``u_bank1_b``). A tap set takes
six words in each SRAM of its bank, one word for each filter step s. SRAM a
holds the taps of lanes 0 and 1 (lane 0 in bits [23:0], lane 1 in [47:24])
and SRAM b the tap of lane 2 (bits [23:0]). Unused bits are written 0. The
working set is at words 0 to 5 and snapshot k (1 to 8) at words 6k to 6k+5.

With MACS = 2 the taps of both lanes share one 48-bit word, the nine filter
steps alternate between SRAM a (even steps) and SRAM b (odd steps), a set
takes five words in each SRAM, and the working set and eight snapshots fit in
45 words.

The filter reads word s of the working set of the active bank in step s of
every round of the counter, whether or not a symbol is being filtered. Every
SRAM output is registered next to its macro with no logic in front of the
register. From release 1.2 each such register loads only in the cycle after
an access of its macro and in the first cycle after reset, since the
macro's output changes only in an access; it holds the same value as before
in every cycle.

After core reset each slice writes the default set into the working set of
both banks: tap 8 is 1.0 (I = 1024, Q = 0) and all other taps are 0. Bank 0
is then active. Snapshots are invalid after core reset.

5.3 Error and gradient
----------------------

The decision for symbol j arrives on ``dec_data`` with ``dec_valid`` so that
it is in the slice's decision input register ``LOOP_LATENCY - 1`` cycles after
the filter output register took ``y_j``. The error register then holds::

    e_j = d_j - y_j        (I and Q, 17 bits each)

The slice takes the sign of each part, ``sI = +1`` if ``eI >= 0`` and ``-1``
otherwise, and likewise ``sQ``. If ``dec_hold`` was 1 with the decision, the
symbol adds no gradient. Otherwise, for every tap i::

    g_i = (sI + j sQ) * conj(x[2j + 1 - i])
        = (sI xI + sQ xQ) + j (sQ xI - sI xQ)
    a_i = a_i + g_i

The accumulators ``a_i`` are 24 bits wide for I and for Q, which holds 4095
symbols of the largest gradient without overflow. Each lane keeps the
accumulators of its taps in the order of the steps. In release 1.0 they
shift through six registers in every cycle of a round. From release 1.2
the accumulators of every third step share a bank, a register of two
entries for MACS = 3 (``STEPS / 3`` in general) that turns only in its
steps, behind a clock gate of its own. Rounds are whole, so the front entry
of the bank of step s is the accumulator of step s, and a one-hot select
that turns with the step reads it.

The gradient of symbol j is added in the round of symbol j + GRAD_DELAY, when
the filter streams tap group s in step s. The error of symbol j is in the
error register at most ``9 + 13 = 22`` cycles after the round of j starts
(filter pipeline 9 cycles, loop at its 13-cycle limit), and the round of
j + 4 starts at least 24 cycles after that of j, so GRAD_DELAY is 4. The
sample history therefore holds 18 + 2 x GRAD_DELAY = 26 samples.

5.4 Epochs, update and bank swap
--------------------------------

An epoch is E symbols, with E and the step size ``mu`` taken from ``EPOCH``
and ``STEP`` at the start of each epoch; values of E below SWAP_SYMBOLS count
as SWAP_SYMBOLS. Epoch 0 starts at the slice's first symbol after core
reset. An epoch starts at the first edge of the round of its first symbol
and takes E and ``mu`` from the core's copy as it stands before that edge,
so a value that the copy takes at that edge acts from the next epoch. With
J the last symbol of an epoch::

    delta_i = (a_i + 2^(mu - 1)) >>> mu     for mu >= 1 (a_i for mu = 0)
    h_new_i = sat_12(h_old_i + delta_i)      (I and Q)

``h_old`` is the active working set, taken from the filter's tap stream. The
update is written into the working set of the idle bank in the round of
symbol J + GRAD_DELAY + 1, in which the accumulators also restart with the
gradient of symbol J + 1, the first of the next epoch. If a snapshot is armed
(``SNAP``), the idle bank's new working set is then copied to snapshot slot k
of the same bank. The six words of each SRAM are copied in two groups of
three. Each group is read and then written back in the same order (read,
read, read, write, write, write), and the written word is taken from the read
register. The copy takes 12 cycles, or two rounds at full rate.

The banks swap so that symbol J + SWAP_SYMBOLS is the first filtered with
the new set. The update round is J + 5, the copy ends in round J + 7, and
the tap prefetch for round J + 8 overlaps the copy's last writes, so the
first round that reads the new bank is J + 9, which gives SWAP_SYMBOLS = 9.
The shortest epoch is therefore 9 symbols.

The reference model's form of this is::

    h(0)   = default set, in effect from symbol 0
    h(e+1) = sat_12(h(e) + round(a(e) >> mu)), in effect from symbol
             (e + 1) E - 1 + SWAP_SYMBOLS

where ``a(e)`` sums the gradients of the symbols of epoch e.

5.5 Snapshots and tap readback
------------------------------

A write to ``SNAP`` with slot k (1 to 8) arms one snapshot. The next update
is also copied to slot k, and the slice records the bank that holds it and
marks the slot valid. A write of 0 disarms. A later snapshot to the same slot
replaces the earlier one.

From release 2.0 on, the update of an epoch whose last symbol is J is formed
in the round of J + 6 (section 12.4). A ``SNAP`` whose write the slice's
copy of the configuration takes at most six edges after the first edge of
that round is copied with that update, and one taken seven or more edges
after it with the next. Counted from the ring edge at which the slice's node
takes word 3, the copy goes with update J when that edge comes more than
nine core periods before the round, and with the next update when it comes
less than eight periods before. In between, either can happen. A ``SNAP``
that replaces an armed one and reaches the copy exactly seven edges after
the first edge of the round leaves update J without a copy, and its own
slot is copied with the next update.

A write to ``TAP_SEL`` requests one tap. Slot 0 is the working set in use: it
is taken from the active bank's read register as the filter streams the
word, within one round. Slot k is read from the bank recorded for k, but only
while that bank is idle and not being written, so the read can wait until the
next swap. ``TAP_STATUS.ready`` is 0 from the write until the value stands in
``TAP_I`` and ``TAP_Q``. A read of an invalid slot returns 0 with ready set.

6. Top
======

6.1 West inputs and deskew FIFOs
--------------------------------

Each branch's sample and valid are registered at the west edge, carried to its
FIFO through the same number of stations for all four branches, and written
into its two-port 256x32 SRAM at the branch's write count ``W_b`` (bits
[19:0] of the word). ``W_b`` counts the samples written since core reset. At
most one sample in three cycles is presented on a branch.

Each branch has a delay ``D_b`` of 0 to 254 samples (``DESKEW<b>``; 255 is
written as 254). It is the number of samples by which the branch is held back
against a branch with delay 0.

6.2 Feeders
-----------

A feeder for each carrier holds a read pointer ``R_b`` for each of its two
branches. Sample R_b of branch b is available when ``W_b > R_b``.

After core reset the feeder takes both delays from the ring registers,
computes ``C = max(D_0, D_1)`` over the carrier's two branches and sets
``R_b = C - D_b``. It starts once FEED_START cycles have passed and both branches
have samples ``R_b`` and ``R_b + 1`` available. Until it starts, the feeder
recomputes the pointers whenever a delay changes, so delays written after
core reset and before the first symbol are the initial delays of both
branches. From then on it sends a symbol whenever both branches have samples
``R_b`` and ``R_b + 1`` available and at least STEPS cycles have passed since
its last symbol. It reads both FIFOs in the same cycle and sends the pair of
samples ``{R_b, R_b + 1}`` of each branch to that branch's slice in the same
cycle, then advances both pointers by 2. Every sample is read once, whatever
the spacing of the valids.

A ``SLIP`` command advances both pointers of the carrier by 1 before the next
symbol, which moves both slices by T/2.

After the start, a delay written for the standby branch is applied between
two symbols when no crossfade is running (section 7.3):
``R_s = R_s + D_old - D_new``. In
the same cycle the branch's MSE average is set to full scale, so no switch
starts before it has converged again. An update of a symbol that is still in
the monitor's pipeline in that cycle is dropped or applied after the
restart. A delay written for the active branch waits until that branch is
the standby, or until the next core reset.

Where the new ``R_s`` lies before the branch's first sample since core reset,
the branch reads words not written since that reset (undefined after
power-up) until ``R_s`` reaches that sample, and no overrun is flagged. Its
average, set to full scale at the change, takes the errors of those words
and settles only after ``R_s`` has reached the first sample.

A write that would overwrite a word not yet read (``W_b - R_b`` reaching
256) sets the branch's overrun flag. The delay and the arrival skew between
the two branches of a carrier must stay below 255 samples.

6.3 Combiner and slicer
-----------------------

Each carrier has a combiner that takes the active output A and the standby
output S of the same symbol, which arrive in the same cycle::

    c = sat_16(A + ((k * (S - A) + 32) >>> 6))       (I and Q)

with k from 0 to 64. The combined value goes east as the soft symbol
(``sym<c>_data``) with ``sym<c>_valid``.

The slicer decides the nearest point of a square constellation of
``4^q`` points, ``q`` = 1 to 5 (4- to 1024-QAM) from ``QAM``. With
``A_q = 2^(12 - q)``::

    index = clamp(c >>> (13 - q), -2^(q - 1), 2^(q - 1) - 1)
    d     = (2 index + 1) * A_q                          (I and Q)

The outer points lie at ``(2^q - 1) A_q``, just under 4096, or 256 in
sample units, which leaves half of the sample range for multipath and noise.
The decision is registered and sent to both slices of the carrier on
``dec_data``.

6.4 MSE monitors
----------------

Each branch has a monitor that takes, for every symbol, the branch's filter
output ``y`` and a reference point ``r``::

    eI = sat_14((rI - yI) << (q - 1)),  eQ likewise
    p  = min(eI^2 + eQ^2, 2^27 - 1)                 (27 bits, unsigned)
    m  = m + ((p - m) >>> L)

The shift by ``q - 1`` scales the error to the point spacing, so that half
the spacing is 2048 for every constellation and the thresholds need not
change with ``QAM``. ``r`` is the carrier's decision ``d``, except for the
standby branch while its carrier is in the fade state (7.2), when it is the
slicer's point nearest the standby's own output. ``m`` is 27 bits, resets to
full scale (``2^27 - 1``) and is set to full scale again when a new delay is
applied to its branch. ``L`` is ``LEAK`` (0 to 11). The monitor's figure is
``M = m[26:11]``, which thresholds are compared with and the ring reads. An
error of half the spacing in both parts gives 4096 in M, and a branch that
carries no signal gives about 1365.

7. Switch controller
====================

7.1 States
----------

Each carrier has an active and a standby branch and a crossfade counter k.
The controller evaluates each carrier once per symbol, after the MSE update
of that symbol. All that an evaluation after symbol n decides (start of a
crossfade, fade state, adaptation hold) applies from symbol n + 2 on.

A new value of a threshold, of ``HOLDOFF`` or of the controls of section
7.6 acts on the first evaluation after the core's copy takes it (section
8.2). If that is the evaluation after symbol n, the value acts on symbols
from n + 2 on. An evaluation at the edge at which the copy changes still
uses the old value.

The evaluation after symbol n takes the roles and k of symbol n. After the
last symbol of a crossfade (k = 64) the old active branch is therefore still
the active one in the conditions, and no switch starts at that evaluation.

7.2 Conditions
--------------

With ``Ma`` and ``Ms`` the figures of the active and the standby branch:

=============== =================================================================
Condition       Definition
=============== =================================================================
fade            ``Ma > FADE_THR``
converged       ``Ms < CONV_THR``
margin          ``Ms + HYST < Ma``
hold-off over   at least ``16 x HOLDOFF`` symbols since core reset release or
                since the last role swap
=============== =================================================================

The hold-off counts the symbols from the first symbol after core reset, or
from the first symbol with the swapped roles, up to and including the symbol
just evaluated.

While the fade condition holds, the carrier is in the fade state: the standby
slice gets ``dec_hold = 1`` and its monitor measures it against its own
nearest point. The fade state found after symbol n applies to the branch that
is the standby at symbol n + 2, after any role swap in between.

7.3 Switches
------------

A fade-triggered crossfade starts when fade, converged, margin and hold-off
hold together. A forced crossfade starts when a forced request is pending and
converged holds; it skips the hold-off. A crossfade started by the
evaluation after symbol n applies k = 1 to symbol n + 2, k = 2 to the next,
and so on to k = 64 at symbol n + 65, which outputs the standby exactly. The
evaluation after symbol n + 64 swaps the roles, so from symbol n + 66 the
roles are swapped and k is 0.

A crossfade is running from the clock edge of the evaluation that starts it
to the clock edge of the evaluation that swaps the roles. Wherever this
specification or the Interface speaks of a crossfade that runs, or of a
request during a crossfade, it means this window. The window has the
following effects:

- ``STATUS`` bit 2 + c is high.
- A ``FORCE`` that reaches the core is dropped (section 7.4). One that
  reaches the core in the cycle of the starting evaluation is taken by the
  crossfade instead, and ``force_dropped`` is not set.
- No delay is applied to the standby (section 6.2).

The evaluation after symbol n + 65 still takes k = 64 (section 7.1), so no
switch starts there. The next start can come at the evaluation after symbol
n + 66, the first symbol with the swapped roles, and two starts on one
carrier are at least 66 symbols apart. During a crossfade no other switch
starts and both slices train on the decisions unless the fade state holds
the standby.

From release 1.4 a carrier can also start a revertive crossfade back to its
preferred branch, and its lockout keeps fade-triggered and revertive
crossfades from starting (section 7.6).

Each swap of roles adds one to the carrier's count in ``SWITCHES``, in the
cycle in which the roles change. From release 1.1 a count stops at 255
instead of wrapping, and ``CLEAR`` bit 1 clears both counts (Interface,
section 4.3). A swap in the cycle of a clear leaves its count at 1, and a
core reset clears both counts. The command crosses from the ring as the
other commands do, through a toggle, a two-stage synchronizer and an edge
detector, so the counts are cleared at the fifth or sixth core clock edge
after the top node takes word 3 of the write.

7.4 Forced requests
-------------------

A ``FORCE`` command makes a request pending. A request that has not started
within FORCE_TIMEOUT cycles is dropped and sets ``STATUS.force_dropped``. A
request that arrives during a crossfade is dropped at once and sets the same
flag. FORCE_TIMEOUT leaves room for the start delay (two symbols), the 64
symbols of the crossfade and the pipeline to the east port, so that a forced
switch that starts ends within 50,000 cycles of its request:
``50,000 - 66 x 6 - 104 = 49,500``.

7.5 Switch time
---------------

A switch is counted from its trigger to the east-port symbol with k = 64.
For a forced switch the trigger is the request. For a fade it is the first
faded sample at the west port of the active branch, or of the branch that a
running crossfade makes active. A branch that fades as the standby before a
crossfade to it starts is counted from that start. The ring limits
``HOLDOFF`` to 254 (4,064 symbols) and ``LEAK`` to 11.

In the worst case a fade switch waits for the hold-off and for the active
average, which run side by side. A crossfade that is running when the fade
begins (a revertive one included) ends first, and the hold-off restarts at
its swap, at most 65 symbols later. The active average must settle past the
fade threshold. The settling term holds when the fade threshold lies below
half way between the converged and the faded average, so that the crossing
comes within one half-life (``ln 2 x 2^L`` symbols). The start delay with
the crossfade and the pipeline to the east port then follow. The terms at 9
cycles per symbol (two MACs) are listed in the following table.

================================================ ============
Term                                             Cycles
================================================ ============
rest of a running crossfade, 65 symbols x 9      585
hold-off, 4,064 symbols x 9                      36,576
settling, 0.693 (ln 2) x 2048 x 9                12,776
start and crossfade, 66 x 9                      594
pipeline to the east port                        50
================================================ ============

The worst case is therefore::

    max(585 + 36,576, 12,776) + 594 + 50 = 37,805 cycles

This stays within the specification's 50,000 cycles and covers revertive
crossfades. Note that hold-off and settling overlap and are not added, since
the hold-off counts from the last swap, which lies before the fade or at the
end of the running crossfade.

The bound applies while lockout is clear. While lockout is set no fade
switch starts. When lockout is cleared during a fade, the switch is counted
from the edge at which the core's copy takes the clear, and the same bound
holds from there.

7.6 Revertive switching and lockout
-----------------------------------

From release 1.4 each carrier c has a preferred branch and two more controls
in ``CTRL`` (Interface, section 4.4). The preferred branch is the one that
bit c names in the core's copy of the configuration, which is also the
branch that is active after a core reset. Bit 2 + c turns revertive
switching on and bit 4 + c sets the lockout of automatic switching.

The kinds of start are listed in the following table. Each kind also
requires that the standby is converged, that no crossfade runs and that the
evaluation is not the one after the last symbol of a crossfade (section 7.3).

=============== ================================================ ===============
Start           Further conditions                               Under lockout
=============== ================================================ ===============
fade-triggered  fade, margin and hold-off over                   does not start
forced          a forced request is pending                      starts
revertive       revertive switching on, active branch not the    does not start
                preferred one, hold-off over
=============== ================================================ ===============

When more than one kind holds at an evaluation, one crossfade starts, and a
pending forced request is taken by it. So is a ``FORCE`` that reaches the
core in the cycle of that evaluation (section 7.3). A revertive crossfade is
the same 64-step crossfade as the others and adds one to the carrier's count
in ``SWITCHES``. The rules of sections 7.1 and 7.3 hold for it, so a
revertive start found after symbol n applies k = 1 to symbol n + 2.

The hold-off counts from the last role swap of any kind, not from the
recovery of the preferred branch, and serves as the wait-to-restore time (at
most 4,064 symbols). A preferred branch that recovers after the hold-off is
over is therefore returned to as soon as it is converged.

Lockout and revertive switching act only on starts. A crossfade that runs
when lockout is set, or when revertive switching is turned off, runs to its
end. The fade state and the standby's adaptation hold follow the fade
condition as before. With ``CTRL`` bits 2 to 5 at 0 the controller behaves as
in release 1.3. Because the preferred branch is read from the core's copy, a
new value of bit c with revertive switching on takes the carrier to the new
preferred branch without a core reset, once that branch is converged, the
hold-off is over and lockout is clear.

Two starts on one carrier are at least 66 symbols apart (section 7.3). When
the second one needs the hold-off, they are at least 65 + 16 x ``HOLDOFF``
symbols apart for ``HOLDOFF`` of 1 or more. With ``HOLDOFF`` = 0 a fade
switch away from the preferred branch can be followed by a revertive switch
back, with a swap every 66 symbols. The pair repeats only while all of the
following hold:

- revertive switching is on and lockout is clear,
- the preferred branch meets the fade condition as the active branch and
  the convergence condition as the standby,
- the other branch is converged and within the margin as the standby.

For the first two symbols after a swap the fade state found with the old
roles applies to the new standby (section 7.2). If the branch just left was
in the fade state, it is measured against its own nearest point for those
symbols.

The revertive condition is formed from the same state and figures as the
other conditions at each evaluation, so ``CTRL`` bits 0 to 5 act on the
first evaluation after the core's copy takes them (section 7.1), as the
thresholds do.

8. Register ring
================

8.1 Frames
----------

The ring carries 8-bit words with a valid bit, one register stage per node,
in the order top, ``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``.
A frame is four consecutive valid words:

==== =========================================================================
Word Content
==== =========================================================================
0    header: bit 7 done, bit 6 write (1) or read (0), bits 5:3 zero, bits
     2:0 hop
1    register address
2    data [15:8]
3    data [7:0]
==== =========================================================================

A node counts the words of a frame from the first valid word after an idle
cycle. A frame whose header has done = 0 and hop = 0 belongs to the node: it
forwards the header with done = 1 and, for a read, replaces words 2 and 3 by
the register's value; for a write it takes the data and forwards words 2 and
3 unchanged. A frame with done = 0
and hop > 0 is forwarded with hop decreased by 1. A frame with done = 1 passes
unchanged. The top's node has position 0 and ``u_slice<b>`` position b + 1,
so a word reaches ring_out five ring cycles after it enters, with done = 1 if a
node took it.

8.2 Crossings
-------------

Configuration crosses to the core as held data. The ring node raises a busy
flag one ring cycle before it changes a configuration register and drops it
two ring cycles after, and the core takes the configuration in every cycle in
which its synchronized copy of the flag is low.

The flag rises at the ring edge that takes word 2 of a write and falls at
the second ring edge after the edge that takes word 3. The core's two-stage
synchronizer then shows it low, and the core copies the configuration at
the third or fourth core edge after the ring edge at which the flag fell.
A written value therefore reaches the core's copy 95 to 110 ns after the
ring edge that takes word 3, and acts as section 7.1 gives.

From release 1.4 ``CTRL`` holds six bits. Bits 2 to 5 cross in the same held
word as bits 0 and 1 and the rest of the configuration, so bits written
together reach the core in the same cycle.

Commands (``FORCE``, ``SLIP``, ``SNAP``, ``TAP_SEL``, ``CLEAR``) cross as a
toggle through a two-stage synchronizer. Core-domain values cross to the
ring as held data under a core-side busy flag, refreshed at least every 64
core cycles. A command written while the core is in reset, or in the first
four cycles after release, is discarded.

Register maps, reset values and the outcome of colliding requests are given
in the interface description.

9. Outline and utilization
==========================

Starting utilization is the standard-cell area after synthesis, counted as
the cells' LEF footprints, over the level's own logic area less the macros
and their halos. In the slice that area is the whole core, the SRAM
channels included, because the SRAM-side cells are placed in the channels
and the detailed placer uses their floors. At the top it is the strip under
the slices' halo. The channels and the band there belong to the slice
array and hold only repeaters, ties, clock buffers and antenna diodes, so
the top's figure over the whole core is reported beside it. Both levels
start at 52% within one utilization point. ``checks/utilization.py``
measures both, and the floorplan checks call it.

The outline of each level follows from its netlist. The slice core holds
the synthesized cells at 52% beside the SRAM column, and is as high as the
column with its halos and 43 um channels. The top places the slices with
their channels and derives the strip from its own cells at 52%. The
resulting outlines are listed in the following table.

=========== ======================= ===================== =============== ==========
Level       Die (um)                Die area (um2)        Goal (um2)      Start
=========== ======================= ===================== =============== ==========
eq_slice    1,497.12 x 544.32       814,912               827,000         52.0%
diveq_top   3,059.52 x 1,459.08     4,464,084             4,540,000       52.0%
=========== ======================= ===================== =============== ==========

Release 1.2 keeps the slice's outline, whose netlist starts there at 52.7%.
Its top's own netlist is smaller, and would start at 50.7% in the outline of
1.1, so the top's strip is derived again at 52%: it is 75 rows (283.50 um)
in place of 76, the die is 3,059.52 x 1,455.30 um (4,452,519 um2, ratio
2.102), and the strip starts at 52.1% (run m06).

The top's die ratio is 2.097, and its channels are 29.76 um (vertical) and
30.00 um (horizontal).

The scan swap, the tie cells, the clock tree and repair add about 24% to
the slice's cells after the floorplan, and the channels take only the
SRAM-side cells, so the logic east of the column is placed far above 52%.
Routability governs instead: global routing without overflow, a detailed
route without violations, and the placed density of each region held under
a ceiling taken from a routed run of the outline. Run s09 placed the channel
and multiplexer regions at up to 41.6% and the open area at 82.1%, and
routed without a violation. Its ceilings are given in the following table.

=================================== ===========
Region                              Ceiling
=================================== ===========
channel and multiplexer regions     45%
open area east of the column        85%
=================================== ===========

10. Power
=========

Power is the sign-off's figure on the workload: the bench run ``workload``
at 7.5 ns, the typical corner (1.20 V, 25 C), with the activity of a
simulation of the routed netlist without cell delays, so glitch power is
left out. Each slice of the top counts with the power of its own run.

Release 1.2 draws less at the same function, timing and footprint. Its
changes are in the RTL and in the clock tree, and leave every output of
both levels as in release 1.1 in every cycle:

- The slice's gradient accumulators are kept in three gated banks
  (section 5.3) in place of a register that shifts in every cycle.
- Registers that load on a condition (sample, decision and output
  registers, readback request and result, epoch and step size of the
  slice; the slicer's decision, the MSE pipeline and averages, the FIFO
  registers, the snapshot, the force timers and the feeder's pointers of
  the top) load behind clock gates on that condition, and the read
  registers of the SRAMs only after an access of their macro.
- The slice's clock tree aims its leaves at a slew of 0.18 ns, in place of
  the libraries' 84 ps.

Every gate is an integrated clock gate with the scan enable, so scan shift
clocks every flip-flop. The power by class of both releases is given in the
following table (runs m05 and m06).

=============================== ============ ============ ============ ============
Class (mW)                      Slice 1.1    Slice 1.2    Top 1.1      Top 1.2
=============================== ============ ============ ============ ============
Flip-flops                      18.34        12.98        12.92        8.88
Clock network and gates         5.09         3.23         5.54         4.91
Combinational                   7.63         8.47         2.76         2.19
SRAM macros                     10.78        10.78        3.45         3.45
Slices (4 x)                    n/a          n/a          167.38       141.87
Total                           41.84        35.47        192.05       161.30
=============================== ============ ============ ============ ============

The SRAM power is that of the filter's reads, two a step of the active
bank, at 39 pJ each. The goals of release 1.2 are 37.6 mW for the slice and
172.8 mW for the top, 10% below release 1.1.


11. Spare cells
===============

Release 1.3 holds spare cells in the base layers of both levels, so that a
change after the base layers are fixed can be made in metal. Each level has
a grid of islands of one mix: six NAND2, five NOR2, four OAI21, three
AOI21, three inverters, two MUX2, one each of XOR2 and XNOR2, a buffer and
a strong buffer, and two scan flip-flops with reset where the ungated
clock tree already reaches. One more island near the ring node holds six
``ring_clk`` flip-flops. The mix follows two changes mapped onto these
kinds, and every register has an island within 300 um (Floorplan,
section 11).

Spare gate inputs are tied low through the island's tie cells and their
outputs are open, so a spare drives nothing and never switches. A spare
flip-flop has its data input tied low and its reset tied inactive, takes
the clock of its island's domain from the clock tree, and sits in a scan
chain of that clock. It loads 0 at every clock edge in functional mode and
shifts as any other flip-flop in scan mode. The chain lengths of release 1.3
include the spare flip-flops (Integration Notes). No port, register or
function of release 1.2 changes.

12. Release 2.0
===============

Release 2.0 is the 25 Mbaud speed grade, for wider channels. The core clock
runs at 150 MHz (6.666 ns, rounded down to the picosecond) and each carrier
carries 25.0 Mbaud at six cycles per symbol. The function is that of release
1.4, with the switch counts of 1.1, the power recovery of 1.2 and the
revertive switching and lockout of 1.4. The sources of release 2.0 are a tree
of their own (``release_2_0/``), started from the sources of release 1.4 and
pipelined for the shorter period. Sections 1 to 11 hold for release 2.0
except where this section says otherwise.

12.1 Changes
------------

The items that change are listed in the following table.

============================ =============================== ======================================
Item                         Release 1.4                     Release 2.0
============================ =============================== ======================================
``core_clk`` in ``func``     7.5 ns                          6.666 ns
rate per carrier             22.2 Mbaud                      25.0 Mbaud
samples per branch           44.4 Msample/s                  50.0 Msample/s
MACS                         3 (2 allowed)                   3 only; two MACs would give 16.7 Mbaud
deskew memory                RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
``D``                        0 to 254, ``DESKEW<b>`` [7:0]   0 to 509, ``DESKEW<b>`` [8:0]
5.7 us of differential path  254 samples                     285 samples
FIFO read                    one cycle                       two cycles (section 12.2)
filter pipeline              9 cycles                        10 cycles (section 12.3)
LOOP_LATENCY                 6                               7
evaluation applies from      symbol n + 2                    symbol n + 3 (section 12.5)
GRAD_DELAY                   4                               5
sample history               26 samples                      28 samples
SWAP_SYMBOLS, shortest epoch 9                               10
FORCE_TIMEOUT                49,500 cycles                   49,614 cycles
``ID`` of the top            0xD1E1                          0xD200
``ID`` of the slice          0xE051                          0xE200
============================ =============================== ======================================

The number of SRAMs (20), the ports, the ring registers other than
``DESKEW<b>`` and ``ID``, and the modes are unchanged.

12.2 Deskew FIFO
----------------

Each branch writes into a two-port 512x32 SRAM at ``W_b mod 512`` and is read
at ``R_b mod 512`` as in section 6. At the slow corner the macro's
clock-to-output is 6.56 ns, or 6.89 ns with the 5% late derate, which is more
than one period. A read is therefore a two-cycle path, under the following
rules:

- A read enable on port B is never followed by another in the next cycle.
  Address and enable come straight from registers.
- The read register loads the macro's read data at the second rising edge
  after the edge at which the macro takes the read, and at no other edge.
  Unlike the read registers of section 5.2, it does not load in the first
  cycle after reset. Core reset clears it.
- Port A never writes a word at either of the two edges after port B has
  started to read it.

The feeder reads sample ``R_b`` at one edge and ``R_b + 1`` two edges later,
and sends the pair to both slices of the carrier in the same cycle, as in
section 6.2. The two reads of a symbol take four cycles, and a symbol takes
six.

The feeder issues the first read of a symbol at the second edge after the
write that completes the pair on the later branch of the carrier, or later
when the symbol spacing of section 6.2 holds it back. A delay change or a
slip never delays a symbol's reads: it is applied in a cycle in which no
read is issued, and a symbol that is due in the same cycle goes first.

The start follows other rules. Until it, the pointers stay at ``C - D``, so
pairs completed before the start stay queued. With samples at full rate from
the release, the first symbol reads samples 0 and 1, 52 to 57 edges after
the write of sample 1, and every later symbol stays as far behind for as
long as the rate holds. The queue adds about 20 samples to the arrival skew
of the bound below, so a delay near 490 sets the overrun flag. When the
first samples arrive after the other conditions of the start hold, the
first symbol after the start reads one edge later than the rule, since the
start takes an edge of its own, and at full rate the symbol spacing keeps
every later symbol on that phase. A pause on both branches, or a lower
rate, lets the feeder catch up. When a delay change before the start makes
both pairs available, the first read comes at the fifth edge after the
core's copy takes the delay. Release 2.2 starts at an edge that completes a
pair, skips the pairs queued before it, and keeps the rule from its first
symbol on (section 14.2).

The third rule bounds the delay. Take one branch at ``D`` and the other at
0, with samples arriving together every three cycles. Symbol k reads
samples ``2k`` and ``2k + 1`` of the delayed branch once sample ``2k + D +
1`` of the other branch is written, at edge ``3(2k + D + 1)``, so its first
read is at edge ``t = 3(2k + D + 1) + 2``. The word of sample ``2k`` is
written again by sample ``2k + 512`` at edge ``3(2k + 512)``. That edge must
come at least three edges after t::

    3(2k + 512) >= 3(2k + D + 1) + 2 + 3,   so   D <= 509

``D`` is therefore at most 509, one less than the rule of section 6.1 would
give at 512 words, and 5.7 us (285 samples at 50.0 Msample/s) lies well
inside the range. A value above 509 written to ``DESKEW<b>`` is written as
509.

A sample sets the branch's overrun flag when ``W_b - R_b``, counted with
that sample in the cycle in which it is counted, is 511 or more. Its word
is written one edge later and then holds a sample not yet read (512 or
more) or the second sample of the pair issued last, whose read may still be
in flight (511). The word of the pair's first sample (510) can be written
only after that read has ended. At ``D`` = 509 with the branches aligned,
``W_b - R_b`` reaches 510 at the second sample of each pair, because one
sample of the next pair is already counted, so no overrun is flagged. The
delay and the arrival skew between the two branches of a carrier must
together stay at or below 509 samples.

12.3 Latency
------------

The decision loop is given in the following table, with the edge of each
register counted from the edge at which the slice's filter output register
takes the output of symbol n (edge 0).

==================================================== ======= ======
Segment                                              Cycles  Edge
==================================================== ======= ======
filter output register to combiner input register    1       1
combiner product register                            1       2
combiner sum register                                1       3
combiner round and saturate register (soft symbol)   1       4
slicer decision register                             1       5
decision register to slice decision input register   1       6
slice decision input register to error register      1       7
LOOP_LATENCY (limit 13)                              7
==================================================== ======= ======

The round and saturate stage of the combiner is new in release 2.0. The
soft symbol leaves on the east edge from it, through the same east stations
as before. The filter takes 10 cycles from the start of a round (step 0) to
its output register, one more than in release 1.4, because each lane
multiplies in two register stages: partial products first, then the
product.

The switch evaluation path runs from the slice's filter output register
through the carrier's decision, the MSE monitor and the controller's
condition register to its state register. Its edges are given in the
following table.

==================================================== ============
Register                                             Edge
==================================================== ============
slicer decision register                             5
MSE sample and own nearest point, branch 0 and 1     5 and 6
MSE difference to the decision or the own point      6 and 7
MSE error                                            7 and 8
MSE partial products of the square                   8 and 9
MSE power, in carry-save form                        9 and 10
MSE ``p - m``, low half                              10 and 11
MSE leak step                                        11 and 12
MSE average, low half                                12 and 13
MSE average                                          13 and 14
controller condition register (new in release 2.0)   15
controller state register                            16
limit: the combiner samples the state for n + 3      19
==================================================== ============

The state decided after symbol n must be registered at or before edge 18.
Every latency that the RTL and the model use, and every constant derived
from one, is taken from these tables and is not written as a literal.

The sample paths from the west ports to each slice and from each slice to
its combiner keep the same number of register stages for all four slices, as
in release 1.4.

12.4 Error, gradient and bank swap
----------------------------------

The error of symbol j is in the error register at most ``10 + 13 = 23``
cycles after the round of j starts (filter pipeline, loop at its limit). The
LMS takes the sign of a symbol two cycles before the round that adds its
gradient starts, so the round of ``j + GRAD_DELAY`` must start at least 25
cycles after that of j::

    GRAD_DELAY = ceil((10 + 13 + 2) / STEPS) = ceil(25 / 6) = 5

The sample history holds ``18 + 2 x GRAD_DELAY = 28`` samples. GRAD_DELAY
is derived from the loop limit, not from LOOP_LATENCY, so a station added to
the decision bus up to the limit changes no other number.

The update of an epoch whose last symbol is J is formed in the round of
``J + GRAD_DELAY + 1 = J + 6``. In release 2.0 each new tap passes a write
register before it is written into the idle bank, so the write of a word
lands one cycle after its step and the last write falls in the first cycle
of round ``J + 7``. A snapshot copy starts in the cycle after the last
update write and never in its cycle, so no bank SRAM takes a read and a
write in one cycle. The copy takes 12 cycles and ends in the first cycle of
round ``J + 9``. The first round whose tap prefetch comes after the copy is
``J + 10``::

    SWAP_SYMBOLS = GRAD_DELAY + 5 = 10

The shortest epoch that the ring accepts is therefore 10 symbols, and an
``EPOCH`` value below 10 is written as 10.

12.5 Switch timing
------------------

Every new stage of the combiner and the slicer lies on the switch
evaluation path, because the monitors measure against the decision, and the
controller's start conditions take a register stage of their own at 6.666
ns. In release 1.4 the path already used edge 11 of the 12 that the rule of
section 7.1 allows. In release 2.0 all that an evaluation after symbol n
decides (start of a crossfade, fade state, adaptation hold) therefore
applies from symbol ``n + 3`` on (APPLY_SYMBOLS = 3), and the controller
selects among its last three evaluated states for the combiner, where
release 1.4 selected among two. Every rule of section 7 that counts from an
evaluation moves by one symbol with it:

The evaluation after symbol m takes the roles and k of symbol m, which the
evaluation after symbol ``m - 3`` decided. It takes its inputs (the
figures, the core's copy of the configuration, a pending forced request)
at the edge of the condition register, and the state register follows one
edge later. That pair of edges is the evaluation's edge wherever section 7
or the Interface speaks of one:

- A ``FORCE`` that reaches the core at either edge of a starting evaluation
  is taken by that crossfade, without ``force_dropped``.
- A delay applied to the standby at either edge leaves the start decided
  with the figure from before the restart, and its crossfade runs to its
  end.
- The crossfade's window (section 7.3) opens at the state register's edge
  of the starting evaluation and closes at that of the evaluation that
  swaps the roles. ``STATUS`` bits 0 to 3 and ``SWITCHES`` change at the
  state register's edge.

Every rule of section 7 that counts from an evaluation moves by one symbol:

- A crossfade started by the evaluation after symbol n applies k = 1 to
  symbol ``n + 3`` and k = 64 to symbol ``n + 66``. The evaluation after
  symbol ``n + 64`` swaps the roles, so from symbol ``n + 67`` the roles are
  swapped and k is 0.
- The evaluations after symbols ``n + 65`` and ``n + 66`` take k = 63 and
  k = 64 and start nothing. The next start can come at the evaluation after
  symbol ``n + 67``, the first symbol with the swapped roles, so two starts
  on one carrier are at least 67 symbols apart. When the second start needs
  the hold-off, they are at least ``66 + 16 x HOLDOFF`` symbols apart for
  ``HOLDOFF`` of 1 or more.
- The fade state found after symbol n applies to the branch that is the
  standby at symbol ``n + 3``. For the first three symbols after a swap the
  fade state found with the old roles applies to the new standby.
- With ``HOLDOFF`` = 0, a revertive start can come at the evaluation after
  the first symbol with the swapped roles, which applies k = 1 to the
  fourth symbol with them, and a fade switch away from the preferred branch
  and a revertive switch back can alternate with a swap every 67 symbols,
  under the conditions of section 7.6.
- A forced request is taken one edge after it reaches the core. If it
  starts at the evaluation that ends its wait, k = 64 reaches symbol
  ``n + 66``, whose soft symbol leaves the east port
  ``66 x 6 + 5 - 16 = 385`` cycles after the evaluation (east edge 5,
  evaluation edge 16). FORCE_TIMEOUT is therefore
  ``50,000 - 1 - 385 = 49,614`` cycles.

The switch time of section 7.5 is derived again at six cycles per symbol,
since release 2.0 has three MACs only. A fade is counted from the first
faded sample at the west port. That sample can be the first of its
symbol's pair on the branch that is held back, and the symbol is then read
once the sample that completes the pair on the other branch is written, at
most ``3 x 510`` cycles later at full rate while the delay, the arrival skew
and any queue left at the start stay within the 509 samples that set no
overrun flag. The feeder's sample valid follows 9 cycles after the west
port register takes the completing sample (Bus Plan, section 9), the
slice's input register takes it at the next edge, the filter output comes
at most 17 cycles after that, and the evaluation 16 cycles after the output
(section 12.3). The hold-off counts from the swap of a crossfade that runs
when the fade begins and does not wait for the faded samples, while the
settling counts from the first evaluation that takes one. A crossfade that
starts toward the faded branch after the fade began is itself the trigger
(section 7.5). The terms are listed in the following table.

========================================================= ============
Term                                                      Cycles
========================================================= ============
rest of a running crossfade, 66 symbols x 6               396
hold-off, 4,064 symbols x 6                               24,384
west port to the evaluation, 1,530 + 9 + 1 + 17 + 16      1,573
settling, 0.693 (ln 2) x 2048 x 6                         8,517
evaluation to the east port with k = 64                   385
========================================================= ============

The worst case is::

    max(396 + 24,384, 1,573 + 8,517) + 385 = 25,165 cycles

which is within the specification's 50,000 cycles. The ring's limits on
``HOLDOFF`` (254) and ``LEAK`` (11) are kept.

12.6 Crossings at 6.666 ns
--------------------------

The ring-to-core crossings keep the scheme of section 8.2. A written value
reaches the core's copy at the third or fourth core edge after the ring edge
at which the busy flag falls, 93.3 to 106.7 ns after the ring edge that
takes word 3. The bits of a held word must reach the core within one core
period of each other, so the constraints bound every path between the two
clocks by the functional ``core_clk`` period, 6.666 ns, in every mode.

A ring reset sets the busy flag of every node at once, while the
configuration registers take their reset values only at the second ring
edge after the reset is asserted, through a register that samples the
reset, and at every ring edge after that while it stays asserted. The core
therefore stops copying before any configuration bit changes, since its
synchronizer shows the flag within three core cycles, and keeps its copy
through the reset. The ring logic leaves reset at the fourth ring edge
after ``ring_rst_n`` rises (section 4.2), counting the first edge after the
rise as edge 1, and the busy flag of every node falls two ring cycles
later, at the sixth edge, or at the seventh where the rise falls within the
first synchronizer stage's setup and hold window. The core then takes the
reset values at the third or fourth core edge after that ring edge, as
after a write. In ``test_mode``, where the synchronizers are bypassed, the
flag falls at the second ring edge after the rise. The ring words and frame
counters clear at once. Releases 1.0 to 1.4 behave in the same way, which
sections 4.2 and 8.2 leave unstated.

Since the power change of run g08, the core clocks its copy only in the
first cycle after the synchronized flag falls, because the ring changes the
configuration only while the flag is up. The copy equals that of a core
that copies in every cycle with the flag low as long as ``core_clk`` runs
during ring writes and three core periods are shorter than one ring period
(20 ns against 40 ns). A ``core_clk`` that stops during a ring write, or a
core period above 13.3 ns, can leave the copy at its value from before the
write, so the integration notes give this as a requirement on the clocks.
In the shift mode ``scan_en`` holds the copy's clock gate open, so the copy
loads in every cycle with the flag low, as before.

12.7 Verification hooks
-----------------------

The bench's assertions observe the following signals of the RTL. Each is an
ordinary signal of the design and carries no logic of its own.

================================================== ====================================================
Signal                                             Meaning
================================================== ====================================================
``sram_2p_512x32`` ports ``read_enable``,          port B and port A requests of each deskew FIFO
``read_addr``, ``write_enable``, ``write_addr``
``top_fifo_read.read_load``                        high in the cycles whose closing edge loads the
                                                   read register
``u_switch_ctrl.evaluate[c]``                      the closing edge registers carrier c's evaluation
                                                   of its next symbol in the state register
``u_switch_ctrl.arrive[c]``                        high in the cycle after the edge at which the
                                                   combiner samples carrier c's state for its next
                                                   symbol
``u_lms.sign_pop``, ``u_lms.sign_count``           a sign is taken, and the entries of the sign queue
``u_taps.sram_read[m]``, ``u_taps.sram_write[m]``  read and write requests of bank SRAM m (0
                                                   ``u_bank0_a``, 1 ``u_bank0_b``, 2 ``u_bank1_a``, 3
                                                   ``u_bank1_b``)
================================================== ====================================================

The top's parameter DECISION_PAD (default 0) adds register stages on the
decision bus between the slicer and the slices. At 0 it adds no cell. A
hardened slice takes no parameter from the top, so a build with
DECISION_PAD above 0 also sets the slice's LOOP_LATENCY to
``7 + DECISION_PAD``. The bench uses 6 to run the loop at its 13-cycle
limit.

12.8 Power
----------

The workload power goals of release 2.0 are those of release 1.2 scaled to
150 MHz at the same energy per symbol: at most 42.3 mW for the slice and
194.4 mW for the top.

12.9 Sizes and RTL freeze
-------------------------

The RTL of release 2.0 is frozen at commit 2c76893, after the first full
pass of both levels (run g06). A later change to it needs a reason from a
report, a review or a failing test. The frozen sizes are listed in the
following table. The die at 51% is the slice's outline at 51% and, for the
top, the top built round slices of that size by the same floorplan rules,
with the strip at 51% to the nearest row. These are the die-area goals of
release 2.0.

======== ============ ============ ============================= =============================
Level    Synthesized  Cell area    Outline at 52%                Die at 51%
         cells        (um2)        (um, um2)                     (um, um2)
======== ============ ============ ============================= =============================
slice    16,549       289,578      1,568.64 x 544.32, 853,842    1,589.28 x 544.32, 865,077
top      19,549       324,200      3,202.56 x 1,572.48,          3,243.84 x 1,568.70,
                                   5,035,962                     5,088,612
======== ============ ============ ============================= =============================

The whole design holds 85,745 synthesized cells (four slices and the top)
and 20 SRAMs. The top's strip starts at 51.6% and the whole core at 41.5%.

The top's RTL changed once after the freeze, for power, with run g06 as the
reason (run g08, Design Review, section 10). The slice's RTL did not
change. The sizes after that change are listed in the following table. The
die-area goals stay those of the frozen RTL.

======== ============ ============ ============================= =============================
Level    Synthesized  Cell area    Outline at 52%                Die at 51%
         cells        (um2)        (um, um2)                     (um, um2)
======== ============ ============ ============================= =============================
slice    16,549       289,578      1,568.64 x 544.32, 853,842    1,589.28 x 544.32, 865,077
top      19,226       318,527      3,202.56 x 1,568.70,          3,243.84 x 1,564.92,
                                   5,023,856                     5,076,310
======== ============ ============ ============================= =============================

The whole design then holds 85,422 synthesized cells. The top's strip is
one row lower than before and starts at 51.6%, the whole core at 41.4%. The
top's die at 51% is the frozen one less the row that the smaller netlist
takes off the strip, by the strip rule of the floorplan (Floorplan,
section 12.2).

13. Release 2.1
===============

Release 2.1 is a metal-only change of the routed 2.0 top on its spare
cells. It lets the host program the block over the ring while ``core_clk``
is stopped and start the core clock afterwards, which release 2.0 does not
allow (section 12.6). The slice is that of release 2.0, unchanged. Sections
1 to 12 hold for release 2.1 except where this section says otherwise.

13.1 Changes
------------

The items that change are listed in the following table.

============================================ ================================ ======================================
Item                                         Release 2.0                      Release 2.1
============================================ ================================ ======================================
top's configuration copy clocked             first core cycle after the       as in 2.0, and also at phase 24 of the
                                             synchronized flag falls          bridge's 6-bit phase count and in a
                                                                              cycle in which a command toggle
                                                                              arrives, both with the synchronized
                                                                              flag low
configuration written with ``core_clk``      lost until the next write        in the copy by edge 64 after the
stopped                                                                       clock starts (section 13.3)
commands written with ``core_clk`` stopped   not stated                       outcome stated, not to be used
                                                                              (section 13.4)
``core_clk`` started during a ring write     not stated                       not supported (section 13.5)
core period while the ring writes or resets  at most 13.3 ns (slices); the    at most 13.3 ns, top and slices
                                             top needs the clock running      (section 13.6)
``ID`` of the top                            0xD200                           0xD201
scan patterns of the top                     release 2.0's                    generated again (section 13.7)
============================================ ================================ ======================================

In release 2.0 the top's copy loads only at the flag's fall, which takes
the final value at any period that sees the flag. Section 12.6 gives the
13.3 ns bound for the top, but only the slices, which copy in every cycle
with the flag low, need it there.

13.2 Copy rule
--------------

The core bridge keeps its configuration copy behind a clock gate. The
gate opens in a cycle in which the synchronized busy flag is low and one of
the following holds:

* the flag was high in the cycle before (the load of release 2.0);
* the bridge's free-running phase count reads 24, the phase that already
  opens the snapshot gate, which comes once in every 64 core cycles;
* one of the six command toggles differs between its synchronizer's output
  and the stage after it, which is the cycle in which a toggle arrives.

With ``core_clk`` running at its period from a reset, the ring changes the
configuration only while the flag is up, and the load at the flag's fall
takes the final value. A refresh then loads the value that the copy already
holds. A command write raises the flag one ring cycle before its toggle
changes, so its toggle arrives while the synchronized flag is high and the
third term never opens the gate. A ring reset clears the toggles as it
raises the flag, so a toggle can arrive one or two edges before the flag
shows, but the configuration changes only two ring edges later (section
12.6), and that copy too loads the held value. In the functional mode from a
reset, with ``core_clk`` running and the period rule of section 13.6 kept,
every output and every register therefore equals release 2.0's on every
edge, except for the top's ``ID``. Its reads differ in bit 0, and so does
the top node's read register, which takes the low byte of address 0x00 in
every frame to that address, a slice's too, and keeps it until the next
frame. In the shift mode ``scan_en`` holds the gate open as before.

13.3 Configuration written with the clock stopped
-------------------------------------------------

While ``core_clk`` is stopped the ring writes its registers as usual, and
the synchronizer keeps the flag that it showed when the clock stopped. The
edges below are rising edges of ``core_clk``, edge 1 being the first after
the clock starts, with p the phase count held while it was stopped. The
core is out of reset throughout, and no ring write is in progress when the
clock starts (section 13.5).

* If the synchronizer showed the flag low in both stages and the fall had
  been loaded, the refresh takes the copy at edge ((24 - p) mod 64) + 1,
  which lies between 1 and 64.
* If the clock stopped after the first core edge that followed the flag's
  rise and before the second core edge that followed its fall, a stage
  still holds the flag high. The fall is seen at edge 1 or 2 and the load
  takes the copy at edge 2 or 3.
* If it stopped one edge later, with the fall seen but not yet loaded, the
  load takes the copy at edge 1.
* A command toggle written while the clock was stopped arrives at edge 2,
  and the copy is taken at edge 3.

Configuration written while the clock was stopped is therefore in the copy
by edge 64, which comes 63 core periods (420.0 ns at 6.666 ns) after edge 1.
A command acts from edge 5 (section 13.4), so it acts on the configuration
written ahead of it.

A core reset asserted while the clock is stopped resets the synchronizer to
show the flag high, as any core reset does. Counted from the later of the
reset's release and the clock's start, the core leaves reset at the fourth
edge and the load at the flag's fall takes the copy at the seventh, as
after any core reset (section 4.2). Commands written while the core is in
reset are discarded (section 8.2), since the toggles that arrive after the
release come before the command logic is armed.

13.4 Commands written with the clock stopped
--------------------------------------------

Commands cross as toggles (section 8.2) and are written with ``core_clk``
running. The outcome of a command written while the clock is stopped is
stated here so that a host that does it can be checked, with the core out
of reset and no ring write in progress when the clock starts.

* A command bit written once acts once after the clock starts. Its toggle
  arrives at edge 2, the copy is taken at edge 3, and the command register
  is set at edge 4, so the command's first effect is registered at edge 5
  against the configuration written before it. For example, ``CONV_THR``
  written from 0x0080 to 0x0040 and then ``FORCE`` bit 0 evaluate the
  forced request against 0x0040.
* Commands of different bits written while the clock is stopped all act in
  the same cycle, from edge 5, whatever their order, and the rules of
  section 5 for requests in one cycle apply.
* A command bit written twice toggles back to its old value, so the core
  sees no change and makes no request. The same holds for ``SLIP``,
  ``CLEAR`` and the slices' ``SNAP`` and ``TAP_SEL``. The ring registers
  that such a write also sets read the written value: ``SNAP`` then reads
  its slot with no copy armed, and ``TAP_SEL`` reads the second request
  while the tap result keeps that of the request before. ``TAP_STATUS``
  reads ready 0, as after any ``TAP_SEL`` write, until a later request is
  served.

A ring reset clears every toggle. With ``core_clk`` running, the change
arrives while the core's synchronized copy of the ring's running state is
low, and no command is taken (section 8.2). With ``core_clk`` stopped
across the whole reset, that copy still shows the ring running when the
clock starts, so each command whose toggle the core last saw at 1, which is
each command bit written an odd number of times between the ring reset
before and the stop, acts once from edge 5. Commands written within the
stop ahead of the ring reset are cleared with it and never seen. A ring reset is therefore applied with ``core_clk`` running.

13.5 A clock that starts during a write
---------------------------------------

``core_clk`` must not start while a ring write or a ring reset is in
progress, from the ring edge that takes word 2 to the second ring edge
after the flag falls. A clock that stops within that span and starts again
before it ends counts as a long core period (section 13.6). A clock that
stops within it and starts after it is the case of section 13.3.

If it does start then, the synchronizer can still show the flag low for the
first two or three edges, and a refresh or a toggle at those edges can take
a register that the ring is changing, with some bits new and some old.
Release 2.0 never takes such a value, since its copy waits for a pending
flag. The copy keeps the value until the flag falls, and the written value
is in the copy at the third or fourth core edge after the ring edge at
which the flag falls (section 12.6), at most 80 ns plus four core periods
after the ring edge that takes word 3. While it stands the core acts on it.
A ``DESKEW`` value above 509 moves the branch's read pointer so that the
sticky overrun flag is set and the standby's samples are wrong until the
final value is applied, and a ``CTRL`` value that neither the old nor the
new write holds can start a revertive crossfade that runs to its end.

Several writes while the clock is stopped end in the final values, and a
command that meets a write in progress at the clock's start acts on the
copy from before the stop until that write's flag falls.

13.6 Core period during ring writes
-----------------------------------

The flag rises at the ring edge that takes word 2, one ring period before
the edge that writes the register. The synchronizer shows it by the third
core edge after it rises. A copy clocked with the flag low can therefore
never take a register within 6.666 ns after the ring edge that changes it,
the bound that the constraints put on every path between the clocks, as
long as three core periods are shorter than one ring period. That is
13.3 ns at most while the ring writes or resets with ``core_clk`` running,
for the top and for the slices alike. A ring reset sets the flag at once and
changes the configuration from the second ring edge after it, so the same
bound holds for it.

Above that period a copy can take a half-written register. With a core
period of 25 ns, a write of ``DESKEW2`` from 255 to 256 taken while bit 8
has changed and bits 7 to 0 have not gives 511, above the limit of 509, and
the top keeps it until the flag falls. A slice that takes ``EPOCH`` from 256
to 255 in the same way reads 0. The rule does not apply while the clock is
stopped, since no edge can then take a value.

13.7 Identifier, scan and hooks
-------------------------------

``ID`` of the top reads 0xD201, made in metal from spare gates, so that
software can tell a part that allows the stopped clock from one of release
2.0. The slice's ``ID`` stays 0xE200.

The equality of section 13.2 does not hold in scan capture. A pattern that
leaves the synchronizer's output and the pending flag at 0 with the phase
count at 24, or with a toggle that differs from the stage after it, opens
the copy's gate at the capture pulse in release 2.1, where release 2.0 keeps
it closed, and the 108 copy flip-flops capture the configuration words. The
scan patterns of the top are therefore generated again for release 2.1.

The bench observes the following signals of the core bridge in addition to
those of section 12.7. Each is an ordinary signal of the design.

============================================= ====================================================
Signal                                        Meaning
============================================= ====================================================
``u_core_bridge.config_busy_sync``            synchronized busy flag
``u_core_bridge.config_pending``              the flag in the cycle before
``u_core_bridge.phase``                       phase count, 0 to 63
``u_core_bridge.command_toggle``              command toggles from the ring node
``u_core_bridge.toggle_sync``,                command toggles at the synchronizer's output and
``u_core_bridge.toggle_late``                 one stage later
``u_core_bridge.config_core``                 the configuration copy
============================================= ====================================================

While ``core_clk`` is stopped the core-domain values that the ring reads
(``MSE``, ``STATUS`` with its bit 15, ``SWITCHES``, ``SNAP_INFO``,
``EPOCHS`` and the tap results) keep their last refresh, so they can be
older than the 2 us of section 4.2. After a ring reset they read 0 until the
first refresh after the clock starts, at most 64 core cycles later.

14. Release 2.2
===============

Release 2.2 mends three faults of release 2.1, in the top and in the slice,
and is a new layout of both levels with the floorplan, ports, pins,
constraints and scripts of release 2.0. Its sources are a tree of their own
(``release_2_2/``), started from the sources of release 2.1. Sections 1 to
13 hold for release 2.2 except where this section says otherwise. The copy
rule of section 13.2 and the clock rules of sections 13.3 to 13.6 are kept.

14.1 Changes
------------

The items that change are listed in the following table.

=========================================== ============================== ======================================
Item                                        Release 2.1                    Release 2.2
=========================================== ============================== ======================================
feeder pointers before the start            ``R_b = C - D_b``              newest pair complete on both
                                                                           branches (section 14.2)
feeder start                                first edge with the            an edge at which a pair becomes
                                            conditions of section 6.2      complete on the later branch
complete pairs older than the first symbol  read, and kept queued          skipped
MSE monitor                                 one average, ``LEAK``          and a fast average, leak 3
                                                                           (section 14.3)
standby held and measured against its own   while the active average       also while the active's fast
point                                       exceeds ``FADE_THR``           average exceeds ``FADE_THR``
SNAP and TAP_SEL numbers and toggles        cleared by the ring reset      cleared by the core reset
                                                                           (section 14.4)
ring's view of a core reset                 level through a two-stage      reset synchronizer, then a two-stage
                                            synchronizer                   synchronizer; any pulse is seen
core values held for the ring               cleared with the core reset    kept through it, loaded only after
                                                                           busy has risen
top's ``core_busy`` in reset                0                              1
``ID`` of the top                           0xD201                         0xD202
``ID`` of the slice                         0xE200                         0xE202
=========================================== ============================== ======================================

14.2 Feeder start
-----------------

Until it starts, the feeder loads its pointers in every cycle from the
delays and from the samples counted on both branches. With ``N_b`` the
number of samples of branch b counted up to and including the edge::

    B_b = C - D_b
    m   = min(N_0 - B_0, N_1 - B_1)
    R_b = B_b + 2 floor((m - 2) / 2)      for m >= 2
    R_b = B_b                             otherwise

Sample ``B_b`` keeps its place as the first sample of a pair, as in section
6.2. The feeder starts at the first edge at which the conditions of section
6.2 hold and at which a sample counted on the branch that sets ``m``
makes ``m`` even, that is, completes a new pair on the later branch of the
carrier. Edges are
counted here from edge 1, the first at which the core logic is out of reset
(the fifth after the port's release, section 4.2, or the first after it
in ``test_mode``, where the synchronizers are bypassed). A sample taken at the
west port at edge s is counted at edge ``s + 2``. The conditions of section
6.2 hold first at edge ``FEED_START + 1`` = 65 when the configuration was
copied at edge 3 (no ring write or ring reset in progress at the release).
With samples taken at the west port from edge 5 every third cycle on both
branches, pairs complete at edges ``10 + 6i`` and the feeder starts at edge
70. A copy of the configuration at edge v allows the start from edge
``v + 1``, and a delay that reaches the copy at edge x from edge ``x + 2``,
each at the next edge that completes a pair. The read enable register
follows one edge after the start and the FIFO takes the read at the next
edge, so at full rate the first read comes 4 to 9 edges after a delay
reaches the copy. With no sample arriving the feeder does not start, however
many pairs are queued. The first
symbol's pair is therefore the pair just completed, and older complete
pairs are skipped and never read. The start waits at most one pair, six
cycles at full rate, once the other conditions hold. The pointers and the
counts are 12 bits wide, so a wait of more than 2,047 samples before the
start can hold it off until the count wraps, as in release 2.1. A delay
that reaches the core's copy before the start is an initial delay, as in section 6.2, and one that reaches it in the
cycle before a start moves the start to the next edge that completes a
pair. A delay that reaches the copy at the edge of the start is a change
after the start. A ``SLIP`` that reaches the core before the start is
applied after the first symbol.

The first read of every symbol thus comes at the second edge after the
write that completes its pair, or later only by the symbol spacing, from
the first symbol on. This is the assumption of the bound in section 12.2,
which therefore holds at every start: at power-up, after a core reset in
mid-traffic and after a start that waited for the configuration. ``D`` up to
509 with the branches aligned sets no overrun flag. With the branches
aligned at full rate, a soft symbol leaves the east port at most 31 cycles
after the west port register takes the sample that completes its pair: 8
cycles to the feeder's sample valid, 1 to the slice's input register, at
most 17 to the filter output and 5 to the east port (section 12.3).

The other changes of a pointer keep this property. A slip skips a sample. A
delay change of the standby moves ``R_s`` by ``D_old - D_new``, so its
samples wait exactly the new delay. Traffic slower than full rate, or a
pause on both branches, lets the feeder catch up. A gap on one branch only
adds its length to the arrival skew. The arrival skew of section 12.2 is
counted in whole samples, rounded up: a delayed branch whose samples arrive
one or two cycles ahead of the other branch's counts one sample of skew,
since its words wait that much longer before they are read.

14.3 Standby hold on a fast fade
--------------------------------

Each MSE monitor keeps, beside the average of section 6.4, a fast average of
the same power ``p`` with a fixed leak of 3::

    f = f + ((p - f) >>> 3)

``f`` is 27 bits, resets to full scale and is set to full scale with ``m``
when a new delay is applied to its branch. Its figure is ``F = f[26:11]``.
The difference ``p - f`` is registered at edges 10 and 11 (branch 0 and 1
of the table of section 12.3) and ``f`` at edges 11 and 12, so the
controller's condition register takes both figures at edge 15.
The evaluation after symbol n finds the hold condition ``Ma > FADE_THR`` or
``Fa > FADE_THR`` for the active branch, and it applies to the branch that
is the standby at symbol ``n + 3``, as the fade state does (section 12.5).
While it holds, the standby gets ``dec_hold = 1`` and its monitor measures
it against its own nearest point, as section 7.2 gives for the fade state.
``STATUS`` bit 4 + c, the fade condition of a fade-triggered start and every
other use of the fade state keep the slow average alone. The fast figure
is not read over the ring.

A sudden loss of the active branch reaches the standby's training only for
the symbols before the hold applies. The active's filter output decays to
the dead value within nine symbols of its first faded sample pair, the fast
average crosses ``FADE_THR`` within one of its half-lives (0.693 x 8, under
6 symbols) once the output is dead, under the first condition of the table
below, and the hold applies three symbols after the evaluation. The standby
therefore trains on at most 20 wrong decisions. Their gradient moves each
tap by at most ``20 x 1024 / 2^STEP``, 5 LSB at the reset ``STEP`` of 12,
and raises the standby's average by at most ``20 x 2^16 / 2^L`` in ``M``,
640 at ``LEAK`` 11. From then on the standby is measured against its own
nearest point, and the excess decays with the average's time constant
``2^L`` symbols. The taps that those decisions moved stay frozen while the
hold lasts, so the margin below counts from the figure that the standby
reads against its own point with them. With that margin at 32 or more, the
standby is converged again within ``2^L ln(640 / 32)`` symbols of the hold,
36,812 cycles at ``LEAK`` 11, and so within ``120 + 36,812 = 36,932``
cycles of the first evaluation that takes a faded sample.

The bound of section 12.5 gains this term, which counts from that
evaluation as the settling does::

    max(396 + 24,384, 1,572 + 8,517, 1,572 + 36,932) + 385 = 38,889 cycles

where ``1,572 = 1,530 + 8 + 1 + 17 + 16`` is the path of section 12.5 with
the feeder of section 14.2, whose sample valid follows 8 cycles after the
west port register. The bound holds for every ``LEAK`` up to 11 and
``HOLDOFF`` up to 254, within the specification's 50,000 cycles, under the
conditions on the thresholds that the following table lists.

=============================== ==================================================================
Condition                       Reason
=============================== ==================================================================
``FADE_THR`` below half way     both active averages cross it within one of their half-lives
between the converged and the   (section 7.5)
faded active figure
``FADE_THR >= CONV_THR + HYST`` the margin condition holds once the fade and converged
                                conditions do
``CONV_THR`` at least 32 above  the standby is converged again within the time of the table
the standby's figure against    above
its own point once held
=============================== ==================================================================

A symbol error of the active branch raises its fast figure by up to about
2,048 for a few symbols, which can hold the standby for those symbols. This
only pauses the standby's training on a decision that is likely wrong.

The hold covers the standby only. When the branch that a running crossfade
makes active is lost, the active trains on the blended decisions until the
swap, up to 64 symbols, and its average can rise by up to ``64 x 32 =
2,048`` in ``M`` at ``LEAK`` 11. It then needs up to ``2^11 ln(2,048 /
32)`` symbols, 51,104 cycles, to converge again, so at ``LEAK`` 11 the
switch back can take longer than the specification's 50,000 cycles
(design review T-2). Release 2.3 holds the active in this case (section
15.2).

14.4 Resets of one domain
-------------------------

Each slice's ring node sees a core reset through a reset synchronizer on
``ring_clk``, which the slice's ``core_rst_n`` clears at once, followed by
a two-stage synchronizer. The resulting core-running flag, read as
``TAP_STATUS`` bit 15, falls at the second or third ring edge after the
core reset is asserted, for every pulse that resets the core, and rises at
the fourth or fifth ring edge after the release. The top's ring node has
the same flag, taken from the ``core_rst_n`` port. The reset synchronizer
is cleared only by the core reset. The two-stage synchronizer is also
cleared by the ring reset, so the flag reads 0 until the second ring edge
after the ring logic leaves reset, before the first word of a frame can be
taken. While the flag is low the ring's copies of core values are cleared,
no request can be made and no request waits.

The sequence numbers and command toggles of ``SNAP`` and ``TAP_SEL`` form
the slice's request channel. A sequence number is 4 bits and runs from 1 to
15 and then 1 again, so it never equals the 0 that a cleared copy of core
values holds. The core reset clears the channel at both ends at once: in
the ring node the toggles and sequence numbers take the reset
synchronizer's output as their asynchronous clear. The ring reset leaves the channel as it is, so it issues no
command to the slice core, and the first request after it gets a sequence
number that the core has not reported. A write to ``SNAP`` or ``TAP_SEL``
makes a request only while the flag is high. Its slot and tap fields are
stored in every case.

A request waits from its write until the core reports its sequence number
done, or until a reset of either domain. ``SNAP`` reads the slot of a
waiting request and 0 otherwise. ``TAP_STATUS.ready`` reads 1 only once a
request written since the last reset of either domain has been served.
A ring reset returns the slot of ``SNAP`` to 0, and the core makes an armed
copy only while the armed slot equals the slot in its copy of the
configuration, so the reset disarms it once the core takes the reset
configuration (section 12.6), without a command.

The core values held for the ring keep their value through a core reset at
both levels. The core reset sets ``core_busy`` at once, and the held word
loads 25 core cycles after the release, in the slice and in the top, which
is more than the three ring cycles that the ring needs to see the flag
(167 ns against 120 ns). No ring edge can therefore copy a held word that
is changing, and the ring clears its copies synchronously while the
core-running flag is low. A read whose word 2 is taken before the flag falls
returns values from before the reset, each a value that the core held.
After the flag rises, core values read 0 until the ring's first copy of the
new held word, within 400 ns of the release: the held word loads 167 ns
after the core logic leaves reset, ``core_busy`` falls two core cycles
later, and the ring's synchronizer shows it within three ring cycles.

The commands of the top's node (``FORCE``, ``SLIP``, ``CLEAR``) keep the
scheme of sections 8.2 and 12.6: a ring reset clears their toggles, and the
core discards a change that arrives with its ring-running stage low or in
the first four cycles after its own reset.

14.5 Power
----------

The fast averages and the feeder's start logic add about 0.8 mW to the
top's own logic with their share of the clock tree. On the workload the
top reads 195.28 mW and the slice 41.92 mW (run j03), against the goals of
194.4 mW and 42.3 mW of section 12.8. The top's goal stays open.

14.6 Identifiers and hooks
--------------------------

``ID`` reads 0xD202 at the top and 0xE202 at every slice.

The bench observes the following signals in addition to those of sections
12.7 and 13.7. Each is an ordinary signal of the design.

=============================================== ==================================================
Signal                                          Meaning
=============================================== ==================================================
``u_ring_node.core_busy_sync``                  top node's synchronized ``core_busy``
``u_ring_node.core_up``                         top node's core-running flag
``u_core_bridge.snapshot_mse``, ``_status``,    core values held for the top node
``_switches``
``u_slice<b>.u_ring_node.core_busy_synced``     slice node's synchronized ``core_busy``
``u_slice<b>.u_ring_node.core_up``              slice node's core-running flag
``u_slice<b>.u_crossing.core_held``             core values held for the slice node
``g_mse[c].u_mse.fast_figure``                  fast figure ``F`` of both branches of carrier c
=============================================== ==================================================

15. Release 2.3
===============

Release 2.3 mends three faults of the switch in the top, and lays the top
out anew with clock tree cells of its own. The hold of section 14.3 left
the active branch training on the blended decisions when the crossfade's
target was lost (design review T-2). A crossfade could start into a
standby that had just been lost, while its slow average still read
converged (U-1). A standby delay applied at either edge of a starting
evaluation moved the target's samples under a running crossfade (U-2). The
slice is that of release 2.2, with its layout, sign-off and views. The
top's sources are a tree of their own (``release_2_3/``), started from the
sources of release 2.2. Sections 1 to 14 hold for release 2.3 except where
this section says otherwise.

15.1 Changes
------------

The items that change are listed in the following table.

=========================================== ============================== ======================================
Item                                        Release 2.2                    Release 2.3
=========================================== ============================== ======================================
branch held (``dec_hold``, own point)       the standby, while the         either branch, while the other branch
                                            active's slow or fast figure   has weight in the blend and its slow
                                            exceeds ``FADE_THR``           or fast figure exceeds ``FADE_THR``
                                                                           (section 15.2)
the three symbols after a swap              the new standby held by the    the new standby held by the new
                                            old active's figures           active's figures
the symbol with k = 64                      the standby held by the        nothing held by the old active, which
                                            old active's figures           has no weight
converged condition of every start          ``Ms < CONV_THR``              ``Ms < CONV_THR`` and ``Fs`` not above
                                                                           ``FADE_THR`` (section 15.3)
standby delay at the edges of an evaluation applied, even at a start       waits for the next cycle (section
                                                                           15.3)
top's clock tree cells                      largest buffer of the library  none larger than ``sg13g2_buf_4``
                                            at most leaves                 below the placed trunk (section 15.4)
``ID`` of the top                           0xD202                         0xD203
=========================================== ============================== ======================================

15.2 Hold of either branch
--------------------------

The evaluation after symbol n registers a flag for each branch b of the
carrier, set when the slow figure ``M_b`` or the fast figure ``F_b``
exceeds ``FADE_THR``, from the figures that the evaluation takes (section
12.5). The condition register takes the four comparisons at edge 15 of
the table of section 12.3, and the state register keeps both flags with
the roles and k. Both flags are 0 after core reset. Symbol ``n + 3`` takes
the flags as it takes the roles and k. It holds branch b when the other
branch of the carrier has a weight other than 0 in that symbol's blend and
the other branch's flag is set. The active's weight is ``64 - k`` and the
standby's is k. A held branch gets ``dec_hold = 1`` for that symbol: its
slice adds no gradient for the symbol (the epoch's update still applies
the gradients that it has summed), and its monitor measures it against
its own nearest point (section 6.4). Both branches can be held in one
symbol. This rule replaces the fade state's hold of sections 6.4, 7.2 and
14.3. ``STATUS`` bit 4 + c and the fade condition of a fade-triggered
start keep the slow average of the active alone.

Outside a crossfade, k is 0 and only the standby can be held, by the
active's flag, as in release 2.2. During a crossfade the active is also
held by the standby's flag. A symbol error of the crossfade's target can
therefore hold the active for a few symbols, and while it is held the
active's own ``MSE`` figure is measured against its own point.

When the branch that a running crossfade makes active is lost, the hold
reaches the active within 20 symbols of the first faded sample pair, by
the argument of section 14.3: the target's figure against the blended
decisions is at least its figure against its own point, so its fast
average crosses ``FADE_THR`` as a lost active's does. Where the loss comes
so late that the hold would apply after the swap, the lost branch is then
active, and its flag holds the new standby as after a sudden loss of the
active. In either case the old active trains on at most 20 wrong
decisions, its average rises by at most 640 in ``M`` at ``LEAK`` 11, and
it stays held while the lost branch's flag stays set. Its recovery is
bounded as a standby's after a sudden loss of the active, so the bound of
section 14.3 holds for this case too::

    max(396 + 24,384, 1,572 + 8,517, 1,572 + 36,932) + 385 = 38,889 cycles

for every ``LEAK`` up to 11 and ``HOLDOFF`` up to 254, while lockout is
clear (section 7.5), under the conditions on the thresholds of section
14.3, where the held branch is the old active.

15.3 Start conditions
---------------------

Every start, fade-triggered, revertive or forced, needs the standby
converged, which release 2.3 takes as ``Ms < CONV_THR`` with the standby's
fast figure ``Fs`` not above ``FADE_THR``. A standby that is lost while
its slow average still reads converged, up to about 125 symbols at
``LEAK`` 11, is then refused within a few symbols, once its fast average
crosses ``FADE_THR``. A forced request waits for the condition as before,
or ends with ``force_dropped`` at FORCE_TIMEOUT.

The feeder applies a standby delay only between two symbols, with no
crossfade running (section 6.2), and from release 2.3 not at either edge
of an evaluation of its carrier (the condition register edge and the state
register edge). A delay change that would fall at one of them waits for
the next free cycle. A restart of the standby's averages therefore comes
at or before edge 14 of an evaluation, whose conditions then see full
scale and start nothing, or after its state register edge, when a start
already sets the crossfade running and the change waits for its end. The
rule of section 12.5 for a delay at either edge of a starting evaluation
no longer arises.

15.4 Layout and power
---------------------

The top keeps the floorplan, pins, constraints, scripts and spare plan of
release 2.2. Its clock trees are built without ``sg13g2_buf_16`` and
``sg13g2_buf_8``, which the tree builder otherwise chose for most sink
clusters and the roots of the gated trees. The placed trunk and root keep
their cells. On the workload the top reads 192.39 mW against the goal of
194.4 mW, and the slice 41.92 mW (run n03).

15.5 Identifiers and hooks
--------------------------

``ID`` reads 0xD203 at the top and 0xE202 at every slice. The bench
compares ``dec_hold`` on each carrier's decision bus, in which bit b is
the hold of branch ``2c + b`` for the decision that ``dec_valid`` marks,
with the model's hold of that symbol, and it observes each feeder's MSE
restart (``mse_reset``) against the evaluation and crossfade of its
carrier, in addition to the signals of sections 12.7, 13.7 and 14.6.

16. Release 2.4
===============

Release 2.4 mends the numbers that each slice's ring node gives to
``SNAP`` and ``TAP_SEL`` requests, so that a request never reads as done
before the core has reported it, whatever number of requests the core
leaves unreported. The top's logic is that of release 2.3 with a new
``ID``. Both levels are laid out anew from a source tree of their own
(``release_2_4/``), started from the sources of release 2.3. Sections 1 to
15 hold for release 2.4 except where this section says otherwise.

16.1 Changes
------------

The items that change are listed in the following table.

=========================================== ============================== ======================================
Item                                        Release 2.3                    Release 2.4
=========================================== ============================== ======================================
number of a new ``SNAP`` or ``TAP_SEL``     the number after the last one  the number after the last one, or the
request                                                                    one after that where the first equals
                                                                           the number that the core last reported
                                                                           (section 16.2)
``SNAP`` and ``TAP_STATUS`` after 15 or     the last request reads done    the last request waits until the core
more requests in a row that the core does   at once when its number        reports it
not report                                  equals the last reported one
``ID`` of the top and of every slice        0xD203, 0xE202                 0xD204, 0xE203
layout of the slice                         that of release 2.2            anew, with the floorplan, pins,
                                                                           constraints and settings of release
                                                                           2.2 (section 16.3)
=========================================== ============================== ======================================

16.2 Request numbers
--------------------

The core reports a number only when it finishes the copy of a ``SNAP``
request or serves a ``TAP_SEL`` request. A request that it never reports
(``SNAP`` 0, a ``SNAP`` replaced before its update, a ``TAP_SEL`` replaced
before it is served) leaves the reported number where it was. Each slice's
ring node therefore keeps, for each kind of request, the number that the
core last reported as the ring last copied it from the core's held word.
A new request takes the number after the last one issued, in the order 1
to 15 and then 1 again, unless that number equals the kept one, in which
case it takes the number after that. The kept numbers belong to the
request channel of section 14.4: the core reset clears them with the
channel, and a ring reset leaves them, so that a request made before the
ring's first copy after the reset still skips the core's number.

A new number therefore never equals the kept one, and a number comes
round only after thirteen or more further requests. A request that a
later one replaces in the core is reported, if at all, within
``COPY_CYCLES`` (12) core cycles of the replacement, by a copy or a
readback that had started, and the report reaches the kept number within
64 core cycles and three ring cycles more. With ``core_clk`` running at a
period of at most 13.3 ns during ring writes (section 13.6), the core
takes every request within the ring frame that follows its write (section
12.6), so the report of a replaced request reaches the kept number within
1.6 us of the write that replaced it. Twelve more requests take at least
1.92 us at four ring cycles each, so by the time a number comes round the
kept number holds every report of the earlier request with that number,
or a later report. A request that is not replaced is reported only when
the core serves it, and with its own number. No report can therefore carry
the new number before the core has served the new request. ``SNAP`` reads
the slot until the core reports the new request, and ``TAP_STATUS.ready``
reads 0 until the value of the new request stands in ``TAP_I`` and
``TAP_Q``, for any number of requests.

With ``core_clk`` stopped the core takes no request and reports none, and
the held word and the kept numbers stand still. The numbers then come
round every 14 requests, or every 15 while the core has reported none of
that kind since its reset. A request that the core took before the stop,
waiting or under way, keeps its number. Where the count of writes during
the stop is a multiple of that period, the last request written carries
the same number, and the report of the earlier request after the clock
starts makes it read as done. An even count leaves the toggle as the core
last saw it, so no command replaces the earlier request: ``TAP_STATUS``
then reads ready with the earlier request's value, and ``SNAP`` reads 0
once the earlier arming copies its slot, which it does only where that
slot is the one written last. An odd count is taken as one command and
replaces a waiting request, while a copy or readback already under way
still ends and reports. Section 13.4 gives the other outcomes of commands
written with the clock stopped, which a host must not use.

16.3 Layout and power
---------------------

The slice keeps the floorplan, outline, pins, constraints, settings and
spare plan of release 2.2, and the top those of release 2.3, including
its clock tree cells. The ring node adds two 4-bit registers and a flag
to each slice. In the slice's scan chains the second stage of the core
reset's synchronizer in the ring node follows its first stage, as the
second stage of every other synchronizer does, so that no chain ends on a
first stage. Behind the slice's clock tree, cells off the critical paths
are sized down while every path keeps 0.1 ns of setup slack, and the top's
placer aims the global route's demand at 0.9 of capacity. On the workload
the slice reads 42.00 mW and the top 193.08 mW, against the goals of 42.3
mW and 194.4 mW (run q04).

16.4 Identifiers and hooks
--------------------------

``ID`` reads 0xD204 at the top and 0xE203 at every slice. The bench
observes the signals of sections 12.7, 13.7, 14.6 and 15.5.
