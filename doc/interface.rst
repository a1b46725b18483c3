.. ==========================================================================
.. interface.rst : ports, ring registers and request ordering
.. ==========================================================================

=========================================
Diversity Equalizer: Interface
=========================================

1. Top-level ports
==================

The ports of ``diveq_top`` are listed in the following table. Every input is
sampled on the rising edge of its clock. The sample and symbol streams have
no back-pressure. Release 1.2 changes nothing that this document describes:
every output of both levels carries the value of release 1.1 in every cycle,
in functional mode. ``ID`` reads 0xD1E0 in releases 1.0 to 1.3 and 0xD1E1
from release 1.4, which adds the protection controls of section 4.4. With
``CTRL`` bits 2 to 5 at 0, release 1.4 behaves as release 1.3 in every other
respect.

================== ===== ====== ========== ==================================================
Port               Width Dir    Clock      Function
================== ===== ====== ========== ==================================================
core_clk           1     in     -          core clock, 7.5 ns
core_rst_n         1     in     async      core reset, active low
ring_clk           1     in     -          ring clock, 40 ns
ring_rst_n         1     in     async      ring reset, active low
smp<b>_data        20    in     core_clk   branch b sample, I [19:10], Q [9:0]
smp<b>_valid       1     in     core_clk   branch b sample valid, at most one in three cycles
sym<c>_data        32    out    core_clk   carrier c soft symbol, I [31:16], Q [15:0]
sym<c>_valid       1     out    core_clk   carrier c soft symbol valid
ring_in_data       8     in     ring_clk   ring word in
ring_in_valid      1     in     ring_clk   ring word valid
ring_out_data      8     out    ring_clk   ring word out
ring_out_valid     1     out    ring_clk   ring word valid
scan_en            1     in     -          scan shift enable
test_mode          1     in     -          test mode, bypasses the reset synchronizers
scan_in            5     in     per chain  chains 0 to 3 on core_clk, chain 4 on ring_clk
scan_out           5     out    per chain  chain outputs
================== ===== ====== ========== ==================================================

``b`` is 0 to 3 and ``c`` is 0 or 1. Branch ``2c`` is the main and branch
``2c + 1`` the diversity branch of carrier c.

2. Slice ports
==============

The slice's own ports are listed in the following table.

================== ===== ====== ========== ==================================================
Port               Width Dir    Clock      Function
================== ===== ====== ========== ==================================================
core_clk           1     in     -          core clock
ring_clk           1     in     -          ring clock
core_rst_n         1     in     async      core reset, released synchronously by the top
ring_rst_n         1     in     async      ring reset, released synchronously by the top
scan_en            1     in     -          scan shift enable
test_mode          1     in     -          test mode
scan_in            5     in     per chain  chains 0 to 3 on core_clk, chain 4 on ring_clk
scan_out           5     out    per chain  chain outputs
smp_valid          1     in     core_clk   symbol valid
smp_data           40    in     core_clk   earlier sample [39:20], later sample [19:0]
eq_valid           1     out    core_clk   filter output valid
eq_data            32    out    core_clk   filter output, I [31:16], Q [15:0]
dec_valid          1     in     core_clk   decision valid
dec_hold           1     in     core_clk   no gradient from this decision
dec_data           32    in     core_clk   decision, I [31:16], Q [15:0]
ring_in_valid      1     in     ring_clk   ring word valid
ring_in_data       8     in     ring_clk   ring word in
ring_out_valid     1     out    ring_clk   ring word valid
ring_out_data      8     out    ring_clk   ring word out
================== ===== ====== ========== ==================================================

The feedthroughs carry the north slice's buses across the south slice. Each
``ft_<name>_in`` drives ``ft_<name>_out`` through buffers only. In the south
slices they serve the slice above; in the north slices the inputs are tied at
the top and the outputs are left open.

================== ===== ======================= ==================================
Feedthrough        Width Direction               Carries
================== ===== ======================= ==================================
ft_smp             41    south edge to north     smp_valid, smp_data
ft_dec             34    south edge to north     dec_valid, dec_hold, dec_data
ft_eq              33    north edge to south     eq_valid, eq_data
ft_ring_up         9     south edge to north     ring word into the north slice
ft_ring_dn         9     north edge to south     ring word out of the north slice
ft_ctl             4     south edge to north     core_rst_n, ring_rst_n, scan_en, test_mode
ft_scan_up         5     south edge to north     scan_in of the north slice
ft_scan_dn         5     north edge to south     scan_out of the north slice
================== ===== ======================= ==================================

Each group has an ``_in`` port and an ``_out`` port of the same width, with
the bit order of the carried bus given in the last column (valid first, then
hold where present, then data, as one packed vector ``{valid, hold, data}``).

3. Timing at the ports
======================

The following relations hold in cycles of ``core_clk``. A cycle is counted
as the rising edge on which a register takes its value.

