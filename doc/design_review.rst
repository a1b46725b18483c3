.. ==========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ==========================================================================

====================================
Diversity Equalizer: Design Review
====================================

1. Findings on the plan
=======================

The plan was reviewed against the requirements before design work, by
reading only. The following table keeps each finding, its severity, the fix
that the specification now carries and the test or run that covers it. A
cover marked "open" has not been run yet.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
DR-01 One top scan pair must join ring_clk and          high     Five scan pairs at the top; chains 0 to 3 thread  Scan shift simulation of every chain at
      core_clk flip-flops in one chain                           the core_clk share and the slices' chains i,      both levels (passes, five chains each)
                                                                 chain 4 the five ring nodes
DR-02 FIFO array supply (VDDARRAY!) on Metal4 is        high     Signal-only blockages; a Metal5 macro grid on     Top grid and LVS checks; CI floorplan
      unreachable under Metal5 and TopMetal1 blockages           every FIFO joined up to TopMetal2                 check of supply connection
DR-03 Separate synchronizers release the levels one     high     One synchronizer per reset in the top; slice      Bench runs core_reset and ring_reset
      cycle apart; a ring word is lost at the first              reset pins from top registers, equal stages       (first-cycle sample and ring frame)
      slice
DR-04 Deskew FIFO popped on "both can deliver" pairs    high     Read pointers set from D once; read only R below  Bench run deskew (D = 0 and 254), gate-
      sample n with n; reading at W - D reads the word           W; feeder starts after D + 1 writes               level simulation from random start
      being written or unwritten words
DR-05 MSE reset to zero looks converged, so a forced    high     Averages reset to full scale; hold-off counts     Bench run force_reset
      switch after reset fades onto an untrained slice           from release
DR-06 Unbounded hold-off and slow leak push a switch    medium   Forced switch skips the hold-off; HOLDOFF and     Bench runs limits and workload;
      past 50,000 cycles                                         LEAK limited; stale forced requests dropped       goal bench_switch_cycles_max
DR-07 Snapshot writes land on the bank that has just    medium   Swap a fixed SWAP_SYMBOLS = 9 after the epoch's   Bench run snapshots (shortest epoch),
      become active; the swap moves with the loop                last symbol, derived for the 13-cycle loop and    symbol by symbol against the model
      latency                                                    twelve writes
DR-08 Ring tap reads return another epoch's taps        medium   Bank of each snapshot recorded; snapshot read     Bench run snapshots (working set and every
                                                                 waits for an idle bank; working set from the      slot read through the ring)
                                                                 active bank's read register
DR-09 With two MACs a bank holds six snapshots          medium   Two taps per word, steps alternating between the  MACS = 3 was chosen; ``make bench-macs2``
                                                                 SRAMs, five words a set                           runs snapshots, workload and both resets at
                                                                                                                   MACS = 2 on the RTL (pass)
DR-10 SRAM output registers far from a 784 um pin edge  medium   Read and write registers in a 40 um channel       Placed timing of the SRAM read paths; CI
      and logic at 77% local density                             under each SRAM, channels as placement regions    floorplan check of the regions' density
                                                                                                                   ceilings (R3-1)
DR-11 East outputs miss 3.4 ns against 5.1 ns of        medium   Port budgets from the mean clock arrival; port    Top timing and port-skew checks; flat
      insertion; west inputs miss hold                           registers next to their pins                      timing script (both pass, run t05)
DR-12 North slices' unused feedthrough inputs face the  medium   A band of top rows above the north slices, the    Top structure check and LVS (pass, run t05)
      die margin and cannot be tied                              halo and three rows (R3-5)
DR-13 D range 0 to 253 covers only 5.693 us             low      D from 0 to 254                                   Bench run deskew (D = 254)
===== ================================================= ======== ================================================= ==========================================

2. Cases from the second review
===============================

A second reading of the plan worked the cases below through it. Each held
for the plan and was settled in the specification and the reference model.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
R2-1  Sudden loss of the active branch: the standby is  high     Fade state (active figure over FADE_THR) holds    Bench run dead_branch
      measured against wrong decisions, looks                    the standby's adaptation and measures it against
      unconverged, and no switch is ever allowed                 its own nearest point; CTRL chooses the active
                                                                 branch at core reset
R2-2  Reading at the write count loses or repeats       high     Pointers set from D once, advanced by one per     Bench run deskew (irregular valid spacing)
      samples when valid spacing varies                          sample, symbol sent only when both branches hold
                                                                 both samples
R2-3  Core reset in mid-traffic can leave a carrier on  medium   SLIP command per carrier drops one sample pair    Bench run slip
      the wrong half-symbol phase                                (T/2)
R2-4  The active branch can never be given a delay      medium   Both delays loaded from the ring registers before Bench run deskew_change
                                                                 the feeder starts after every core reset
R2-5  A new standby delay corrupts a crossfade or       medium   New delay held during a crossfade; the branch's   Bench run deskew_change
      passes the convergence test on old MSE                     MSE set to full scale when the delay applies
R2-6  A forced switch that starts just before 50,000    medium   Forced requests dropped at FORCE_TIMEOUT =        Bench run force_reset (timeout case)
      cycles ends after it                                       50,000 - 66 x 6 - 104 cycles
===== ================================================= ======== ================================================= ==========================================

3. Findings of the project's own work
=====================================

Later work found the following faults in the plan or the design. Each was
fixed at its cause, or is listed as open.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
P-1   A ring reset cleared the configuration in the     medium   Configuration cleared synchronously one ring      Bench run ring_hold
      instant it raised the busy flag, so the core               edge after the busy flag rises
      copied reset values before it saw the flag
P-2   Registers behind a clock gate kept random start   medium   Each gate also opens while reset is asserted      Top gate-level simulation from random
      values when reset was low from power-up, since                                                               starts (run t05)
      no reset edge reached them in simulation
P-3   The placer pulled port registers up to 2.8 mm     medium   Port registers held in 100 um regions along       checks/bus_report.py; port skew check
      from their pins                                            their edges                                       (run t05)
P-4   With 0.270 mm2 of cells against the planned       medium   The regional rule withdrawn in the revised        Utilization check at both levels; run s09
      0.36 mm2, 52% by the plan's definition and 52%             floorplan (R3-1, R3-3); the outline derived at
      in every region cannot both hold in the slice              52% from the synthesized area
===== ================================================= ======== ================================================= ==========================================

4. Review of the revised floorplan
==================================

After trial synthesis the floorplan was derived again from the synthesized
areas at 52%, and die-area goals were locked at both levels. That revision
was reviewed by reading, against the requirements and the layouts built
before it. The following table keeps the cases.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
R3-1  A core of 537 um narrows the area east of the     high     The outline is routed before it is adopted and    Run s09: six rows under the column (537 um)
      SRAM column to about 87% density, and logic                the density ceilings are taken from that run;     overflowed round the column's west end; the
      under the column would cross its end, where c01            the rows under the column may widen the channels  adopted 529 um core with 43 um channels
      already sat at 101%                                        instead                                           routes clean, with one gcell edge two tracks
                                                                                                                   over at global route (open); ceilings 45%
                                                                                                                   and 85% in the CI floorplan check
R3-2  A slice at its goal, built into the top by the    medium   Top goal derived from the slice goal,             die_area_um2 goals of both levels
      floorplan rules, exceeds a top goal of                     4,540,000 um2, one utilization point at both      (slice 814,912 um2, top 4,464,084 um2)
      4,510,000 um2                                              levels
R3-3  The slice's channel floors counted as placeable   medium   One rule at both levels, the level's own logic    checks/utilization.py in make signoff, CI
      while the top's channels did not, and the                  area less macros and halos; the floorplan checks  and the floorplan checks of both levels
      floorplan check and the utilization script                 call the same script
      disagreed by ten points
