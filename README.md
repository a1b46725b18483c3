# Jundiai-HSW: diversity equalizer and hitless switch

The design equalizes the four receive branches of a dual-carrier microwave
backhaul link (main and space-diversity antenna of each carrier) and switches
each carrier between its two branches without losing a symbol. It is built
in IHP SG13G2 at 133 MHz as one top level, `diveq_top`, around four
instances of one hardened equalizer slice, `eq_slice`. Each slice holds an
18-tap T/2-spaced complex equalizer on three MAC lanes with sign-error LMS
and two banks of tap SRAMs; the top holds the deskew FIFOs, the feeders,
the combiners, slicers, MSE monitors, the switch controller and the register
ring. From release 1.3 on, both levels hold spare cells in their base
layers, so that a late change can be made in metal only. Release 1.4 is
such a change of the top: revertive switching and a lockout of automatic
switching for each carrier, and `ID` 0xD1E1, wired onto 44 spare cells of
the routed 1.3 top with its base layers and the 1.3 slice unchanged.

![Routed top level of release 1.4](doc/layout_1_4.png)

## Targets and results

The table gives every target of the requirements and of the jobs of
releases 1.3 and 1.4 against the figure measured last, with the run that
measured it and the commit the run was made from. Run records are in
`runs/`; the sign-off command's own figures are in `runs/signoff.csv`. Run
m08 is the closing run of release 1.4: a clean `make -k signoff-all` of
commit f25398b (the sources of ff87bc8; the later commits change documents
only), which rebuilt every level of releases 1.0 to 1.3, patched
the routed top with the ECO of release 1.1 and with the metal-only change
of release 1.4, and signed off all eight configurations, each comparing its
figures with those recorded before (the 1.4 top's in the development run of
run e03). The figures are those of release 1.4, the slice being that of
release 1.3, which is what `make handoff` hands off.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Metal-only change of 1.4 | base layers and clock tree kept; TopVia2 and TopMetal2 kept; 0 cells added, removed, moved, resized | `frozen` passes with ports, pins, pin order, outline, base layers, placement, clock tree and both layers kept; 0, 0, 0, 0 | m08, f25398b | met |
| Nets rerouted | the change's own count, no other net | 110 (58 rewired, 44 new, 8 spare outputs renamed), goal 110; no net with unchanged pins and no clock net moved (`check-held-wires`) | m08, f25398b | met |
| Masks of the change | list the masks that change; none outside metal and via | 11: Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1; TopVia2, TopMetal2 and every base layer unchanged (`mask-list`, which fails on an Activ or GatPoly shape) | m08, f25398b | met |
| Spares of the change | within the plan | 44 of the top's 578 (42 mapped, 2 buffers), 0 gates freed; a second change of this size within reach would be short of `ring_clk` flip-flops (2 of 6 left) | m08, f25398b | met |
| Global routing of the change | the change's own routes add no overflow | the incremental global route of the changed nets ended without overflow and wrote no congestion report; the base layers' figures stay those of 1.3 (slice 1 edge, top 116 edges) | e03, ff87bc8 | met for the change; 1.3's open |
| Workload power, slice | at most 37.6 mW | 35.42 mW (release 1.3 slice) | m08, f25398b | met |
| Workload power, top | at most 172.8 mW | 161.09 mW (1.3: 161.09 mW) | m08, f25398b | met |
| Core clock setup, slow corner | 7.5 ns, 0.25 ns uncertainty, 5% OCV | slice +0.322 ns, top +0.083 ns (1.3: +0.401 ns); flat across both levels +0.083 ns, on a start path of carrier 1 that the change lengthened | m08, f25398b | met |
| Core clock hold, slow and fast | 50 ps uncertainty | slice +0.082 ns, top +0.069 ns; flat +0.069 ns (fast) | m08, f25398b | met |
| Ring clock and scan shift | 25 MHz, both modes | slack positive in func and shift at every corner | m08, f25398b | met |
| West input, east output, ring ports | 3.0 ns, 3.4 ns, 20 ns | sign-off port budgets pass; port skew slice 0.108 ns, top 0.080 ns | m08, f25398b | met |
| Core clock insertion delay, flat | at most 5.1 ns | 3.223 to 3.715 ns (slow), extracted | m08, f25398b | met |
| Core clock skew, flat | at most 0.8 ns | 0.492 ns (slow), 0.210 ns (fast) | m08, f25398b | met |
| Static IR drop per rail | 2.0% in a slice, 1.0% in the top | slice 0.12%, top 0.46% | m08, f25398b | met |
| Decision loop | at most 13 cycles, all four slices | 6 cycles on every instance, routed netlists | m08, f25398b | met |
| Equal branch latencies | equal for all four slices | west port to slice 7 cycles, slice to combiner 1 cycle, all four, routed netlists | m08, f25398b | met |
| Sustained rate, slower carrier | at least 22.2 Mbaud (14.8 with two MACs) | 22,222 kbaud on RTL and every netlist | m08, f25398b | met |
| Forced switch | within 50,000 cycles, no lost, repeated or wrong symbol | 1,300 cycles (workload) on RTL and the routed netlists; at most 1,300 over all runs | m08, f25398b | met |
| Fade-triggered switch | within 50,000 cycles, no lost, repeated or wrong symbol | 2,459 cycles (workload); at most 6,617 over all runs; revertive switches in `revert` match every symbol | m08, f25398b | met |
| Full scan and clock gating | every flip-flop in a chain, the used spare flip-flops included | chains of 3,399, 3,403, 3,406, 3,400 and 872 shift through, the eight spare flip-flops that the change took included | m08, f25398b | met |
| Bench of release 1.4 | new runs revert, lockout, ident; every earlier run passes | 12 sign-off runs and 4 extra runs pass on RTL, synthesized and routed netlists; lockstep against 1.3 with bits 2 to 5 at 0: 13 runs, 0 differences | m08, f25398b | met |
| Coverage and mutants, top 1.4 | sign-off bars | lines 99.7%, branches 98.6% (by the own bench alone 99.6% and 98.4%); mutants 93.3% all, 85.0% control | m08, f25398b | met |
| Slice sign-off, release 1.3 | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record compared | m08, f25398b | met |
| Top sign-off, release 1.4 | SIGNOFF PASS | SIGNOFF PASS, record compared | m08, f25398b | met |
| Levels of 1.0 to 1.3 | SIGNOFF PASS, figures reproduced | SIGNOFF PASS for all seven, each record compared | m08, f25398b | met |
| CI | under 25 minutes with the 1.4 configuration | 14 steps in 11.7 minutes (703 s) in a clean clone with an empty HOME, beside the closing run; bench, mutants and coverage of the 1.4 top (416 s) and the 1.3 slice (212 s), lock and design of the other six configurations | CI of f25398b | met |
| Spare cells, amount | about 2 to 3% of each level's placed cells | slice 598 (3.0% of 20,103), top 578 (2.8% of 20,305) | m07, dddb5ec | met |
| Spare cells, reach | every register within a stated reach | nearest island at most 248 um (slice) and 223 um (top), limit 300 um | f02, 40c4d78 | met |
| Starting utilization | 52%, within one point | slice 52.7%, top 52.2% of the strip (placement of 1.3, kept) | m07, dddb5ec | met |
| Die area | slice at most 827,000 um2, top at most 4,540,000 um2 | 814,912 and 4,452,519 um2 | m08, f25398b | met |
| Outline, channels | about 2:1, at most 2.25; channels at most 30 um | 2.10; 29.76 and 30.00 um | m07, dddb5ec | met |
| Size | about 85,000 standard cells and 20 SRAMs, as placed | synthesized: slice 16,183, top 14,385 (1.4), whole 79,117; placed: slice 20,967, top 20,798, whole 104,666 with 2,970 spare cells; 20 SRAMs | m08, f25398b | 23% above, not padded or cut |