==================================================== ===================================
Relation                                             Cycles
==================================================== ===================================
``eq_valid`` after the ``smp_valid`` of its symbol   2 to 7 + 9 (aligned to the round)
``dec_valid`` at the slice after its ``eq_valid``    LOOP_LATENCY - 2 = 4
``sym<c>_valid`` after the combiner's inputs         3
slice output to combiner input register              1
==================================================== ===================================

The two slices of a carrier always receive a symbol in the same cycle and
return its outputs in the same cycle.

4. Ring registers
=================

All registers are 16 bits. Bits not listed read 0 and are ignored on write.
Writes to read-only registers are ignored. A read of an address that is not
listed returns 0. ``R`` is read-only, ``RW`` read and write, ``C`` a command
that acts once per write and reads 0.

4.1 Top node (position 0)
-------------------------

====== ============ ==== =========== ===========================================================
Addr   Name         Type Reset       Fields
====== ============ ==== =========== ===========================================================
0x00   ID           R    0xD1E1      design identifier; 0xD1E0 in releases 1.0 to 1.3
0x01   CTRL         RW   0x0000      [0] active branch of carrier 0 at core reset (0 main,
                                     1 diversity), also its preferred branch from release
                                     1.4, [1] the same for carrier 1, [2] revertive
                                     switching of carrier 0, [3] of carrier 1, [4] lockout
                                     of carrier 0, [5] of carrier 1 (bits 2 to 5 from
                                     release 1.4, section 4.4)
0x02   QAM          RW   0x0055      [2:0] q of carrier 0, [6:4] q of carrier 1; points 4^q;
                                     0 is written as 1 and 6 or 7 as 5
0x04   DESKEW0      RW   0x0000      [7:0] D of branch 0, 0 to 254; 255 is written as 254
0x05   DESKEW1      RW   0x0000      [7:0] D of branch 1
0x06   DESKEW2      RW   0x0000      [7:0] D of branch 2
0x07   DESKEW3      RW   0x0000      [7:0] D of branch 3
0x08   FADE_THR     RW   0x0200      [15:0] fade threshold on the active figure
0x09   CONV_THR     RW   0x0080      [15:0] convergence threshold on the standby figure
0x0A   HYST         RW   0x0040      [15:0] hysteresis margin
0x0B   HOLDOFF      RW   0x0010      [7:0] hold-off in units of 16 symbols, 0 to 254;
                                     255 is written as 254
0x0C   LEAK         RW   0x0006      [3:0] leak shift L, 0 to 11; larger values are written
                                     as 11
0x0D   FORCE        C    -           [0] forced switch of carrier 0, [1] of carrier 1
0x0E   SLIP         C    -           [0] slip carrier 0 by one sample, [1] carrier 1
0x0F   CLEAR        C    -           [0] clear the sticky flags of STATUS,
                                     [1] clear both counts of SWITCHES (release 1.1)
0x10   MSE0         R    0x0000      [15:0] figure M of branch 0
0x11   MSE1         R    0x0000      figure M of branch 1
0x12   MSE2         R    0x0000      figure M of branch 2
0x13   MSE3         R    0x0000      figure M of branch 3
0x14   STATUS       R    0x0000      [0] active branch of carrier 0, [1] of carrier 1,
                                     [2] crossfade running on carrier 0, [3] on carrier 1,
                                     [4] fade state of carrier 0, [5] of carrier 1,
                                     [6] forced request pending on carrier 0, [7] on carrier 1,
                                     [8] force_dropped carrier 0 (sticky), [9] carrier 1,
                                     [13:10] overrun of branches 0 to 3 (sticky),
                                     [15] core running
0x15   SWITCHES     R    0x0000      [7:0] completed role swaps of carrier 0, [15:8] carrier 1;
                                     each count stops at 255 (release 1.1, section 4.3)
====== ============ ==== =========== ===========================================================

4.2 Slice node (position b + 1)
-------------------------------

====== ============ ==== =========== ===========================================================
Addr   Name         Type Reset       Fields
====== ============ ==== =========== ===========================================================
0x00   ID           R    0xE051      slice identifier
0x01   STEP         RW   0x000C      [4:0] step size shift mu, 0 to 23; larger values are
                                     written as 23
0x02   EPOCH        RW   0x0100      [11:0] epoch length E in symbols; values below 9 are
                                     written as 9
0x03   SNAP         RW   0x0000      [3:0] slot armed for the next update, 0 none, 1 to 8;
                                     9 to 15 are written as 0; reads 0 once the copy is done
0x04   TAP_SEL      C+R  0x0000      [3:0] slot (0 working set, 1 to 8), [12:8] tap 0 to 17;
                                     a write requests the tap, a read returns the last request