R3-4  A strip rounded up to whole rows can read 50.8%   low      Strip rounded to the nearest row                  Utilization check: strip 52.0%
R3-5  A band of 10 um leaves two rows, which the row    low      Band of the halo and three rows (15.36 um)        Top floorplan check (band, ties) and LVS
      cutter drops, so the north slices' ties have no
      row
===== ================================================= ======== ================================================= ==========================================

5. Review of the change for release 1.1
=======================================

The change of release 1.1 (saturating switch counts and ``CLEAR`` bit 1) was
reviewed before its RTL was written, by reading only the requirements, the
specification and the change request. The following table keeps the cases.
Where the design of release 1.0 already gives the outcome, the fix is the
statement that the interface now makes of it.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
C-1   A ring reset drops the ring's toggle of a         high     Already so in 1.0: the core takes a command only  Bench run switch_counts (ring reset with
      command, which the core could take as a new                while its copy of the ring's running state is     counts held, and a clear just before a
      clear; a clear in flight could act twice                   high, and that copy falls one stage ahead of the  ring reset)
                                                                 toggles. The interface states that a ring reset
                                                                 issues no command and that a clear acts once or
                                                                 not at all
C-2   A clear and a role swap in one core cycle can     medium   A swap in the cycle of the clear leaves the count Bench run switch_counts (clears placed
      lose the clear or the swap                                 at 1; the window in which the order is free is    round swaps), against the model; the
                                                                 given in core clock edges after word 3            count probe on the RTL (make eco-bench)
                                                                                                                   for the same cycle
C-3   Swaps between the value that a read returns and   medium   Stated in the interface: such swaps are counted   Not testable as a fault; the reading
      the following clear are counted in neither                 in neither reading. An exact read-and-clear       rules are checked by switch_counts
      reading                                                    would change the command that the change request
                                                                 defines
C-4   After a ring reset the ring's copy of SWITCHES    medium   Stated in the interface: the copies read 0 until  Bench run switch_counts (reads after a
      reads 0 until it is refreshed, which looks like a          their first refresh, within 16 ring cycles after  ring reset)
      quiet link                                                 the reset; the counts themselves are unchanged
C-5   A short busy pulse could let the ring take a      low      Already so in 1.0: the core's busy flag stands    Clock-domain crossing check (qualified
      copy while the counts change                               26 cycles and the snapshot changes at cycle 24,   scheme) and every bench read against the
                                                                 well inside it                                    model
C-6   A 16-bit read could take its bytes from two       low      Already so in 1.0: both bytes are taken in the    Bench reads of SWITCHES after clears
      values                                                     ring cycle of word 2; the interface says so
C-7   255 has no stated meaning, and 1.0 and 1.1 read   low      The interface states that 255 means 255 or more   Bench run switch_counts (past 255 swaps)
      the same ID                                                and that both releases read ID 0xD1E0; the
                                                                 integration notes say how to tell them apart
C-8   New flip-flops lengthen the scan chains or break  low      Every new flip-flop is a scan flip-flop in a      Scan shift simulation through every chain
      full scan                                                  chain of its clock; the integration notes give    of the ECO top
                                                                 the new lengths
C-9   A core reset in an interval restarts the counts   low      Stated: a core reset clears both counts, and the  Bench run switch_counts (core reset)
      unseen                                                     counts cover the time since the later of the last
                                                                 clear and the last core reset
C-10  CLEAR bit 0 and a sticky flag set in one cycle    low      Already so in 1.0: the flag stays set; the        Not checked by a bench run; read from the
      has no stated outcome                                      interface now has the row                         RTL of the flags' registers
===== ================================================= ======== ================================================= ==========================================

6. Review of the changes for release 1.2
========================================

The planned changes of release 1.2 (registers that load only where their
value is used, gated accumulators) were reviewed by reading only the
requirements, the specification and the list of changes. The following
table keeps the cases. The rule held for release 1.2 is that every output
of both levels carries the value of release 1.1 in every cycle, in
functional mode, from every reset. Each section of this review numbers its
findings under a prefix of its own, so these cases are R4-1 to R4-10 and
R3-1 to R3-5 remain those of the revised floorplan in section 4.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
R4-1  Gating the combiner's products and sum would hold medium   The combiner stays as in 1.1: its input, product  Lockstep check, every output on every
      ``sym<c>_data`` while a crossfade steps the                and sum registers load in every cycle             edge of the 13 bench runs (make
      weight between symbols, where 1.1 changes it                                                                 check-lockstep)
      with its valid low
R4-2  A read register whose flag is held in reset, or   medium   The flag records every access of its macro, read  Lockstep check (runs core_reset,
      that loads only after reads, misses the load at            or write, from the register that drives the       ring_reset, snapshots); the kit's SRAM
      the end of reset or during the default-set                 macro's enable, and resets to 1; the macros hold  models read for the held output
      write, and a slot-0 readback could return a                their output between accesses
      tap from before the reset
R4-3  The 1.1 bench checks valid data only, and a       medium   A lockstep check of the 1.2 RTL against 1.1 at    Lockstep check; four-state check of the
      proof of 1.2 against 1.1 would not close over              both levels on every bench run, and the           1.2 top (checks-1_2). No per-register
      the accumulators and black-box SRAMs                       four-state check on the 1.2 netlists              proof of the gate enables was written
R4-4  The feeder's pointer gate could miss a slip       medium   The gate's enable is the union of the branches    Bench run slip; lockstep check
      applied outside the listed load terms                      of the register's load, ``!started || adjust ||
                                                                 issue``; a slip acts only in an adjust cycle
R4-5  Gating the readback request on its command would  medium   ``req_pending`` stays on the free clock; only the Bench run snapshots (readbacks); lockstep
      lose the clear of its pending flag                         request's fields, which load only on the          check
                                                                 command, are gated
R4-6  Gates on port registers move their clock          medium   The slice's sample, decision and output           Sign-off slack and port budgets of both
      latency, and enables from ports shorten the                registers are gated and timed by the sign-off     1.2 levels; flat timing, insertion delay
      input budgets                                              against the port budgets; the combiner's input    and skew (checks-1_2)
                                                                 register, whose inputs arrive late, is not
R4-7  A held MSE step could differ from 1.1 where the   low      None needed: ``step`` and ``step_apply`` load at  Lockstep check
      leak changes between its load and its use                  the same edge, as in 1.1
R4-8  A register file of six entries and a read flag    low      The accumulators are three banks of ``STEPS / 3`` Two-MAC runs on the 1.2 RTL
      on reads alone fail with MACS = 2                          entries, and the read flag follows any access     (make bench-macs2-1_2)
R4-9  Mutants that force a gate's enable to 1 change    low      None: such a mutant changes power only. The       Sign-off mutant check of both 1.2
      no output and survive                                      sign-off's mutant figures of 1.2 say how many     configurations
                                                                 survive
R4-10 New flag flip-flops and a new placement change    low      Release 1.2 is built from its sources, as         Scan shift simulation through every chain
      the scan chains                                            required; the integration notes give the chain    of the 1.2 top (checks-1_2)
                                                                 lengths
===== ================================================= ======== ================================================= ==========================================

7. Review of release 1.2 and of the spare plan of release 1.3
=============================================================

Release 1.2 was reviewed once it was signed off, and its findings F1 to F3
are fixed in release 1.3. The spare plan of release 1.3 (Floorplan,
section 11) was then reviewed by a reader who had only the requirements,
the specification, the floorplan and run e01, and who worked five cases
through it: a change in the ring domain, one at a slice's far corner, one
in the top's strip beside a combiner, one that needs eight flip-flops and
one on a path with little slack. The following table keeps both sets of
findings. The reviewed plan had 16 islands a level of 23 gates and two
flip-flops, and two islands near the ring registers on ``ring_clk``.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
F1    Section 6 reused R3-1 to R3-10 beside section 4's low      Section 6 takes the prefix R4, and run p02 cites  This table
      R3-1 to R3-5, so run p02's "finding R3-1" named            R4-1
      two cases