## Releases

Releases are named by commit.

| Version | Commit | Closing run | Notes |
|---|---|---|---|
| 1.0 | 14479db | m04, a clean `make -k signoff` of 8ad039c (RTL of 8a2c636) | `doc/release_1.0.rst` |
| 1.1 | 233c1e5 | m05, a clean `make -k signoff` of b0f0ce7 (RTL of 8a2c636 with the ECO's patch) | `doc/release_1.1.rst` |
| 1.2 | 2630747 | m06, a clean `make -k signoff` of 821c23c (RTL of 8a2c636 with the patches of 1.1 and 1.2) | `doc/release_1.2.rst` |
| 1.3 | c0ef144 | m07, a clean `make -k signoff` of dddb5ec (RTL of 1.2, spare cells in both levels) | `doc/release_1.3.rst` |
| 1.4 | 07ea357 | m08, a clean `make -k signoff-all` of f25398b (RTL of 1.2 with the patch of 1.4; metal-only change of the 1.3 top) | `doc/release_1.4.rst` |

Releases 1.0 to 1.3 were closed by `make -k signoff`, which then signed
off every configuration. From release 1.4 on, `make -k signoff` signs off
the current release only (the 1.3 slice and the 1.4 top, with their own
checks), and `make -k signoff-all` signs off all eight configurations of
every release with every own check; release 1.4 was closed by one clean
`make -k signoff-all` (run m08, 112 minutes).

## What is closed and what is open

Release 2.0, the 25 Mbaud speed grade, has had its first full pass and
its RTL freeze and is not released; what it has closed and what is open
are in the section on release 2.0 below. The rest of this section is about
releases 1.0 to 1.4.

Release 1.4 is signed off. One clean `make -k signoff-all` of commit
f25398b (run m08) gave `SIGNOFF PASS` for all eight configurations: the
slice and top of release 1.0, the ECO top of release 1.1, the slices and
tops of releases 1.2 and 1.3, and the top of release 1.4, each comparing
its figures with those recorded before. The project's own checks passed on
every top, as did the spare reports and their faults, the mask list and
its fault, the held-wire check and its fault, `eco-bench`, `bench-1_2`,
`bench-1_4` and both lockstep checks. `signoff run --release` passed for
the 1.4 top on m08's databases. CI passed in a clean clone of f25398b
(14 steps, 11.7 minutes, run beside the closing run; 28.3 minutes before the split of finding F8). No item is listed as pending, for the sign-off or for the
bench.

Release 1.4 (`doc/release_1.4.rst`, records `runs/e02`, `runs/e03`) adds
revertive switching and a lockout of automatic switching for each carrier
(`CTRL` bits 2 to 5) and `ID` 0xD1E1 to the top as a metal-only change of
the routed 1.3 top (`eco/metal/`, `make eco-1_4`). The change is written as
new functions at seven existing nets, each found by its function and
proved equal to it, synthesized within a budget from the routed top's
timing and mapped onto spares chosen by slack; it takes 44 spare cells,
moves no cell, keeps the wires of every other net and changes eleven
masks. The 1.3 slice is used unchanged. The RTL change is a patch on the
1.2 sources and the bench change a patch on the 1.1 bench, beside the
locked ones; `rtl/`, the bench and the model equal the lock.

Open, and listed in the records:

* Global routing ends with edges over the adjusted capacity, each with free
  tracks, and detailed routing is clean: in the slice 1 edge (9 in release
  1.2), in the top 116 edges by 123 tracks after the repair on global
  routes (245 in 1.2), all in carrier 0's stretch of the strip, where the
  east-west demand stays within a few tracks of the Metal3 and Metal5
  capacity after three kinds of attempt (run f01). The specification's rule
  of no overflow is met by neither level.
* The change of release 1.4 leaves the top 0.083 ns of setup slack at the
  slow corner (0.401 ns in 1.3), on carrier 1's start path, which had 1.07
  ns before the change and now passes two spare gates 123 um away (run
  e03). A second change on the switch controller's start paths would have
  little room left there.
* A second change of 1.4's size within reach would be short of `ring_clk`
  spare flip-flops: two of the six are left.
* The `limits` run of release 1.4 writes `CTRL` with 0xFFC3 where the earlier
  run wrote 0xFFFF, so that bits 2 to 5 stay 0 and the lockstep against
  1.3 holds; its other expected values and the `ID` it reads are the only
  other changes to an earlier run. The `ident` run covers the 0xFFFF write.
* The top's static drop rose to 0.46% of its 1.0% share with fewer strap
  pairs in the strip.
* The top's outline is one row lower than in release 1.1, since its
  smaller netlist would start at 50.7% in the old one; the 20 pins of its
  north edge stand 3.78 um lower (Integration Notes, section 10).
* The DRC and LVS of the top treat the slices and SRAMs as black boxes;
  the slice has its own passing runs.
* The MACS = 2 build runs on the RTL only (`make bench-macs2`,
  `bench-macs2-1_2`, four runs), and `switch_counts` has no MACS = 2
  version.
* The sign-off bench takes twelve runs, so the configurations of 1.1, 1.2
  and 1.3 run `qam` only for coverage and mutants, and that of 1.4 runs
  `qam`, `deskew`, `ring_hold` and `dead_branch` so; `make eco-bench`,
  `bench-1_2` and `bench-1_4` run them on the RTL and the netlists. CI runs
  the bench, mutants and coverage of the current release only (the 1.4 top
  and the 1.3 slice), and the lock and design checks of every other
  configuration; `make signoff-all` runs the rest.
* At the ports, a count clear that wins over a swap in its own cycle looks
  like a clear one edge later; only the count probe on the RTL checks that
  rule.
* Mutant survivors are argued from the RTL in `doc/verification.rst`,
  sections 8 to 10 and 12, none proved formally. Survivor 30 of the 1.2, 1.3 and 1.4
  tops (an accumulator bank of one slice without reset) escapes the bench;
  a reset probe in `make bench-1_2` catches it, but the sign-off's figure
  counts its own bench only.
* The lockstep checks of 1.2 against 1.1 and of 1.4 against 1.3 show
  equality on the inputs of the bench runs, not for every input; scan mode
  is left out of them.
* The slice's timing views for the top are extracted by the flow, which
  differs from the sign-off's extraction by up to 0.1 ns an arc. Flat timing
  on the sign-off's parasitics is the figure that counts.

The RTL was frozen at commit ca8fd2a. Three changes followed before release
1.0, each for a failing test: 06e3bc9 (configuration held through a ring
reset, bench run `ring_hold`), e69097a (clock gates open during reset, top
gate-level simulation), and 8a2c636 (a tap request that met a snapshot
read in flight was lost, bench run `snapshots`). Releases 1.1 and 1.2
change the RTL only through their patches, release 1.3 not at all, and
release 1.4 through its patch on the 1.2 sources.

## Release 2.0, in progress

Release 2.0 is the 25 Mbaud speed grade: the function of release 1.4 with
the core clock at 150 MHz (6.666 ns), a 512-word deskew FIFO read over two
cycles, `D` from 0 to 509, and the pipeline of section 12 of the
specification (loop of 7 cycles, switch evaluation at edge 16 of 18,
decisions applied from symbol n + 3, `GRAD_DELAY` 5, `SWAP_SYMBOLS` 10).
Its sources are a tree of their own (`release_2_0/`, started by
`release_2_0/start_tree.sh` from the 1.4 sources; `make release-2_0-diff`
shows the difference), and it builds and signs off with `make -k
signoff-2_0`. It has had its first full pass and its RTL is frozen; it is
not released, and the releases table above stays as it is until it is.

![Routed top level of release 2.0, first full pass](doc/layout_2_0.png)

The RTL of release 2.0 is frozen at commit 2c76893. Later changes to it
need a reason from a report, a review or a failing test. The frozen sizes
are listed in the following table; the die at 51% is the slice's outline
script at 51% and, for the top, the same floorplan rules round slices of
that size with the strip at 51% (the nearest row).

| Level | Synthesized cells | Cell area | Outline at 52% | Die at 51% |
|---|---|---|---|---|
| slice | 16,549 | 289,578 um2 | 1,568.64 x 544.32 um (853,842 um2) | 1,589.28 x 544.32 um (865,077 um2) |
| top | 19,549 | 324,200 um2 | 3,202.56 x 1,572.48 um (5,035,962 um2), strip 51.6% | 3,243.84 x 1,568.70 um (5,088,612 um2) |

The figures of the first full pass are listed in the following table, each
with the run that measured it (records in `runs/`) and the commit it was
made from.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, figures recorded | g06, 6b3413c | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on the power goal only; 29 checks pass, figures recorded | g06, 6b3413c | open |
| Core clock setup, slow | 6.666 ns, 0.25 ns uncertainty, 5% OCV | slice +0.251 ns, top +0.449 ns; flat +0.251 ns | g06, 6b3413c | met |
| Core clock hold | 50 ps uncertainty | slice +0.080 ns, top +0.091 ns; flat +0.080 ns (fast) | g06, 6b3413c | met |
| Placed timing, slow | worst slack no worse than -0.33 ns | slice +0.467 ns, top +0.544 ns | g02, g05, 6b3413c | met |
| Workload power | slice at most 42.3 mW, top at most 194.4 mW | slice 41.24 mW; top 195.48 mW | g06, 6b3413c | slice met, top open |
| Sustained rate | at least 25,000 kbaud | 25,003 kbaud | g06, 6b3413c | met |
| Switch time | at most 50,000 cycles | at most 5,662 cycles in the workload | g06, 6b3413c | met |
| Decision loop and branch latencies | at most 13 cycles, equal for all four slices | loop 7 cycles, west to slice 9, slice to combiner 1, all four slices, final netlists | g06, 6b3413c | met |
| Insertion delay and skew, flat | at most 5.1 ns and 0.8 ns | 3.322 to 3.687 ns; 0.366 ns (slow), 0.218 ns (fast) | g06, 6b3413c | met |
| Global-route overflow | none at either level | slice 0 edges; top 13 edges (4 short of tracks), best 1 edge | g03, g05 | slice met, top open |
| Starting utilization | 52%, within one point | slice 52.0%, top strip 51.6% | g05, 6b3413c | met |
| Spare reach | every register within 300 um of an island | slice passes; top 286.1 um at most | g06, 6b3413c | met |
| Flow against sign-off timing (F9) | gap measured and margin set | 1.4 top: 0.236 ns, all parasitics; 2.0 top: flow now pessimistic, at most 0.020 ns optimistic near failing; slice 0.08 to 0.10 ns optimistic | g04 | measured, margin 0.05 ns |
| Bench of release 2.0 | every 1.4 run and the new runs and assertions | 19 of 19 on the RTL (17 runs and the padded view); five extra runs on both netlists 10 of 10; sign-off bench 12 runs on RTL and netlists | g06, 6b3413c | met |
| Coverage and mutants | sign-off bars | slice lines 99.4%, branches 98.6%, mutants 93.3% and 90.0%; top lines 99.6%, branches 98.6%, mutants 90.0% and 85.0% | g06, 6b3413c | met |

Open in release 2.0:

* The top misses its workload power goal: 195.48 mW against 194.4 mW
  (run g06). Its own logic takes 30.5 mW where release 1.2's took 21.9 mW
  at the same energy per symbol; most of the difference is the MSE
  monitor's carry-save stages and split adds, which placement shows to be
  more than timing needs. Trimming them is the next RTL change, under the
  freeze's rule, with run g06 as its reason.
* The top's global route ends with 13 edges over capacity, 4 of them short
  of tracks beside the slices' clock pins, and detailed routing is clean.
  Three rounds of attempts (run g05) fixed every local cause; what remains
  is the horizontal demand of the carriers' buses through their stretches
  against the Metal3 and Metal5 capacity that the strap plan leaves. The
  best layout had 1 edge. The slice has none (run g03).
* The spare plan's flip-flop count follows the netlist: placement stopped
  on it once at each level during this pass (slice 16 against 14, top
  islands without flip-flops), and a later change may stop it again.
* The model flags an overrun at a fill of 512 by its own count, where the
  specification and the RTL flag at 511 counted in the top's cycle; no run
  tells them apart (Verification Plan, section 13.6).
* The mutant survivors of run g06 (four in the slice, six in the top) have
  no new tests yet.
* The slice's flow reads 0.08 to 0.10 ns more setup slack than the
  sign-off (run g04); no margin was adopted, since a margin of 0.1 ns
  brought back global-route overflow.
* The die is 5.04 mm2 where the plan estimated about 4.71 mm2: the 2.0
  slice is 1,568.64 um wide (1,497.12 um in 1.x) for its pipeline
  registers.
* Not run: the layouts of releases 1.0 to 1.4 were not built again (no
  script that they run changed, and CI's lock, design and placement checks
  of 1.x pass); the hand-off and the release sign-off of 2.0.
* CI: 18 steps in 16.4 minutes in a clean clone of 19e9c11 with an empty
  HOME, beside a sign-off run; the later commits change documents and run
  records only.

## Tests

The self-checking testbench (`tb/diveq_tb.sv`) runs twelve cases from
`tests/cases/`, which the reference model writes
(`python3 model/gen_cases.py`). Release 1.1's bench and model are a patch
that adds the run `switch_counts`; `make eco-bench` runs it on the patched
RTL, with a probe at the switch controller, and on the ECO's netlists.
Release 1.2 uses the bench of 1.1 unchanged; `make check-lockstep` runs
its 13 runs on the 1.2 RTL with the 1.1 RTL bound beside the top and each
slice and compares every output on every clock edge, and `make bench-1_2`
runs `qam` on the 1.2 RTL and netlists. Release 1.3 runs the bench of 1.2
on its routed netlists, and the spare report (`make spare-report`, with
`make spare-report-faults` showing it failing) checks its spare cells.
Release 1.4's bench and model are a patch on those of 1.1 that adds the
runs `revert`, `lockout` and `ident`, with every run's cases in
`tests/cases_1_4/`; `make check-lockstep-1_4` runs the earlier runs on the
1.4 RTL in lockstep with the 1.3 RTL, and `make bench-1_4` runs the extra
runs on its RTL and netlists. The held-wire check and the mask list check
the metal-only change, each shown failing on a faulty copy. The
project's own checks (`make checks`, `checks-eco`, `checks-1_2`,
`checks-1_3`, `checks-1_4`) cover what the sign-off command does not: the scan shift through every chain, a four-state simulation in which
no control output is unknown after reset, the decision loop and branch
latencies of all four slices on the netlists, starting utilization of both
levels, and flat timing of both levels with the clock's insertion delay and
skew.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, budgets, bus plan, verification plan, design review, integration notes, release notes |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file, frozen |
| `eco/` | the release 1.1 ECO: RTL, model and bench patches, the cone patch and the layout patch scripts |
| `recovery/` | release 1.2: the RTL patch for power and the make include that builds both levels from the patched sources |
| `spares/` | release 1.3: the make include that builds both levels with spare cells, signs them off and runs the spare report |
| `eco/metal/` | release 1.4: the metal-only change of the routed 1.3 top (RTL, bench and probe patches, the named points of the change, the scripts that find, prove, budget, map, wire and route it), and the trial change of run f03 |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of the bench vectors |
| `tests/cases/`, `tests/cases_1_4/`, `tests/cases_2_0/` | generated bench vectors, one folder per run, of releases 1.0 to 1.3, of release 1.4 and of release 2.0 |
| `release_2_0/` | release 2.0: its own RTL, bench and model tree (started from the 1.4 sources by `start_tree.sh`), the make include of its levels and sign-off, and the make include of its bench |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing scripts of both levels, sign-off, CI, hand-off, power breakdown and estimate |
| `checks/` | the project's own checks (scan shift, four-state simulation, latency, utilization, flat timing, lockstep of 1.2 against 1.1 and of 1.4 against 1.3, spare report, held wires, mask list) |
| `signoff/` | sign-off configurations of both levels of 1.0, 1.2, 1.3 and 2.0, of the ECO top of 1.1 and of the 1.4 top, and the locked limits (no item is pending) |
| `runs/` | table of layout runs and the records of the runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools and commands