0x05   TAP_I        R    0x0000      [11:0] I of the requested tap, sign-extended to 16 bits
0x06   TAP_Q        R    0x0000      Q of the requested tap, sign-extended
0x07   TAP_STATUS   R    0x0000      [0] ready, [15] core running
0x08   SNAP_INFO    R    0x0000      [7:0] bank of slots 1 to 8, [15:8] valid of slots 1 to 8
0x09   EPOCHS       R    0x0000      [15:0] epochs completed since core reset
====== ============ ==== =========== ===========================================================

Configuration values (``CTRL``, ``QAM``, ``DESKEW``, thresholds,
``HOLDOFF``, ``LEAK``, ``STEP``, ``EPOCH``) live in the ring domain, keep
their values through a core reset and return to their reset values on a ring
reset. A written value reaches the core's copy within the window that the
Specification gives in section 8.2. ``STEP`` and ``EPOCH`` take effect at
the next epoch start after the core takes the value: an epoch takes them at
the first edge of the round of its first symbol, from the copy as it stands
before that edge (Specification, section 5.4). ``QAM`` and ``LEAK`` act as
soon as the core takes them. From release 2.0 on, a symbol is decided, and
its errors are scaled in both monitors, with the ``QAM`` that the core's
copy holds before the edge at which the combiner's input register takes the
symbol (edge 1 in Specification, section 12.3), and each monitor's average
takes ``LEAK`` as the copy holds it before its leak step (edges 11 and 12
for branches 0 and 1). Thresholds, ``HOLDOFF`` and ``CTRL`` bits 2
to 5 act from the first evaluation after the core takes the value
(Specification, section 7.1). ``CTRL`` bits 0 and 1 set the active branches
at the next core reset, and from release 1.4 they name the preferred
branches from the first evaluation after the core takes the value.
Core-domain values (``MSE``, ``STATUS``, ``SWITCHES``, tap results,
``SNAP_INFO``, ``EPOCHS``) read 0 while the core is in reset and at most 2
us old otherwise.

4.3 Switch counts
-----------------

The behaviour in this section holds from release 1.1. Release 1.0 counts
modulo 256 and ignores ``CLEAR`` bit 1. Both releases read ``ID`` as
0xD1E0.

A carrier's count rises by one in the core cycle in which its roles swap,
which is the cycle in which its active bit of ``STATUS`` changes. It stops
at 255, so 255 means 255 or more swaps since the later of the last clear and
the last core reset. A core reset clears both counts, and a ring reset leaves
them unchanged.

``CLEAR`` bit 1 clears both counts in one core cycle. It crosses to the core
as a command of its own, beside bit 0, so a write of 0x3 acts on the counts
and on the sticky flags in the same core cycle or in adjacent ones. Counted
from the ring clock edge at which the top node takes word 3 of the write,
the counts are cleared at the fifth or the sixth core clock edge. A swap at
one of the first four core edges is therefore cleared, a swap at the fifth
edge reads 0 or 1 afterwards (the order is free), and a swap at the sixth
edge or later is counted after the clear. A swap in the cycle of the clear
leaves its count at 1.

A read returns the core's value at most 2 us old, so swaps that complete
between the value that a read returns and the following clear are counted
in neither reading. Both bytes of a read are taken in one ring cycle. After a
ring reset, the ring's copy of ``SWITCHES`` (like those of ``MSE`` and
``STATUS``) reads 0 until its first refresh, which comes within 16 ring
cycles after ``ring_rst_n`` rises.

4.4 Protection controls (release 1.4)
-------------------------------------

The behaviour in this section holds from release 1.4. Earlier releases
ignore ``CTRL`` bits 2 to 5 on write and read them as 0.

Each carrier c has a preferred branch, the one that ``CTRL`` bit c names (0
main, 1 diversity). It is the branch that is active after a core reset, as
in earlier releases. ``CTRL`` bit 2 + c turns revertive switching on for the
carrier, and bit 4 + c sets its lockout of automatic switching. Bits 2 to 5
are read-write, reset to 0 on a ring reset and keep their values through a
core reset.

With revertive switching on, a revertive crossfade starts when the active
branch is not the preferred one, no crossfade runs, the standby (the
preferred branch) is converged and the hold-off is over. The hold-off counts
from the last role swap or core reset, not from the recovery of the
preferred branch, so ``HOLDOFF`` sets the wait-to-restore time, at most
4,064 symbols (about 183 us at 22.2 Mbaud). A revertive crossfade is like
every other crossfade. It takes 64 symbols, loses no symbol and adds one to
the carrier's count in ``SWITCHES``. ``STATUS`` bit 2 + c rises at the clock
edge of the evaluation that starts it and falls at the evaluation that swaps
the roles, the window in which the crossfade runs (Specification, section
7.3).

While lockout is set, neither a fade nor revertive switching starts a
crossfade on the carrier. A ``FORCE`` request still starts one when the
standby is converged, and a crossfade that is running when lockout is set
runs to its end. The fade state and the standby's adaptation hold follow
``FADE_THR`` as before.