F2    The integration notes' open items gave run m03's  low      The open items of the integration notes follow    Integration notes, open items
      results of release 1.0 (29 and 30 checks)                  the current release, each figure with its run
F3    Global routing overflows in both levels, 245      medium   Top: every third TopMetal1 strap pair in the      Run f01; runs m07 and the README give
      edges in the 1.2 top (107 in 1.0), against the             strip, since each pair's via stacks close Metal3  the figures of the release. Still open
      specification's routability rule                           and Metal5 tracks in the busiest columns. Slice:
                                                                 gates that merge two SRAMs' read data one gate
                                                                 after the read registers join the multiplexer
                                                                 regions east of the column
S-1   Four ring_clk spares a level, in the two islands  medium   One island of six ring_clk flip-flops at the      Spare report (ring count); run f02
      nearest the ring node, are too few for a                   centre of the ring registers; the grid islands
      six-bit ring field, and they took the core                 keep their core_clk flip-flops
      spares from the islands beside the core bridge
S-2   A register in the top's FIFO gap at               medium   The top's grid has 15 columns, one at the gap's   Spare report (reach, 300 um); run f02
      (1,530, 19) um is 304 um from the nearest island           centre, whose island moves to the middle of the
      of a 16-column grid at y = 232 um                          gap's rows
S-3   A metal change cannot resize, and a drive-1       medium   Each island holds one ``sg13g2_buf_8`` for long   Metal-only trial, run f03: with spare
      spare driving a wire to a far island fails                 branches, and the ECO steps buffer long changed   buffers the miss falls from 5.23 to
      slew and setup, as run e01's 0.9 ns slew showed            nets. A change on a path with less than 0.5 ns    1.59 ns; still open
                                                                 of slack is timed on its planned spares before
                                                                 it is made
S-4   A six-bit register with an enable needs a hold    medium   Two MUX2 an island. No spare clock gate: a new    Floorplan, section 11.1
      multiplexer a bit, since spare flip-flops are on           gate would need a tree behind it, which a metal
      the ungated tree; one MUX2 an island is short              change cannot build
S-5   The two stages of a synchronizer built from       low      The stitchers keep each island's spare            Spare report (chain positions); run f02
      spare flip-flops may not follow each other in              flip-flops together in island order
      the chain, which section 9 requires
S-6   Section 11.2 said no island stands on the SRAM    low      The wording names the channel floors, which are   Floorplan, section 11.2
      channels, then put eight islands there                     placement blockages, apart from the SRAM-side
                                                                 rows that take the islands
S-7   A ring change at the top's north edge, between    low      None: the channels and band hold no register.     Floorplan, section 11.3 states the
      ``u_slice3`` and ``ring_out``, is about 1,290 um           Such a change takes the ring island's spares      exception
      from the nearest ring spares                               and 2.6 mm of wire, which the 40 ns ring clock
                                                                 leaves room for
S-8   The top's share of spares was 2.8% on a count     low      Shares are given against the placed cells of the  Floorplan, section 11.2
      without antenna and tap cells, 2.6% on the                 README's size row
      README's placed count
===== ================================================= ======== ================================================= ==========================================

The plan's build found one more fault of its own. Spare flip-flops in the
slice's SRAM-side rows, where every register is behind a clock gate, drew
the ungated tree to the column's west end and moved the whole tree 0.5 ns
later (run f02). Spare flip-flops now stand only in islands that have
enough ungated sinks nearby.


8. Review of release 1.3 and of the change of release 1.4
==========================================================

Release 1.3 was reviewed once it was signed off, and its findings F4 to F8
are fixed in release 1.4. The change of release 1.4 (revertive switching,
lockout and ``ID`` 0xD1E1, made in metal only) was then reviewed by a reader
who had only the requirements, the specification and the interface, and
who worked cases through them: a revertive start with a pending ``FORCE``,
with a fade switch and with ``CLEAR``, lockout set and cleared during a
crossfade, changes of ``CTRL``, core and ring resets, and a hold-off of 0.
Its findings are V-1 to V-10. Where the RTL already gives the outcome, the
fix is the statement that the specification or the interface now makes of
it. The following table keeps both sets of findings.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
F4    Trial timing: the metal-only trial missed setup   high     The change is made as new functions at seven      Run e02 (plan) and run e03 (attempts);
      by 1.59 ns, where drive-1 spares 300 to 750 um             existing nets (the start of each carrier, five    slack of the sign-off of diveq_top_1_4,
      from the logic took paths of the switch                    read-data bits), found by their function and      run m08
      controller                                                 proved equal, in place of resynthesized cones: 26
                                                                 spare gates and 9 copied for the new registers,
                                                                 where the trial took 116 and freed 55. The new
                                                                 functions are synthesized within a budget from
                                                                 the routed top's arrival times, spares are chosen
                                                                 by slack (late paths weighted up to ten times in
                                                                 the mapping), and the planned mapping is timed
                                                                 before layout (``make metal-plan``)
F5    Untouched wires: the trial's router moved the     medium   Every other net, clock nets included, is held     check-held-wires; the frozen check of
      wires of 45 nets whose pins did not change, one            under do-not-touch while the router works.        diveq_top_1_4
      of them a clock net                                        checks/held_wires.py (``make check-held-wires``)
                                                                 fails on any net whose pins did not change and
                                                                 whose wires did, on any changed clock net and on
                                                                 any changed special net, and is seen to fail on a
                                                                 moved wire (``make check-held-wires-fault``). The
                                                                 frozen goal nets_rerouted comes from the change's
                                                                 own count
F6    Crossings: the trial's ring toggle had no         medium   The configuration diveq_top_1_4 runs the          Crossings check of diveq_top_1_4
      [[crossing]] entry, and the crossings check was            crossings check in full. CTRL bits 2 to 5 and
      not run                                                    their core copies have a qualified entry of their
                                                                 own, and the spare flip-flops' output nets carry
                                                                 the registers' names
F7    The hand-off manifest named a changed work tree   low      The figures of release 1.4 are recorded in a      Run m08; the hand-off manifest
                                                                 development run and committed before the closing
                                                                 run, which then compares them, so the hand-off
                                                                 names a clean commit
F8    Run times: CI took 28.3 minutes against 30, and   medium   ``make signoff`` signs off the current release    CI summary; README
      ``make signoff`` 110 minutes for seven                     (the 1.3 slice, the 1.4 top and their own
      configurations                                             checks), ``make signoff-all`` every
                                                                 configuration. CI keeps lock and design checks of
                                                                 every configuration, and the bench, mutants and
                                                                 coverage of the current release
V-1   The window in which a crossfade runs had no       medium   The window is defined once, from the edge of the  Specification, section 7.3; bench runs
      edges, so a FORCE in the cycle of a revertive              evaluation that starts the crossfade to the       revert (a FORCE taken by the return) and
      start, a delay applied at a start and the rise of          evaluation that swaps the roles. A FORCE that     force_reset (forced switch timing)
      STATUS bit 2 could each be read two ways                   reaches the core in the cycle of the start is
                                                                 taken by it without force_dropped. Section 7.6
                                                                 and the interface's rows on FORCE, DESKEW and
                                                                 STATUS follow it
V-2   A CTRL write in flight at a core release seemed   medium   The core's synchronized busy flag resets to busy, Specification, section 4.2; bench runs
      able to leave a carrier off its preferred branch,          and the roles are loaded from the core's first    core_reset and ident
      and CTRL.active_init was not defined                       copy of CTRL bits 0 and 1 in the next cycle,
                                                                 before the first evaluation, so each carrier
                                                                 starts on its preferred branch. The interface's
                                                                 core reset row follows