The flow needs the synthesis, place-and-route, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Verilator, Python 3 and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run`
counts as signed off.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of the released 1.4 top and 1.3 slice and of both 2.0 levels, side by side, lock and design of every other configuration, the 1.0 and 2.0 slices through placement with their checks, equivalence of each placed slice, early sign-off of both levels of 1.0 and 2.0; its summary says what it leaves to the sign-off targets |
| `make slice-2_0`, `make top-2_0` | a level of release 2.0 to GDS (`place-slice-2_0`, `grt-top-2_0` and the other stage targets stop earlier) |
| `make -k signoff-2_0` | both 2.0 levels to GDS, the sign-off command on each, and their own checks, the bench on the RTL and netlists and the spare report; `SIGNOFF_ARGS=--record` records the figures |
| `make bench-2_0`, `make bench-2_0-netlists`, `make cases-2_0-check` | the 17 runs of release 2.0 and its padded view on the RTL with every assertion, the extra runs on the 2.0 netlists with the FIFO check, and the 2.0 vectors written again and compared |
| `make release-2_0-diff` | the difference of the 2.0 sources from those of release 1.4, for review |
| `make place-eq_slice`, `make place-diveq_top` | a level of release 1.0 through placement |
| `make slice-1_2`, `make top-1_2` | a level of release 1.2 to GDS |
| `make slice-1_3`, `make top-1_3` | a level of release 1.3, with its spare cells, to GDS |
| `make -k signoff` | the current release from a clean checkout: the 1.3 slice and top to GDS, the change of 1.4, the sign-off command on the 1.3 slice and the 1.4 top, and the own checks and reports of release 1.4; `METAL_SIGNOFF_ARGS=--record` records the figures of the 1.4 top |
| `make -k signoff-all` | every release from a clean checkout: all levels to GDS (1.0, the ECO of 1.1, 1.2, 1.3, 1.4), the sign-off command on each of the eight configurations, and every own check of every release |
| `make spare-report`, `make spare-report-faults`, `make spare-pictures` | the spare report of both 1.3 levels, the report on four faulty copies, and pictures of the islands |
| `make eco-1_4`, `make metal-plan` | the metal-only change of release 1.4 on the routed 1.3 top, after checking that top's DEF checksum, and the synthesized 1.4 top for the proof; the timing plan of the change on its spares before any route |
| `make check-held-wires`, `make mask-list`, `make spare-report-1_4` | the nets that the change must keep, the masks that it changes, and its spares (used, freed, left, and what a second change would find); `check-held-wires-fault` and `mask-list-fault` show the first two failing |
| `make check-lockstep-1_4`, `make bench-1_4`, `make checks-1_4` | the 13 earlier runs on the 1.4 RTL in lockstep with the 1.3 RTL (`check-lockstep-1_4-mutant` shows it failing), the extra runs on the 1.4 RTL and netlists, and the own checks on the 1.4 top |
| `make check-lockstep` | the 13 bench runs on the 1.2 RTL in lockstep with the 1.1 RTL; `check-lockstep-mutant` shows it failing on a changed copy |
| `make power-estimate LEVEL=eq_slice STAGE_DEF=...` | the workload power of a placed, clocked or routed layout, for judging changes before sign-off |
| `make eco-bench`, `make bench-1_2` | `switch_counts` and `qam` on the 1.1 RTL and netlists; `qam` on the 1.2 RTL and netlists, and `core_reset` on the 1.2 RTL with the reset probe (`bench-1_2-probe-mutant` shows the probe failing) |
| `make handoff` | the hand-off views of release 1.4 from a passing sign-off (GDS, LEF, Liberty, netlists, SPEF, SDC, flat netlist, change list, mask list, manifest); `HANDOFF_RELEASE=1.3`, `1.2`, `1.1` or `1.0` for the earlier releases |
| `make bench-macs2`, `make bench-macs2-1_2` | the bench at MACS = 2 on the RTL of release 1.0 or 1.2, outside CI |
| `python3 model/gen_cases.py` | regenerates the bench vectors |