The starts that each setting of a carrier's two bits allows are listed in
the following table.

========= ========= ================ ================ ================
Revertive Lockout   Fade-triggered   Revertive        Forced
========= ========= ================ ================ ================
0         0         starts           never            starts
1         0         starts           starts           starts
0         1         never            never            starts
1         1         never            never            starts
========= ========= ================ ================ ================

Bits 2 to 5 cross to the core with the rest of the configuration and act
from the first evaluation after the core takes the value, as the thresholds
do (section 4.2). The preferred branch is bit c as the core's copy holds it
and changes at the same time. Bits 0 and 1 set the active branch directly
only at a core reset. With revertive switching on, the carrier moves to the
preferred branch by a revertive crossfade, so a new value of bit c moves it
to the new preferred branch without a core reset, unless lockout is set.

5. Requests on one resource
===========================

The following table gives the outcome wherever two requests meet on one
address or resource.

========================================= ===================================================
Requests                                  Outcome
========================================= ===================================================
filter read and update write on one SRAM  Cannot meet: the filter reads only the active
                                          bank, updates write only the idle bank.
update or copy and snapshot readback      The update and the copy go first; the readback
                                          waits until the bank is idle and not written.
bank swap and working-set readback        The value is the set in use in the round in
                                          which the request is served, 2 to 7 cycles after
                                          the core takes it, by its tap. A request that the
                                          core takes in the last round before the first
                                          round filtered with a new set may return either
                                          set.
bank swap and snapshot readback           A snapshot read waits while its bank is active.
two TAP_SEL writes before a result        The later request replaces the earlier one.
TAP_SEL request and a ring reset          The result is undefined after the reset; a
                                          new request must be written.
STEP or EPOCH write and an epoch start    An epoch that starts while the core's copy
                                          still waits for the busy flag takes the old
                                          value.
SNAP write while a copy runs              The running copy finishes to its slot; the new
                                          slot is armed for the next update.
SNAP write that replaces an armed one     The update copies the new slot when the write
near an update                            meets the cut of Specification, section 5.5, and
                                          the armed slot otherwise, the new slot then
                                          following with the next update. A write that
                                          the core's copy takes exactly seven edges after
                                          the first edge of the update's round leaves that
                                          update without a copy.
SNAP armed and a core or ring reset       The reset disarms it; SNAP reads 0 and no copy is
                                          made at the next update.
FORCE during a crossfade                  The request is dropped and force_dropped is set.
                                          The crossfade runs from the evaluation that starts
                                          it to the one that swaps the roles (Specification,
                                          section 7.3). A request that reaches the core in
                                          the cycle of the starting evaluation is taken by
                                          that crossfade, without force_dropped.
FORCE while one is pending                The pending request stays; its timer is not
                                          restarted.
fade switch and forced switch together    One crossfade starts; the forced request is
                                          taken by it.
DESKEW write for the standby in a         The new delay waits for the end of the crossfade,
crossfade                                 the evaluation that swaps the roles, and then
                                          applies to the branch that is standby.
DESKEW write for the active branch        Waits until that branch is standby, or for the
                                          next core reset.
DESKEW applied at the end of a crossfade  The average of the branch restarts with the
                                          delay. The update from the symbol with
                                          k = 64 may land before or after the restart.
SLIP and a delay change together          Both apply before the same symbol; the order
                                          does not matter because both add to R.
FIFO write and read on one address        Cannot meet unless the FIFO overruns, which sets
                                          the overrun flag.
ring frame and ring reset                 Words presented during the reset are dropped.
                                          A write that loses its first words to the
                                          reset does not take effect.
sample and core reset                     Samples presented during the reset are dropped.
core reset pulse in test mode             A pulse shorter than a clock cycle resets the
                                          core domain as any core reset does.
CLEAR bit 1 and a role swap of the same   A swap in the cycle of the clear leaves the count
carrier (release 1.1)                     at 1. Seen from the ring, a swap at the fifth core
                                          edge after word 3 reads 0 or 1 (order is free),
                                          one before it is cleared and one after it counted.
CLEAR bit 1 and swaps of both carriers    Each count follows the row above on its own; one
(release 1.1)                             clear acts on both counts in the same cycle.
CLEAR bit 1 and a core reset (release     The counts are 0 after the reset either way. A
1.1)                                      clear that reaches the core during the reset or
                                          in its first four cycles after it is discarded.
CLEAR bit 1 and a ring reset (release     The ring reset issues no command and leaves the
1.1)                                      counts unchanged. A write that loses words to the
                                          reset does not act; one taken before the reset
                                          acts once, or not at all if the reset follows
                                          within six core cycles (order is free). It never
                                          acts twice.
role swap at a count of 255 (release 1.1) The count stays 255; the swap itself is not
                                          affected.