V-3   The interface let a configuration value act at    medium   The window of the crossing is given once, from    Specification, sections 7.1 and 8.2;
      the next symbol, where section 7.1 applies                 the ring edge that takes word 3 to the third or   Interface, sections 4.2 and 4.4
      decisions from symbol n + 2, and no window said            fourth core edge after the busy flag falls. A
      when the core takes a value                                value acts from the first evaluation after the
                                                                 core takes it, so on symbols from n + 2 on, and
                                                                 the interface's sections 4.2 and 4.4 and rows say
                                                                 so
V-4   The switch time bound added hold-off and settling medium   The worst case is max(rest of a running crossfade Specification, section 7.5
      but left out a crossfade, revertive or other,              + hold-off, settling) + start and crossfade +
      that runs when a fade begins                               pipeline, max((65 + 4,064) x 9, 12,776) + 594 +
                                                                 50 = 37,805 cycles with HOLDOFF 254, LEAK 11 and
                                                                 two MACs. The settling term reads 0.693 (ln 2) x
                                                                 2048 x 9
V-5   The 50,000-cycle bound said nothing of lockout    low      The bound applies with lockout clear. Under       Specification, section 7.5; bench run
                                                                 lockout no fade switch starts, and after a clear  lockout
                                                                 during a fade the switch counts from the edge at
                                                                 which the core's copy takes the clear
V-6   No row for lockout cleared with a FORCE pending,  low      Both rows added: the request stays pending and    Interface, section 5; bench run lockout
      or for revertive switching turned off during a             starts or times out as without lockout, and the
      revertive crossfade, and the row on CTRL bits 0            crossfade runs to its end since the bits act only
      and 1 changed with revertive switching on left             on starts. The third row says "unless lockout is
      out lockout                                                set"
V-7   The HOLDOFF = 0 row and section 7.6 let the fade  low      Section 7.6 lists the conditions of the pair      Specification, section 7.6; Interface,
      and revertive pair repeat on two conditions, and           (revertive switching on, lockout clear, the       section 5
      did not say that a fade state found before a swap          preferred branch faded as active and converged as
      reaches the new standby                                    standby, the other branch converged and within
                                                                 the margin) and notes that the old fade state
                                                                 applies to the new standby for two symbols after
                                                                 a swap. The row follows
V-8   Wait-to-restore read as counted from the recovery low      The hold-off counts from the last role swap, and  Specification, section 7.6; Interface,
      of the preferred branch, with no maximum                   a preferred branch that recovers after it is over section 4.4; bench run revert (HOLDOFF 8)
                                                                 is returned to once converged. The maximum is
                                                                 4,064 symbols, about 183 us at 22.2 Mbaud
V-9   Section 4.4 said that bits 0 and 1 set the active low      Bits 0 and 1 set the active branch directly only  Interface, section 4.4; bench runs revert
      branch only at a core reset, beside a revertive            at a core reset. With revertive switching on, the and ident
      return to a new preferred branch without one               carrier moves to the preferred branch by a
                                                                 revertive crossfade
V-10  Section 7.4 allows 104 cycles for the pipeline to low      Not changed: the timeout keeps the larger figure, Specification, sections 7.4 and 7.5
      the east port, and section 7.5 allows 50 for the           so it errs towards waiting longer
      same term
===== ================================================= ======== ================================================= ==========================================

The statement that release 1.4 with ``CTRL`` bits 2 to 5 at 0 behaves as
release 1.3 is covered by the lockstep check of release 1.4 against release
1.3 on the earlier bench runs.

9. Review of release 2.0
========================

The plan of release 2.0 was reviewed by reading, against the 1.4
specification, interface and RTL, and its findings are G-1 to G-3. The 2.0
specification and interface were then reviewed by a reader who had only the
requirements, the specification and the interface, and who worked cases
through them cycle by cycle: the FIFO's two-cycle read against the writes at
delays of 0, 285 and 509, delay changes and slips timed to a symbol's cycle,
the loop and the evaluation path against their limits, the derived
parameters, the rule n + 3, resets of each domain alone and the crossing at
6.666 ns. Its findings are V2-1 to V2-8. The following table keeps both
sets.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
G-1   New stages in the combiner and the slicer move    high     The evaluation path is in the latency table with  Bench assertion on every run: symbol m - 3
      the controller's state register past edge 12,              its limit. Every new stage lies on it, and the    is evaluated before the combiner samples
      so the parity select returns the state of symbol           controller's conditions need a register of their  the state of symbol m; runs workload and
      n - 2 and every crossfade step acts two symbols            own, so the rule moves to n + 3 in the            force_reset against the model
      late                                                       specification and the model together, with a
                                                                 select over the last three states. The state
                                                                 register stands at edge 16 of 18
G-2   A 10-cycle filter takes the error after round     high     GRAD_DELAY is derived from the filter depth and   Bench run workload with DECISION_PAD = 6
      j + 4 has taken its sign, and a write register             the loop limit (5), the history from it (28),     (loop at 13) against the unpadded model,
      on the tap update puts the last write into the             SWAP_SYMBOLS from the update and copy schedule    with the sign-queue assertion; run
      first copy cycle on the same single-port SRAM              (10). The copy starts after the last update write snapshots at the shortest epoch with the
                                                                                                                   bank read and write assertion
G-3   At D = 510 a delay change that costs a symbol     medium   D is at most 509; the overrun rule follows from   Bench run deskew_deep (D = 285 and 509,
      slot lets port A write the oldest word while its           the same rule; slips and changes never delay a    delay changes timed to a symbol) with the
      two-cycle read runs, and the overrun flag stays            read                                              FIFO assertions on every run
      clear
V2-1  A delay change that delays a read leaves the      high     A symbol that is due goes first; slips and        Specification, section 12.2; feeder of
      oldest word of a branch at D = 509 within two              changes wait for a cycle without a read. The      2.0; run deskew_deep with the FIFO
      edges of its next write, and the cost of a change          first read comes two edges after the write that   assertions
      was given three ways                                       completes the pair, and D <= 509 is derived from
                                                                 it
V2-2  An overrun threshold of 510 flags every symbol at medium   A sample flags when W - R, counted with it, is    Specification, section 12.2; runs
      D = 509 with the branches aligned                          511 or more: its word then holds an unread        deskew_deep (no overrun) and deskew
                                                                 sample or one whose read may be in flight
V2-3  The role swap was given at the evaluation after   high     The evaluation after n + 64 swaps the roles for   Specification, section 12.5; runs
      n + 65, which the rule n + 3 contradicts                   n + 67; those after n + 65 and n + 66 see k = 63  workload, force_reset, revert against the
                                                                 and 64 and start nothing                          model
V2-4  The evaluation uses two registers, and no edge    medium   The pair of edges is the evaluation's edge. The   Specification, section 12.5; runs revert
      said when a FORCE, a configuration copy or a               inputs are taken at the condition register's      and lockout
      delay counts                                               edge; a FORCE at either edge of a starting
                                                                 evaluation is taken by it
V2-5  Counts of section 7.6 and of the interface's      medium   Restated for release 2.0: 66 + 16 x HOLDOFF, a    Specification, section 12.5
      HOLDOFF = 0 row still followed n + 2                       swap every 67 symbols, three symbols of the old
                                                                 fade state
V2-6  The pipeline terms of FORCE_TIMEOUT and of the    low      Both are derived from the latency table           Specification, sections 12.5; model
      switch time were not derived from the tables,              (FORCE_TIMEOUT 49,614); the fade bound counts the parameters
      and the fade bound left out the deskew delay               deskew delay (25,165 cycles at most)