role swap at 255 and CLEAR bit 1 in the   The count becomes 1.
same cycle (release 1.1)
CLEAR written with 0x3 (release 1.1)      Both commands act, in the same core cycle or in
                                          adjacent ones (order is free).
CLEAR bit 0 and a sticky flag set in the  The flag stays set.
same cycle
SWITCHES read and CLEAR bit 1 (release    A read whose word 2 is taken more than 2 us after
1.1)                                      the clear's word 3 returns the counts since the
                                          clear; an earlier read may return the value
                                          before it. Both bytes come from one value.
revertive start and a pending FORCE       One crossfade starts, to the preferred branch. It
(release 1.4)                             takes the pending request, and also a request that
                                          reaches the core in the cycle of the start.
                                          force_dropped is not set.
revertive start and a fade switch         One crossfade starts, to the preferred branch, and
(release 1.4)                             it is counted once.
FORCE with revertive switching on and the The forced crossfade leaves the preferred branch. A
preferred branch active (release 1.4)     revertive crossfade returns to it once it is
                                          converged and the hold-off is over, unless lockout
                                          is set.
CLEAR and a revertive swap (release 1.4)  Bit 1 treats the swap as any other, by the rows of
                                          CLEAR bit 1 above. Bit 0 clears only the sticky
                                          flags and does not affect revertive switching or
                                          lockout.
lockout set during a crossfade (release   The crossfade runs to its end. No fade-triggered or
1.4)                                      revertive crossfade starts after it while lockout
                                          stays set.
lockout cleared during a crossfade        The crossfade runs to its end. After it, fade and
(release 1.4)                             revertive starts follow their usual conditions.
lockout cleared outside a crossfade       A fade-triggered or revertive start whose
(release 1.4)                             conditions hold comes at the first evaluation after
                                          the core takes the value.
lockout set with a FORCE pending (release The forced request starts once the standby is
1.4)                                      converged, or is dropped on its timeout, as without
                                          lockout.
lockout cleared with a FORCE pending      The request stays pending. It starts once the
(release 1.4)                             standby is converged, or is dropped on its timeout.
                                          Lockout makes no difference to it.
lockout and a fade or revertive start at  The start happens if the evaluation comes at or
the same evaluation (release 1.4)         before the edge at which the core takes the new
                                          value (order is free). A crossfade that starts runs
                                          to its end.
revertive switching turned off during a   The crossfade runs to its end. Bits 2 and 3 act
revertive crossfade (release 1.4)         only on starts.
CTRL bits 0 and 1 changed with revertive  The preferred branch changes from the first
switching on (release 1.4)                evaluation after the core takes the value, without
                                          a core reset. Unless lockout is set, a carrier
                                          whose active branch is no longer preferred
                                          crossfades to the new preferred branch once it is
                                          converged and the hold-off is over, after any
                                          running crossfade. A revertive start at the edge at
                                          which the core takes the value may still go to the
                                          old preferred branch (order is free), and the
                                          carrier then returns after the hold-off.
CTRL bits 0 and 1 changed with revertive  The active branch changes only at the next core
switching off (release 1.4)               reset, as in earlier releases.
core reset and the protection controls    The core loads the roles from its first copy of
(release 1.4)                             CTRL bits 0 and 1 after the release, before the
                                          first evaluation. A write in flight at the release
                                          is wholly in that copy or not in it at all, so each
                                          carrier starts on its preferred branch and no
                                          revertive switch is due. Bits 2 to 5 keep their
                                          values and act from the first evaluation
                                          (Specification, section 4.2).
ring reset and the protection controls    CTRL returns to 0, and the core takes the value
(release 1.4)                             once the ring is out of reset. From the first
                                          evaluation after that, revertive switching and
                                          lockout are off and main is the preferred branch of
                                          both carriers. The roles do not change, and a
                                          running crossfade runs to its end. A carrier on its
                                          diversity branch stays there until a switch or the
                                          next core reset.
revertive switching with HOLDOFF = 0      A revertive start can come at the evaluation after
(release 1.4)                             the first symbol with the swapped roles, which
                                          applies k = 1 to the third symbol with them. A fade
                                          switch away from the preferred branch can then be
                                          followed by a revertive switch back 66 symbols
                                          after its start. The pair repeats, with a swap
                                          every 66 symbols, only while lockout is clear, the
                                          preferred branch meets the fade condition as the
                                          active branch and the convergence condition as the
                                          standby, and the other branch is converged and
                                          within the margin as the standby (Specification,
                                          section 7.6).
DESKEW applied to the preferred branch as A delay is applied only while no crossfade runs,
standby (release 1.4)                     and the branch's average restarts at full scale
                                          with it, so no revertive start follows before the
                                          branch has converged again. A start decided in the
                                          cycle in which the delay is applied used the figure
                                          from before the restart, and its crossfade runs to
                                          its end.
========================================= ===================================================

6. Release 2.0
==============