V2-7  A ring reset could change the held                medium   No change to the RTL: since release 1.0 the       Specification, section 12.6; run
      configuration while the core still copies it               configuration clears at the second ring edge      ring_reset
                                                                 after the reset, after the busy flag rose. The
                                                                 specification now says so
V2-8  Text: start condition after a core reset, the     low      Corrected: C - D_b + 2 writes; the FIFO read      Interface, section 6.3; Specification,
      FIFO read register after reset, EPOCH "written             register does not load after reset; EPOCH values  section 12.2
      as" against "counts as"                                    below 10 are written as 10, as in release 1.x
===== ================================================= ======== ================================================= ==========================================

10. Review of the first full pass of release 2.0
================================================

The first full pass of release 2.0 (run g06) was reviewed against its
targets, and its findings are F10 to F16. The power change that F10 led to
was then reviewed by a reader who had not written it, against the
specification and the frozen RTL, with a directed bench that ran both RTL
versions side by side. Its findings are W2-1 to W2-11, under a prefix of
their own, since P-1 and the following name findings of section 3. The
following table keeps both sets.

============ ================================================= ======== ================================================= ==========================================
ID           Failing case                                      Severity Fix                                               Covered by
============ ================================================= ======== ================================================= ==========================================
F10          The top reads 195.48 mW against 194.4 mW (run     high     Breakdown by unit and class first; clock gates on Runs g08 and g10 (192.9 mW); lockstep
             g06); its own logic takes 30.5 mW, mostly                  the held registers of the bridge, combiner,       check against 2c76893 with the changed
             registers clocked in every cycle that hold                 switch controller and feeder, and the MSE         registers compared, three mutants;
                                                                        difference chosen before its register, every      bench-2_0, bench-2_0-netlists, sign-off
                                                                        output equal on every edge; the MSE carry-save    equiv, mutants and coverage
                                                                        pairs kept, since completed sums missed timing
                                                                        before repair; reviewed (W2-1 to W2-11); freeze
                                                                        table updated
F11          The top's global route ends with edges over       medium   Clock trim nets on the default rule (the four     Run g09; README open items
             capacity, four of them short of tracks (run g06)           short edges); strap pairs left out at x = 690 and
                                                                        917 um, Metal5 opened over the FIFOs and a strip
                                                                        at 51% tried and not taken; open with its best
                                                                        figure (2 edges) and cause (FIFO 2's west corner)
F12          The slice's flow reads 0.08 to 0.14 ns more setup medium   The 2.0 slice flow takes the technology's via     Run g07; sign-off of run g10
             slack than the sign-off, so its repair can stop            resistances, the sign-off's capacitance factors
             short                                                      by corner and extraction with coupling; the gap
                                                                        measured again (at most 0.018 ns optimistic) sets
                                                                        a setup margin of 0.02 ns on the repair on global
                                                                        routes
F13          The model flags an overrun at a fill of 512, the  medium   Run overrun takes one branch to 510 and then 511  bench-2_0 (overrun check on every run);
             RTL and the specification at 511, and no run               with the partners silent, twice; an overrun check fails on an RTL threshold of 512;
             tells them apart                                           judges each STATUS read by the specification's    Verification Plan, section 13.7
                                                                        rule without the model; the model now flags at
                                                                        511 and refuses samples at 511 or 512 in its
                                                                        estimate window
F14          Ten mutant survivors of run g06 have no test      medium   Tap SRAM access check and runs qam_fade and       Sign-off mutant checks of run g10;
                                                                        mse_restart kill slice 7 and top 5, 18 and 104;   Verification Plan, section 13.8
                                                                        top 24 proved equivalent on slice_lms under the
                                                                        step bound by open tools after the equivalence
                                                                        checker ended undecided; slice 26, 103, 109 and
                                                                        top 95, 101 change no port in any run at the
                                                                        specification's clocks and stay listed with their
                                                                        arguments (109 with a proved lemma)
F15          The spare plan's flip-flop count follows the      medium   The 2.0 plans give a floor of 6 under the count   spare-report-2_0 on the routed levels;
             netlist and stopped placement once at each level           that the ungated tree's reach gives; placement    below-floor fault; the stop shown on a
                                                                        stops only below it, naming every island with its floor of 16
                                                                        sink count; the spare report judges the floor;
                                                                        1.x plans keep their totals
F16          The README gave the slice's mutant score as       low      Corrected; every 2.0 figure of the README and the Closing run m09
             96.7%, where run g06 reads 93.3%                           specification read against its run before the
                                                                        release
W2-1         The configuration copy is clocked only after the  low      The design is kept; the clock requirement is      Bench assertion config (copy equals ring
             busy flag falls; with core_clk stopped during a            stated in section 12.6 of the specification and   configuration with both flags low), seen
             ring write, or with a core period above 13.3 ns            in the integration notes. In shift mode scan_en   failing on a copy loaded a cycle late and
             (seen at 20.5 ns), it keeps the old value, where           holds the gate open, so the copy loads as before  on a paused core clock
             the frozen RTL recovers
W2-2 to W2-7 Bridge counters, combiner state, totals and sum,  none     None; each enable is the union of its registers'  Lockstep check with the register
             switch state, feeder target and read address, MSE          load conditions or is proved by induction         comparison
             difference: no failing case found
W2-8         Specification 8.2 and two RTL comments still      low      Section 12.6 and the comments corrected           Review of the text
             describe the copy in every cycle, and the comment
             gave two core cycles for the flag where 12.6
             gives three
W2-9         Port comparison alone is weak for these           medium   The lockstep check compares the 61 changed        check-lockstep-2_0 and its target mutant
             registers: a copy a cycle late changed ports in 1          registers with the frozen ones at every core edge
             of 24 runs
W2-10        Style: a long line, a label above the wrong       low      Corrected before the change landed                Review of the text
             block, stale comments in the feeder and the
             bridge
W2-11        Timing of the new gate enables, the crossing of   low      Run on the layout                                 Sign-off of runs g08 and g10; own checks
             config_pending, chain lengths, spare reach and                                                               of run g10
             power not yet run on the new netlist
============ ================================================= ======== ================================================= ==========================================

11. Review of release 2.1
=========================

The plan of release 2.1 was reviewed by one reader against the
requirements, the plan, the 2.0 RTL of the core bridge, ring node and top,
the specification's crossings, the spare plan and the change of release
1.4, and its findings are H-1 to H-5. The change as written into the
specification (section 13) and the interface (section 7) was then reviewed
by a fresh reader, who had only the requirements, the specification and the
interface and worked the stopped and starting clock through them edge by
edge. Its findings are E-1 to E-12, under a prefix of their own, since C-1
and the following name findings of earlier sections. The findings F17 to
F19 come from the review of release 2.0 and were acted on in this release,
and the proofs of F19 found Q-1 and Q-2 in the slice of release 2.0. The
following table keeps every set.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
H-1   At a core period of 25 ns a copy clocked with     high     The period rule (three core periods within one    bench-2_1-period: the copy timing check
      the flag low takes ``DESKEW2`` 255 to 256 as 511,          ring period, 13.3 ns) stays for ring writes with  holds at 6.666 and 13.3 ns and fires at
      and a slice takes ``EPOCH`` 256 to 255 as 0                ``core_clk`` running and is stated for the slices 17 and 25 ns; bench-2_1-torn shows the
                                                                 too (Specification, section 13.6)                 torn values on the netlists with delays
H-2   Commands written with ``core_clk`` stopped act    medium   The copy's gate also opens when a toggle arrives  Runs stop_force (64 phases) and
      before the configuration written ahead of them             with the flag low; commands are written with      stop_twice
      (A), and a command written twice cancels (B)               ``core_clk`` running, and the interface states
                                                                 both outcomes (section 7.2)
H-3   Releases 2.0 and 2.1 read the same ``ID`` but     medium   ``ID`` reads 0xD201, made in metal; the           Run ident on the patched RTL and the
      need different clock rules                                 integration notes tie the rule to it              netlists
H-4   No 2.0 run stops the clock, so the new terms'     medium   A bench patch gives the copy assertion the 2.1    Runs clock_stop, stop_force, stop_twice;
      mutants survive and the locked copy assertion              rule with exact edges; runs stop the clock        bench-2_1-on-2_0 fails all of them on the
      fails on a paused clock                                    before a write, within each word, after it and    2.0 RTL; hand mutants of the new terms
                                                                 across writes, at every phase                     (Verification Plan, section 14.4)
H-5   A pattern that shifts in phase 24 with the flag   low      The equality claim is limited to the functional   bench-2_1-capture on the RTL and both
      and pending at 0 opens the copy's gate at                  mode from a reset; scan patterns generated again  netlists; scan shift of the 2.1 top
      capture in 2.1 only                                                                                          (checks-2_1)
E-1   A ring reset with ``core_clk`` stopped changes    high     Stated: each command bit written an odd number    Run stop_ring_reset, with the clock
      every toggle at 1, which arrives as a command              of times acts once from edge 5; a ring reset is   running and stopped
      after the clock starts                                     applied with ``core_clk`` running; with it
                                                                 running, the ring's running state holds the
                                                                 command off (Specification, section 13.4)
E-2   A core reset asserted with the clock stopped      medium   Stated: the copy is taken at the seventh edge     Run stop_core_reset
      falls outside the edge counts of section 13.3              from the later of the release and the start, and
                                                                 commands written in reset are discarded
E-3   A write in progress at the clock's start keeps    medium   Every row of the interface holds with no write in Specification, section 13.5 (not
      the flag up, so a command acts on the copy from            progress at the start; the case is stated         supported); no run
      before the stop