Release 2.0 keeps every port, feedthrough and register of release 1.4. The
core clock runs at 6.666 ns (Specification, section 12).

6.1 Timing at the ports
-----------------------

The relations of section 3 become those of the following table in release
2.0.

==================================================== ===================================
Relation                                             Cycles
==================================================== ===================================
``eq_valid`` after the ``smp_valid`` of its symbol   2 to 7 + 10 (aligned to the round)
``dec_valid`` at the slice after its ``eq_valid``    LOOP_LATENCY - 2 = 5
``sym<c>_valid`` after the combiner's inputs         4
slice output to combiner input register              1
==================================================== ===================================

6.2 Registers
-------------

The registers that change are listed in the following table. All others are
as in section 4.

====== ============ ==== =========== ===========================================================
Addr   Name         Type Reset       Fields
====== ============ ==== =========== ===========================================================
0x00   ID (top)     R    0xD200      design identifier of release 2.0
0x04   DESKEW0      RW   0x0000      [8:0] D of branch 0, 0 to 509; 510 and 511 are written
                                     as 509
0x05   DESKEW1      RW   0x0000      [8:0] D of branch 1
0x06   DESKEW2      RW   0x0000      [8:0] D of branch 2
0x07   DESKEW3      RW   0x0000      [8:0] D of branch 3
0x00   ID (slice)   R    0xE200      slice identifier of release 2.0
0x02   EPOCH        RW   0x0100      [11:0] epoch length E in symbols; values below 10 are
                                     written as 10
====== ============ ==== =========== ===========================================================

6.3 Requests on one resource
----------------------------

The following table adds the cases where the FIFO's two-cycle read, its
depth or the latencies of release 2.0 meet another request. The cases of
section 5 hold as before.

========================================= ===================================================
Requests                                  Outcome
========================================= ===================================================
SLIP and a pair read in flight            A slip never falls between the two reads of a
                                          pair. It is applied in a cycle without a read,
                                          before the next symbol, whose reads start from
                                          the advanced pointers.
SLIP or a delay change in the cycle in    The symbol goes first and is read from the old
which a symbol is due                     pointers. The slip or change is applied in the
                                          next cycle without a read, so no symbol is
                                          delayed by it (Specification, section 12.2).
delay change in the cycle of a pair's     The change is applied in the next cycle without a
second read                               read, before the next symbol. The pair in flight
                                          is sent as read.
write to a word not yet read, or to a     The word is written and the branch's overrun flag
word read at one of the two previous      is set (sticky until ``CLEAR`` bit 0). Samples of
edges                                     that branch may be wrong until the delay and the
                                          arrival skew are brought back within the range.
``D`` at 509 on one branch, 0 on the      The feeder starts once the later branch has its
other                                     pair written (511 samples on the branch at 0),
                                          and sends aligned pairs from then on. Every write
                                          comes at least three edges after the read of its
                                          word, and no overrun is flagged while the arrival
                                          skew is 0 (Specification, section 12.2).
core reset with reads in flight           Reads in flight are lost with the feeder's state.
                                          The read registers clear, the FIFO counters
                                          restart at 0, and the feeder starts again after
                                          ``FEED_START`` cycles and ``C - D_b + 2`` writes on
                                          branch b, with C the larger delay of the carrier,
                                          so no unwritten word is read.
ring reset with reads in flight           The reads complete and the feeder keeps running.
                                          ``DESKEW`` returns to 0 in the ring, and the core
                                          applies the new delay to the standby branch as any
                                          other change.
``EPOCH`` of 10 with ``SNAP`` armed       Each epoch's update and copy end before the swap,
                                          10 symbols after the epoch's last symbol, so every
                                          epoch swaps the banks and takes a snapshot while
                                          armed. No bank SRAM takes a read and a write in one
                                          cycle (Specification, section 12.4).
``EPOCH`` below 10                        Is written as 10 (section 6.2).
``FORCE`` and the n + 3 rule              A start decided after symbol n applies k = 1 to
                                          symbol n + 3. A ``FORCE`` that reaches the core in
                                          the cycle of a starting evaluation is taken by that
                                          crossfade, as in section 5.
========================================= ===================================================

7. Release 2.1
==============

Release 2.1 keeps every port, feedthrough and register of release 2.0 and
its timing at the ports. The host may program the block over the ring while
``core_clk`` is stopped and then start the core clock (Specification,
section 13).

7.1 Registers
-------------

The register that changes is listed in the following table. All others are
as in sections 4 and 6.2.

====== ============ ==== =========== ===========================================================
Addr   Name         Type Reset       Fields
====== ============ ==== =========== ===========================================================
0x00   ID (top)     R    0xD201      design identifier of release 2.1; a part that reads
                                     0xD201 takes configuration written with ``core_clk``
                                     stopped
====== ============ ==== =========== ===========================================================

7.2 Requests on one resource
----------------------------

The following table adds the cases where a ring write or reset meets a
stopped or starting ``core_clk``. Edges are the rising edges of
``core_clk``, edge 1 being the first after it starts. Each row holds with
the core out of reset and no ring write in progress when the clock starts,
unless the row says otherwise (Specification, section 13). The cases of
sections 5 and 6.3 hold as before.

========================================= ===================================================
Requests                                  Outcome
========================================= ===================================================
configuration written with ``core_clk``   The core's copy takes it by edge 64, and at edge 2
stopped, then the clock started           or 3 if the clock stopped within a write. Until
                                          then the core runs on the copy from before the
                                          stop.
configuration and then a command written  The copy is taken at edge 3 and the command acts
with ``core_clk`` stopped                 from edge 5, so the command sees the new
                                          configuration. ``CONV_THR`` and then ``FORCE``
                                          evaluate the forced request against the new
                                          threshold.
one command written once with             The command acts once, from edge 5. Commands are
``core_clk`` stopped                      written with ``core_clk`` running; this outcome is
                                          stated for checking.
commands of different bits written with   All act in the same cycle, from edge 5, whatever
``core_clk`` stopped                      their order, and the rows of section 5 for
                                          requests in one cycle apply.
one command bit written twice with        The two toggles cancel and no request is made, for
``core_clk`` stopped                      ``FORCE``, ``SLIP``, ``CLEAR`` and the slices'
                                          ``SNAP`` and ``TAP_SEL``. ``SNAP`` reads its slot
                                          with no copy armed, and ``TAP_SEL`` reads the
                                          second request while the tap result keeps that
                                          of the request before. ``TAP_STATUS`` reads ready
                                          0 until a later request is served.
ring reset with ``core_clk`` running      No command is taken, as in every release.
ring reset with ``core_clk`` stopped      Each command bit written an odd number of times
                                          between the ring reset before and the stop acts
                                          once, from edge 5, and the reset values reach the
                                          copy by edge 64. Commands written within the stop
                                          are cleared by the reset and never act. A ring reset is therefore applied with
                                          ``core_clk`` running.
core reset asserted with ``core_clk``     The copy is taken at the seventh edge counted from
stopped                                   the later of the release and the clock's start.
                                          Commands written while the core is in reset are
                                          discarded.
``core_clk`` started during a ring write  Not supported. The copy can take a register with
or a ring reset                           some bits new and some old from one of the first
                                          three edges and keep it until the flag falls, such
                                          as ``DESKEW2`` from 255 to 256 taken as 511, which
                                          sets the branch's overrun flag. The written value
                                          is in the copy at the third or fourth edge after
                                          the ring edge at which the flag falls. A command
                                          that meets such a write acts on the copy from
                                          before the stop until then.
reads of core values with ``core_clk``    ``MSE``, ``STATUS`` with its bit 15, ``SWITCHES``,
stopped                                   ``SNAP_INFO``, ``EPOCHS`` and the tap results
                                          keep their last refresh. After a ring reset they
                                          read 0 until the first refresh after the clock
                                          starts, within 64 core cycles.
ring write or reset with ``core_clk``     Not supported, in the top and in the slices. A
running at a period above 13.3 ns         copy can take a half-written register, such as
                                          ``DESKEW2`` from 255 to 256 taken as 511 or a
                                          slice's ``EPOCH`` from 256 to 255 taken as 0.
========================================= ===================================================

8. Release 2.2
==============

Release 2.2 keeps every port, feedthrough and register of release 2.1 and
its timing at the ports. It changes the feeder's start, the hold of the
standby on a fast fade and the handling of a reset of one clock domain
(Specification, section 14).

8.1 Registers
-------------

The registers whose reset value or reading changes are listed in the
following table. All others are as in sections 4, 6.2 and 7.1.

====== ============== ==== =========== =========================================================
Addr   Name           Type Reset       Fields
====== ============== ==== =========== =========================================================
0x00   ID (top)       R    0xD202      design identifier of release 2.2
0x00   ID (slice)     R    0xE202      slice identifier of release 2.2
0x03   SNAP (slice)   RW   0x0000      reads the slot of a waiting request and 0 otherwise
                                       (Specification, section 14.4)
0x07   TAP_STATUS     R    0x0000      [15] core running, from the reset synchronizer of
       (slice)                         Specification section 14.4; [0] ready, 1 once a request
                                       written since the last reset of either domain has been
                                       served
====== ============== ==== =========== =========================================================

A write to ``SNAP`` or ``TAP_SEL`` while ``TAP_STATUS`` bit 15 reads 0
stores the slot and tap fields, which read back as written, but makes no
request. Reads of ``MSE``, ``STATUS``, ``SWITCHES`` at the top and of the
slices' core values return 0 while the node's core-running flag is low,
from the second or third ring edge after the core reset is asserted to the
fourth or fifth after its release, and then until the ring's first copy of
the core's new values, about the eighth ring edge after the release.