E-4   A clock that starts during a write can take a     medium   Not supported: the clock must not start from the  Specification, section 13.5; no run
      half-written register, which release 2.0 never             ring edge of word 2 to the second ring edge after (the case is outside the specification)
      did, with an overrun flag or a revertive start             the flag falls; the consequences are stated
E-5   Commands written with the clock stopped are both  medium   Outcomes stated for checking: once, several bits  Runs stop_force, stop_twice,
      unsupported and given outcomes; several bits and           in one cycle, a bit twice with the readback of    stop_commands
      a bit twice leave readback undefined                       ``SNAP`` and ``TAP_SEL``; commands are written
                                                                 with the clock running
E-6   "Within a write" differs from the synchronizer's  low      The cases are stated by the core edges after the  Run clock_stop (stops before, within
      state for a stop in the first core cycles after            flag's rise and fall                              each word and after a write)
      word 2
E-7   Readback of core values with the clock stopped    medium   Stated: values keep their last refresh, and read  Run stop_commands
      is unspecified                                             0 after a ring reset until the first refresh
                                                                 after the start
E-8   The outcomes are given at the core's copy, which  medium   The copy, its flags, the phase and the toggles    Specification, section 13.7; the copy
      no port shows, and no hook is named                        are named as hooks                                assertion reads them
E-9   The time of edge 64 has no reference              low      63 periods (420.0 ns) after edge 1                Specification, section 13.3
E-10  The period rule names ring writes, not ring       low      The rule covers ring resets                       Specification, section 13.6
      resets, where a refresh can also mix values
E-11  Table 13.1 gave the 13.3 ns rule of release 2.0   low      The rule is the slices'; the 2.0 top needs the    Specification, section 13.1
      to the top, which loads only at the flag's fall            clock running
E-12  Section 13.7 names only phase-24 patterns         low      Patterns with a toggle differing from its next    Specification, section 13.7;
                                                                 stage are named too                               bench-2_1-capture
F17   The top's sign-off reads the slice through views  medium   The 2.1 configuration reads views written one     Development run h02: ``scan_out[3]`` in
      written with the platform's parasitics:                    corner a session from the slice's signed-off      the top's analysis and in the flat one
      ``scan_out[3]`` +0.439 ns against +0.141 ns flat           layout and parasitics, as the hand-off writes     (Release 2.1, section 2)
                                                                 them; the 2.0 configurations stay as released
F18   The flat check gives +0.177 ns, the hand-off's    medium   The only input that differs is the port delays'   check-flat-timing-2_1 on the hand-off's
      flat netlist +0.141 ns for one layout                      reference register, which the constraints choose  files, seen failing on the project's
                                                                 on the design they are read on; the 2.1 flat      constraints and on four more faults
                                                                 check reads the hand-off's written constraints
F19   Five mutant survivors have no test or proof       medium   Each unit proved equal to its mutant under the    make check-survivors and
                                                                 specification's bounds by open tools after the    check-survivors-fault (Verification
                                                                 equivalence checker found differences outside     Plan, section 14.5); slice 26 open
                                                                 them: slice 103 and 109, top 95 and 101, and top
                                                                 24 again as drawn; slice 26 has a real difference
                                                                 that no run can show without failing release 2.0
                                                                 itself (Q-1)
Q-1   A ``SNAP`` written after a ring reset reads 0     medium   Open: the slice is that of release 2.0 and keeps  Directed runs outside the repository
      at once when the core's last copy carried the              its layout; stated in the integration notes, and  (Verification Plan, section 14.5); no
      same sequence number, before its copy is done              a slice change is needed to mend it               committed run
Q-2   A core reset pulse that falls between two ring    medium   Open, as Q-1; shown for a test-mode pulse, not    As Q-1
      edges leaves ``SNAP`` armed with no copy made              run for a functional reset shorter than a ring
      (40 us later in the run)                                   period
===== ================================================= ======== ================================================= ==========================================

12. Review of release 2.2
=========================

Release 2.2 answers faults of release 2.1 that were found at the ports
against the specification, the interface and the requirements. They are
F20 to F26, each with a run that fails on the 2.1 RTL and passes on 2.2,
and they close Q-1 and Q-2 of section 11. The plan of the mends, as written
into the specification (section 14) and the interface (section 8), was then
reviewed by a fresh reader who had only the requirements, the specification
and the interface and worked the feeder's start, the standby's hold and the
resets of one domain through them. Its findings are K-1 to K-10. The first
plan held the standby on each decision that differed from its own nearest
point; K-2 showed that a slipped or rotated standby would then look
converged for ever, and the plan was changed to the fast average of
section 14.3 before any layout. The following table keeps every set.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
F20   A feeder that starts after FEED_START with about  high     Until the start the pointers follow the newest    Run feed_start (509 and 495, each after
      20 samples queued keeps them queued at full                pair counted on both branches, and the feeder     a core reset in traffic): no overrun,
      rate; a standby delay of 490 or more then                  starts at an edge that completes a pair           latency at most 30 cycles, start rule
      overruns (``STATUS`` 0xa830 at 509 and 495)                (Specification, section 14.2)                     of the overrun check; fails on 2.1
F21   A sudden loss of the active branch at ``LEAK`` 9  high     A fast average (leak 3) of each monitor holds the Run sudden_loss (LEAK 10 with HOLDOFF 0,
      to 11 lets the standby train on dead decisions             standby and measures it against its own point     LEAK 11 with HOLDOFF 254) and the
      until the slow average fades, and its taps                 within 20 symbols; bound 38,889 cycles under the  switch-time limit of every run; fails
      never converge again: no fade switch                       threshold conditions of section 14.3              on 2.1
F22   After a ring reset a ``SNAP`` whose sequence      high     The request channel (numbers and toggles) is      Run snap_ring_reset; fails on 2.1
      number equals the core's kept one reads 0                  cleared by the core reset only, and the first
      before its copy (Q-1)                                      request after a ring reset gets a new number