8.2 Requests on one resource
----------------------------

The following table gives the outcomes that change in release 2.2. The
cases of sections 5, 6.3 and 7.2 hold where no row below replaces them.

========================================= ===================================================
Requests                                  Outcome
========================================= ===================================================
TAP_SEL request and a ring reset          ``TAP_STATUS.ready`` reads 0 after the reset until
                                          a request written after it is served. A request
                                          written before the reset may still be served by
                                          the core; its result is never shown as ready.
SNAP armed and a ring reset               The reset disarms it once the core takes the reset
                                          configuration, and ``SNAP`` reads 0. A ``SNAP``
                                          written after the reset reads its slot until its
                                          copy is done, as any other.
SNAP armed and a core reset of any width  ``SNAP`` reads 0 from the third ring edge after
                                          the reset is asserted at the latest, and no copy
                                          is made.
SNAP or TAP_SEL written while the core is The fields are stored and no request is made;
in reset or while ``TAP_STATUS`` bit 15   ``SNAP`` reads 0 and ``TAP_STATUS.ready`` 0. The
reads 0                                   request is written again once bit 15 reads 1.
ring reset and the slices' commands       No command reaches a slice core, whether the
                                          toggles were set or not.
ring reset with ``core_clk`` stopped      As in section 7.2 for the top's commands. The
                                          slices' ``SNAP`` and ``TAP_SEL`` written within the
                                          stop are not cleared by the reset: each acts once
                                          the clock starts, on the reset configuration (slot
                                          0, tap 0), and its result reads neither as a
                                          waiting ``SNAP`` nor as ready.
read of a core value and a core reset     A read whose word 2 is taken before the node's
                                          flag falls returns the value from before the
                                          reset, and a later one returns 0. Every value read
                                          is one that the core held or 0, never a mix.
samples and the feeder's start            Complete pairs older than the newest pair at the
                                          start are skipped (Specification, section 14.2),
                                          after power-up and after a core reset in
                                          mid-traffic. ``D`` up to 509 with the branches
                                          aligned sets no overrun flag.
sudden loss of the active branch          The standby is held, and measured against its own
                                          point, from at most 20 symbols after the active's
                                          first faded sample pair, while the active's fast
                                          or slow average exceeds ``FADE_THR``
                                          (Specification, section 14.3).
SLIP before the feeder's start            Applied after the first symbol, as in release 2.1.
DESKEW reaching the core in the cycle     The start moves to the next edge that completes a
before the feeder's start                 pair, and the value is an initial delay. A value
                                          that reaches the core at the start edge is a
                                          change after the start.
========================================= ===================================================

9. Release 2.3
==============

Release 2.3 keeps every port, feedthrough and register of release 2.2 and
its timing at the ports. It changes which branch is held off its training,
the converged condition of a start and the cycles in which a standby delay
is applied (Specification, section 15). ``ID`` reads 0xD203 at the top and
0xE202 at every slice.

The following table gives the outcomes that change in release 2.3. The
cases of sections 5, 6.3, 7.2 and 8.2 hold where no row below replaces
them.

========================================= ===================================================
Requests                                  Outcome
========================================= ===================================================
FORCE while the standby's fast figure is  The request waits, as for an unconverged standby,
above ``FADE_THR``                        and ends with ``force_dropped`` at FORCE_TIMEOUT if
                                          the figure stays above (Specification, section
                                          15.3).
DESKEW write for the standby and an       The change waits for the cycle after the
evaluation                                evaluation's state register edge, so a start and a
                                          restart never meet (Specification, section 15.3).
loss of the crossfade's target            The active is held within 20 symbols and stays
                                          held after the swap while the lost branch's figures
                                          exceed ``FADE_THR`` (Specification, section 15.2).
========================================= ===================================================

10. Release 2.4
===============

Release 2.4 keeps every port, feedthrough and register of release 2.3 and
its timing at the ports. It changes the numbers that each slice's ring
node gives to ``SNAP`` and ``TAP_SEL`` requests (Specification, section
16.2), so that the readback rules of sections 4.2, 5 and 8.1 hold for any
number of requests. ``ID`` reads 0xD204 at the top and 0xE203 at every
slice.

The following table gives the outcomes that change in release 2.4. The
cases of sections 5, 6.3, 7.2, 8.2 and 9 hold where no row below replaces
them.

========================================= ===================================================
Requests                                  Outcome
========================================= ===================================================
``SNAP`` or ``TAP_SEL`` after 14 or more  ``SNAP`` reads the slot of the waiting request and
requests in a row that the core does not  ``TAP_STATUS.ready`` reads 0, as after any write,
report (``SNAP`` 0, a ``SNAP`` replaced   until the core reports the new request (its copy
before its update, a ``TAP_SEL``          is made, or its value stands in ``TAP_I`` and
replaced before it is served)             ``TAP_Q``).
========================================= ===================================================