F23   After a ring reset ``TAP_STATUS`` reads ready at  high     As F22; ready needs a request written since the   Run tap_ring_reset; fails on 2.1
      once with the result of the request before it              last reset of either domain
F24   A core reset shorter than a ring period can pass  high     The ring sees the core reset through a reset      Run short_core_reset (12 pulses of 5 to
      the ring's synchronizer unseen, so ``SNAP`` stays          synchronizer on ``ring_clk`` that the reset       9 ns at spread ring phases); fails on
      armed and no copy comes (Q-2)                              clears at once (Specification, section 14.4)      2.1
F25   The core reset clears the held core values while  medium   The held values keep their value through the      The crossing entries of both sign-off
      the ring may copy them, which can tear a read for          reset and load only after busy has risen; the top configurations state the scheme; the
      one ring cycle (``MSE`` 0x0123 read as 0x0103)             sets ``core_busy`` in reset; the ring clears its  bench's held-copy check (fires on 2.1,
                                                                 copy synchronously                                nearest copy 93 ns from a change on 2.2)
F26   A ring reset that clears a command toggle hands   medium   As F22: the ring reset leaves the toggles         Runs snap_ring_reset and
      the slice core a command from the reset                                                                      tap_ring_reset
      configuration
K-1   A start set by FEED_START at any phase to the     high     The start waits for an edge that completes a      Run feed_start; a sweep of 924 starts
      pair writes leaves every later symbol up to five           pair, so the first read follows the write as      at every phase, skew and delay outside
      edges late, and ``D`` = 509 then fails                     closely as every later one; skew counts in whole  the repository; overrun check
                                                                 samples, rounded up
K-2   A converged standby held on every disagreeing     high     The per-symbol hold was dropped for the fast      Run sudden_loss; the standby's monitor
      decision and measured against its own point                average of section 14.3, which holds the standby  keeps the decision as its reference
      looks converged for ever when it slips a symbol            only while the active branch's fast or slow       outside the hold, as in every run
      or rotates, and a switch to it loses symbols               figure exceeds ``FADE_THR``
K-3   After a cold start with the preferred branch      medium   None in 2.2: the fade state from a core reset is  No run; stated in the integration notes
      dead, the fade state holds the unconverged                 that of every release since 1.0, and the change   as an open item
      standby for good and no switch can start                   asked for adds no feature
K-4   The per-symbol hold has no place in the latency   medium   Moot with K-2: the hold is the fade state's, with The latency tables of section 12.3 and
      tables                                                     the fast average's register edges given in 14.3   the bench's loop checks
K-5   A sequence number that wraps to 0 would match a   high     Numbers run 1 to 15 and never 0 (section 14.4)    Runs tap_ring_reset and snap_wrap
      cleared copy after a ring reset
K-6   Ready and ``SNAP`` after a reset were defined     medium   One rule in section 14.4 and interface 8.1: a     Runs snap_ring_reset, tap_ring_reset,
      three ways                                                 request waits from its write to its report or a   short_core_reset
                                                                 reset of either domain
K-7   A ``SLIP`` or a delay at the start cycle had no   low      Stated in section 14.2 and interface 8.2          Run feed_start; the 924-start sweep
      stated outcome
K-8   The threshold conditions named a live figure and  low      Conditions restated on thresholds alone, with the Run sudden_loss
      a bound that fails at ``LEAK`` 0                           recovery margin of 32
K-9   The reset values of the crossing stages after a   low      Stated in section 14.4: the reset synchronizer is Run snap_ring_reset (write in the first
      ring reset were not given                                  cleared by the core reset only, the second stage  frame after the reset)
                                                                 also by the ring reset
K-10  The zero window of core values after a core reset low      Stated in section 14.4 (within 400 ns of the      Run short_core_reset and the model's
      and the top's flag were unclear                            release)                                          reads
===== ================================================= ======== ================================================= ==========================================

13. Review of the documents of release 2.2
==========================================

A reading of the specification, the interface and the integration notes
against the design of release 2.2 found statements that were false and
outcomes that a user would have to guess. L-1 to L-11 are those items. Each
outcome was measured by simulation of the RTL of releases 2.2 and 2.0
before the text was written (run n02), and the measurement, not the first
wording, decided the text. The same runs found T-1 to T-6. Only the
documents change, except for T-2, which is open in release 2.2 and
which release 2.3 mends (section 14). The following table keeps every
item.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
L-1   The first symbol after a start was said to read   medium   Section 12.2 gives the start of releases 2.0 and  Run n02 (C1), on 2.0 and 2.2
      at the second edge after its write; in releases            2.1: queued pairs read 52 to 57 edges late at
      2.0 and 2.1 it reads one edge later, or a queued           full rate, or one edge late when the traffic
      pair far later                                             starts after the start conditions; 2.2 keeps the
                                                                 rule from its first symbol (section 14.2)
L-2   The switch bound counted 8 cycles from the west   medium   9 cycles for 2.0 and 2.1, and the path restated   Run n02 (D1); bench runs deskew_deep,
      port register to the slice                                 with T-1: 1,573 cycles, bound 25,165 (section     workload, feed_start with probes
                                                                 12.5)
L-3   No cycle was given for an epoch start             low      The first edge of the round of its first symbol,  Run n02 (A1), 90 writes at every offset
                                                                 from the copy before that edge (section 5.4)
L-4   Working-set readback at a swap was "the set of    low      Served 2 to 7 cycles after the core takes it, by  Run n02 (A3), 426 requests
      the round served" and "either set" in two                  tap; either set only for a request taken in the
      documents                                                  last round before the swap (interface section 5)
L-5   No cut was given between a ``SNAP`` and the       low      Copy taken at most six edges after the first edge Run n02 (A2), 84 writes at every ring
      update it arms                                             of the round of J + 6 goes with that update, from phase
                                                                 word 3 more than nine core periods before
                                                                 (section 5.5)
L-6   "Two ring cycles after the release" read two      low      The busy flag falls at the sixth ring edge after  Run n02 (B1), 15 releases, at edges and
      ways                                                       the rise (seventh within the synchronizer's       in test_mode
                                                                 window), the copy 3 to 4 core edges later
                                                                 (section 12.6)
L-7   ``QAM`` and ``LEAK`` with symbols in flight had   low      ``QAM`` as the copy holds it before edge 1,       Run n02 (C3), 12 runs with 0 mismatches
      no stated edge                                             ``LEAK`` before the leak step (interface 4.2)
L-8   Updates in flight at an MSE restart had no        low      Dropped or applied after the restart (section     Run n02 (C4), 72 runs, every pipeline
      stated outcome                                             6.2)                                              position
L-9   Leaving the shift mode was not described          low      Both resets asserted, then released with clocks   Run n02 (B2), both orders, random start
                                                                 running and ``scan_en``, ``test_mode`` at 0       state, whole state compared
                                                                 (integration notes section 7)
L-10  The first read after a delay change before the    low      Fifth edge in 2.0 and 2.1 (section 12.2); 4 to 9  Run n02 (C2)
      start was not given                                        edges at full rate, and no start without samples,
                                                                 in 2.2 (section 14.2)
L-11  A delay longer than the samples since core reset  low      Undefined words read until the pointer reaches    Run n02 (C5), D of 300 and 509
      had no stated outcome                                      the first sample, no overrun flag, the average
                                                                 settles after it (section 6.2)
T-1   The switch bound took ``3 x 509`` cycles for the  medium   ``3 x 510``, the slice's input register edge      Run n02 (D1, D2)
      FIFO, left out the slice's input register, and             added; hold-off and settling counted from their
      counted the standby's recovery from the hold               own instants; 2.2 bound 38,889 (section 14.3)
T-2   A loss of the branch that a running crossfade     high     Open in release 2.2 (section 14.3)                Reasoning on the terms of run n02
      makes active lets the active train on blended
      decisions for up to 64 symbols; at ``LEAK`` 11
      the switch back can exceed 50,000 cycles
T-3   The latency bound of section 14.2 said 30         low      31 cycles, with the slice's input register; the   Run n02 (D1): 31 on deskew_deep
      cycles                                                     2.2 bench's check of 30 binds more tightly
T-4   A ``SNAP`` that replaces an armed one exactly     low      Stated (interface section 5); the slice is        Run n02 (A2, 8 of 8)
      seven edges into the update's round leaves that            unchanged
      update without a copy
T-5   The recovery margin counted from the standby's    low      The margin counts from the figure against its     Reasoning; runs sudden_loss
      converged figure, although the taps that the               own point once held (section 14.3)
      wrong decisions moved stay frozen
T-6   The 2.0 bench's overrun check cannot follow a     low      The 2.2 check follows it; the 2.0 bench is kept   Run n02 (C5) on 2.0
      pointer move of more than 256 words                        as released
===== ================================================= ======== ================================================= ==========================================

14. Review of release 2.3
=========================

Release 2.3 answers T-2 of section 13 in the top. The plan, as written
into the specification (section 15), was then read by a fresh reader who
had the requirements, the specification and the interface, worked the
hold through every case of a switch, and only then read the changed RTL.
Its findings are U-1 to U-10. U-1 and U-2 changed the release before any
layout was signed off. The following table keeps every item.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
T-2   A loss of the branch that a running crossfade     high     A branch is held while the other branch has       Run target_fade (forced and revertive,
      makes active lets the active train on blended              weight in the blend and its slow or fast figure   target lost from k = 1 at LEAK 11); the
      decisions; at ``LEAK`` 11 the switch back can              exceeds ``FADE_THR`` (specification section       hold check; fails on 2.2
      exceed 50,000 cycles                                       15.2)
U-1   A standby lost while its slow average still reads medium   Every start also needs the standby's fast figure  Run dead_standby; fails on 2.2
      converged (up to about 125 symbols at ``LEAK``             not above ``FADE_THR`` (section 15.3)
      11) can be the target of a start
U-2   A standby delay applied at either edge of a       medium   The feeder waits out both edges of an evaluation  Run delay_at_start and the bench's
      starting evaluation moves the target's samples             of its carrier (section 15.3)                     restart check; fails on 2.2
      under the crossfade (since release 2.0)
U-3   The active's hold on a symbol error of the        low      Stated in section 15.2                            Hold check in every run
      target, and its own-point figure while held,
      were not stated
U-4   A late loss of the target, whose hold applies     low      Stated in section 15.2: the lost branch is then   Run target_fade covers the early loss
      after the swap, was covered by no statement                active and holds the new standby as after a       only; a late loss rests on the argument
                                                                 sudden loss                                       and on run sudden_loss
U-5   A cold start with the preferred branch dead       medium   None in 2.3 (as K-3)                              No run; open
      holds the unconverged standby for good
U-6   The flags' reset value was not given              low      Both 0 after core reset (section 15.2)            Hold check from the first symbol
U-7   "Its flag", the bit order of the hook and "no     low      Reworded (sections 15.2 and 15.5)                 None needed
      update" were ambiguous
U-8   Section numbering and the interface's 2.3         low      Interface section 9 added                         None needed
      outcomes were missing
U-9   After a loss of the target, the carrier stays on  low      None: within the requirement; a crossfade that    No run; open
      the lost branch until the switch back                      counts back would shorten it
U-10  A comment named the old hold register             low      Renamed                                           None needed
===== ================================================= ======== ================================================= ==========================================

15. Review of release 2.4
=========================

Release 2.4 answers a fault report against release 2.3: fifteen ``SNAP``
or ``TAP_SEL`` requests in a row that the core does not report make the
fifteenth read as done at once. The mend, as written into the
specification (section 16.2), was read against the changed ring node and
the core's request, copy and readback logic by a fresh reader who had not
written it, and probed by a random simulation of the slice off the
repository, which judged every ``SNAP`` and ``TAP_STATUS`` reading against
the requests that the core had served rather than against the numbers. Its
findings are Y-1 and Y-2, and the probe is now the bench's random request
check (verification plan, section 17). Y-3 came from the first sign-off of
the new slice. The following table keeps every item.

===== ================================================= ======== ================================================= ==========================================
ID    Failing case                                      Severity Fix                                               Covered by
===== ================================================= ======== ================================================= ==========================================
F27   Fifteen requests in a row that the core does not  medium   A new request skips the number that the core      Runs snap_unreported and
      report (``SNAP`` 0, a ``SNAP`` replaced before             last reported, as the ring last copied it, kept   tap_unreported, each failing on 2.3 at
      its update, a ``TAP_SEL`` replaced while it                through a ring reset (specification section       the fifteenth write of every slice, and
      waits) make the fifteenth read as done at once:            16.2)                                             the request check (verification plan
      ``SNAP`` reads 0 with no copy, ``TAP_STATUS``                                                                section 17)
      reads ready with the value of an earlier request
Y-1   With ``core_clk`` stopped, a number of writes     low      None: commands must not be written with the       Shown by the probe on 2.4 (14 and 28
      that is a multiple of 14 (15 before any report)            clock stopped; the outcome is stated in section   writes) and on 2.3; no bench run
      gives the last request the number of one that              16.2 and replaces that of section 13.4 for this
      the core took before the stop, which then reads            count
      as done when the core serves the earlier one
Y-2   The first text of section 16.2 gave every report  low      Reworded: the bound applies to a request that a   None needed
      a bound of 1.6 us from its write, which a                  later one replaced
      request waiting for its update does not meet
Y-3   The first 2.4 slice ended its ring clock chain    medium   The stitch keeps the second stage after a         The sign-off's crossing check, which
      on the first stage of the core reset's                     flip-flop that registers a constant, in the 2.4   failed in run q01 and passes since
      synchronizer, which then drove ``scan_out[4]``             slice's settings (floorplan section 15)
      (sign-off crossing check, run q01)
F28   The 6.0 um ``VDD`` and ``VSS`` straps of every    medium   The straps of a pair stand 5.0 um apart in the    The own check of TM2.bR
      TopMetal2 pair of the top stood 3.0 um apart               2.4 top (floorplan section 15); the tops of 1.0   (verification plan section 17.1): 25
      over the whole die width, which breaks the                 to 2.3 keep 3.0 um                                markers on the 2.0 top and on the 2.4
      kit's recommended rule TM2.bR (5.0 um beside a                                                               top of 849ab15, none on the 2.4 top
      line wider than 5.0 um over more than 50 um);                                                                (runs r01, r02)
      the sign-off's rule check does not report it
===== ================================================= ======== ================================================= ==========================================

The probe's random runs with ``core_clk`` running, 24 seeds of 5,000
operations with ring resets of 1 to 300 cycles and core resets of 0.1 ns
to 3 us, gave no wrong reading on 2.4, where 2.3 gave 18 to 29 wrong
``SNAP`` readings and 4 to 13 wrong ready readings on each of 8 seeds.
The reader also found sound, by argument and in those runs, a report that
reaches the ring in the same cycle as a write, a request made before the
ring's first copy after a ring reset, a skip onto a number still in
flight in the core, and the core reset. No other logic of the slice or the
top takes a request as done by a number. The top's commands are toggles,
and the core's ``copy_armed``, which compares the armed number with the
newest one, can match an older arming only in the case of Y-1.

Neither the sign-off's rule check nor the kit's rule deck reports F28.
The deck, run here with its TopMetal2 table and the recommended rules on,
gives no marker of TM2.bR on a stream that breaks it 25 times, since it
measures TopMetal2 against the wide part of the same layer as two layers,
where the shapes overlap (run r01); the project's own check measures the
rule directly.
