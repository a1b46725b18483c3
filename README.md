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

Release 2.0 is the 25 Mbaud speed grade: the function of release 1.4 with
the core clock at 150 MHz (6.666 ns), 512-word deskew FIFOs read over two
cycles and a deeper pipeline, built anew at both levels from the sources in
`release_2_0/`. Release 2.1 is a metal-only change of the routed 2.0 top on
8 of its spare cells, so that configuration written over the ring while
the core clock is stopped reaches the core, with `ID` 0xD201; the slice is
that of 2.0. Release 2.1 is the current release (`doc/release_2.1.rst`).

![Routed top level of release 2.1](doc/layout_2_1.png)

![Routed slice of release 2.0](doc/layout_slice_2_0.png)

## Targets and results

The table gives every target of the requirements and of the jobs of
releases 2.0 and 2.1 against the figure measured last, with the run that
measured it and the commit the run was made from, beside the figure of
release 2.0. Run records are in `runs/`; the sign-off command's own figures
are in `runs/signoff.csv`. Run h02 is the development run of release 2.1,
which recorded the figures of the 2.1 top; run m10, the closing run of
release 2.1, is a clean `make -k signoff-all` of commit 991db19 in a fresh
clone with an empty HOME, which signed off all eleven configurations and
gave the same figures. The 2.1 figures are those of run m10; the 2.0 figures are those of run m09, the closing
run of release 2.0 (commit 2fbdccc).

| Target | Limit | Release 2.1 | Run, commit | Release 2.0 (m09) | State (2.1) |
|---|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | the 2.0 slice, SIGNOFF PASS, record compared | m10, 991db19 | SIGNOFF PASS, 29 checks | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record compared; `--release` passes | m10, 991db19 | SIGNOFF PASS, 30 checks | met |
| Earlier configurations | SIGNOFF PASS, routed DEFs of 1.0 to 2.0 unchanged | SIGNOFF PASS for all ten, DEF hashes equal to m09's | m10, 991db19 | SIGNOFF PASS for all nine earlier | met |
| Metal-only change | base layers, clock tree, TopVia2, TopMetal2 kept; no cell added, removed, moved or resized; only changed nets routed | frozen check passes; 0, 0, 0, 0 cells; 22 nets rerouted (goal 22: 14 with changed pins, 8 new), no held net moved; 9 masks (Metal1 to Metal5, Via1 to Via4) | m10, 991db19 | - | met |
| Core clock | 6.666 ns | 6.666 ns | m10, 991db19 | 6.666 ns | met |
| Core clock setup, slow corner | 0.25 ns uncertainty, 5% OCV | slice +0.279 ns, top +0.356 ns; flat on the hand-off's files +0.141 ns | m10, 991db19 | slice +0.279, top +0.439; flat check +0.177, hand-off +0.141 ns | met; top margin given up to the slice views of F17 |
| Core clock hold | 50 ps uncertainty | slice +0.092 ns, top +0.101 ns; flat +0.100 ns (fast) | m10, 991db19 | +0.092, +0.101, flat +0.100 ns | met |
| Ring clock and scan shift | 25 MHz, both modes | slack positive in func and shift at every corner | m10, 991db19 | same | met |
| Port budgets | west 3.0 ns, east 3.4 ns, ring 20 ns, core scan half the period | sign-off port budgets pass | m10, 991db19 | pass | met |
| Core clock insertion delay, flat | at most 5.1 ns | 3.157 to 3.613 ns (slow) | m10, 991db19 | 3.157 to 3.613 ns | met |
| Core clock skew, flat | at most 0.8 ns | 0.456 ns (slow) | m10, 991db19 | 0.456 ns | met |
| Workload power, slice | at most 42.3 mW | 41.65 mW | m10, 991db19 | 41.65 mW | met |
| Workload power, top | at most 194.4 mW | 192.90 mW | m10, 991db19 | 192.88 mW | met |
| Static IR drop per rail | 2.0% in a slice, 1.0% in the top | slice 0.13%, top 0.51% | m10, 991db19 | 0.13%, 0.51% | met |
| Die area | slice at most 866,000 um2, top at most 5,089,000 um2 | 853,842 and 5,023,856 um2 | m10, 991db19 | same | met |
| Sustained rate | at least 25,000 kbaud | 25,003 kbaud on RTL and both netlists | m10, 991db19 | 25,003 kbaud | met |
| Switch time | at most 50,000 cycles, no lost, repeated or wrong symbol | 2,515 cycles at most in the workload; every 2.0 run and the six new runs pass | m10, 991db19 | at most 6,571 over all runs | met |
| Configuration written with `core_clk` stopped | in the copy by edge 64 after the start, before any later command acts | 766 stops at every phase and position, the forced request against the new threshold at all 64 phases, commands twice, ring and core resets in a stop: pass on the RTL and both netlists; all fail on the 2.0 RTL where 2.0 differs | m10, 991db19 | lost until the next write | met |
| Core period during ring writes | at most 13.3 ns, top and slices | copy timing check holds at 6.666 and 13.3 ns, fires at 17 and 25 ns; torn values on the netlists with delays at 25 ns, none at 13.3 ns | m10, 991db19 | rule stated for the top | met |
| `ID` | 0xD201, made in metal | 0xD201 on the RTL and both netlists | m10, 991db19 | 0xD200 | met |
| Equality with release 2.0 | every output and register, functional mode, `ID` aside | lockstep over all 20 runs of 2.0, 0 differences, 1,044,825 core edges; three mutants caught | m10, 991db19 | - | met |
| Decision loop and branch latencies | at most 13 cycles, equal for all four slices | loop 7, west to slice 9, slice to combiner 1, all four, final netlists | m10, 991db19 | same | met |
| Full scan | every flip-flop in a chain | chains of 3,977, 3,979, 3,983, 3,974 and 880 shift through on the 2.1 netlist; no spare flip-flop used; patterns to be generated again | m10, 991db19 | same chains | met |
| Global-route overflow | none at either level | slice 0; top 6 edges of the 2.0 route, which the change keeps | m09 | slice 0, top 6 (best 2, g09) | slice met, top open |
| Starting utilization | 52%, within one point | slice 52.0%, top strip 51.6% | m10, 991db19 | same | met |
| Spare cells | a second change of this size in reach | 8 taken, 431 left, every kind in reach; report passes | m10, 991db19 | 439 free | met |
| Coverage and mutants | sign-off bars | top lines 99.7%, branches 97.9%; mutants 96.7% and 90.0%; own bench alone 90.0% and 85.0%; survivors 24, 95, 101 proved equivalent under the specification's bounds, as are slice 103 and 109; slice 26 open | m10, 991db19 | same figures; one survivor proved | met; one survivor open |
| CI | under 25 minutes, with the 2.1 bench, lockstep and configuration | 20 steps in 19.3 minutes (1,159 s) in a clean clone with an empty HOME, beside the closing run | CI of 991db19 | 19 steps in 19.9 minutes | met |
| Size | about 85,000 standard cells and 20 SRAMs | layout of the 2.0 top unchanged (27,591 placed); patched RTL synthesizes to 19,248 cells | m10, 991db19 | synthesized 85,422, placed 115,239 | placed 36% above, not padded or cut |

The rows of release 2.0 alone (the flow against the sign-off, the spare
floor, the first pass) stay in `doc/release_2.0.rst`. The rows of the
metal-only change of release 1.4 stay as run m08 measured
them: base layers, clock tree, TopVia2 and TopMetal2 kept, 0 cells added,
removed, moved or resized, 110 nets rerouted and no other, 11 masks, 44 of
the top's 578 spares (`doc/release_1.4.rst`).

## Releases

Releases are named by commit.

| Version | Commit | Closing run | Notes |
|---|---|---|---|
| 1.0 | 14479db | m04, a clean `make -k signoff` of 8ad039c (RTL of 8a2c636) | `doc/release_1.0.rst` |
| 1.1 | 233c1e5 | m05, a clean `make -k signoff` of b0f0ce7 (RTL of 8a2c636 with the ECO's patch) | `doc/release_1.1.rst` |
| 1.2 | 2630747 | m06, a clean `make -k signoff` of 821c23c (RTL of 8a2c636 with the patches of 1.1 and 1.2) | `doc/release_1.2.rst` |
| 1.3 | c0ef144 | m07, a clean `make -k signoff` of dddb5ec (RTL of 1.2, spare cells in both levels) | `doc/release_1.3.rst` |
| 1.4 | 07ea357 | m08, a clean `make -k signoff-all` of f25398b (RTL of 1.2 with the patch of 1.4; metal-only change of the 1.3 top) | `doc/release_1.4.rst` |
| 2.1 | 991db19 | m10, a clean `make -k signoff-all` of 991db19 in a fresh clone with an empty HOME (metal-only change of the routed 2.0 top, RTL and bench as patches on the locked 2.0 sources); later commits change documents and run records only | `doc/release_2.1.rst` |
| 2.0 | 2fbdccc | m09, a clean `make -k signoff-all` of 2fbdccc in a fresh clone with an empty HOME (sources of `release_2_0/`, RTL frozen at 2c76893 with the power change of run g08); later commits change documents and run records only | `doc/release_2.0.rst` |

Releases 1.0 to 1.3 were closed by `make -k signoff`, which then signed
off every configuration. From release 1.4 on, `make -k signoff` signs off
the current release only (the 1.3 slice and the 1.4 top, with their own
checks), and `make -k signoff-all` signs off all eight configurations of
every release with every own check; release 1.4 was closed by one clean
`make -k signoff-all` (run m08, 112 minutes). From release 2.0 on, `make
-k signoff` signs off both 2.0 levels with their own checks, and `make -k
signoff-all` all ten configurations; release 2.0 was closed by one clean
`make -k signoff-all` (run m09). From release 2.1 on, `make -k signoff`
signs off the 2.0 slice and the 2.1 top with the own checks of 2.1, and
`make -k signoff-all` all eleven configurations.

## What is closed and what is open

Release 2.1 is signed off. One clean `make -k signoff-all` of commit
991db19 in a fresh clone with an empty HOME (run m10, 177 minutes) gave
`SIGNOFF PASS` for all eleven configurations, each comparing its figures
with those recorded before, with the routed DEFs of releases 1.0 to 2.0
equal byte for byte to those of run m09. `signoff run --release` passed on
the 2.1 top, `make handoff` wrote release 2.1 with a manifest that names
the clean commit, and CI passed in 19.3 minutes. Every own check of 2.1
passed: flat timing on the hand-off's files, the
four-state simulation, loop and branch latencies, utilization, scan shift
through every chain, the held wires, the mask list and the spare report
with their faults, the lockstep with release 2.0 and its mutants, the
bench of 2.1 on the RTL and both netlists, the core period sweep, the torn
copy with SDF delays, the capture pulse and the survivor proofs. The
written change was reviewed by a fresh reader before any layout; the
findings H-1 to H-5, E-1 to E-12 and F17 to F19 each have a fix and a cover
in `doc/design_review.rst`, section 11. No item is pending, and no locked
limit was found to misstate the requirements.

Open in release 2.1:

* Slice survivor 26 has a real difference under the specification's
  clocks, and the proof found two faults of the 2.0 slice behind it (Q-1,
  Q-2): a `SNAP` written after a ring reset can read 0 before its copy,
  and a core reset pulse between two ring edges can leave `SNAP` armed with
  no copy made. The slice keeps its layout in 2.1, so both stay open and
  no run can kill 26 while they stand (Verification Plan, section 14.5).
* The top's own setup analysis gives +0.356 ns, 0.083 ns below release
  2.0's, on the untouched path `scan_out[3]`, since it now reads the slice
  through views written from the slice's sign-off (F17); the flat figure on
  the hand-off's files, +0.141 ns, is the one that counts and is
  unchanged.
* The top keeps the 6 global-route overflow edges of release 2.0.
* Commands must be written, ring resets applied, with `core_clk` running,
  and `core_clk` must not start during a ring write; the interface states
  the outcomes otherwise. The period rule (13.3 ns) stays for ring writes
  with the clock running.
* The copy timing check measures from the clock ports; that no tear comes
  at 13.3 ns on the netlists rests on an argument about the synchronizer,
  not on a run (Verification Plan, section 14.6).
* The scan patterns must be generated again for the 2.1 top; the capture
  difference is shown on forced states, not shifted patterns.
* The top's DRC and LVS treat the slices and SRAMs as black boxes.

### Release 2.0

Release 2.0 is signed off. One clean `make -k signoff-all` of commit
2fbdccc in a fresh clone with an empty HOME (run m09) gave `SIGNOFF PASS`
for all ten configurations, each comparing its figures with those recorded
before, with the routed DEFs of releases 1.0 to 1.4 equal byte for byte to
those of run m08. Every own check of every release passed: for 2.0 the
four-state simulation, the loop and branch latencies on the final
netlists, utilization at the start, flat timing with insertion delay and
skew, scan shift through every chain, the spare report, the bench on the
RTL and both netlists and the lockstep check against the frozen RTL.
`signoff run --release` passed on both 2.0 levels, and `make handoff`
wrote the views of release 2.0 with a manifest that names a clean commit.
CI passed in a clean clone of 2fbdccc with an empty HOME, 19 steps in
19.9 minutes beside the closing run; its summary names what it leaves to
`make signoff` and `make signoff-all`. The findings of the first full pass (F10 to F16) and of the
review of the power change (W2-1 to W2-11) each have a fix and a cover in
`doc/design_review.rst`, section 10. No item is pending, and no locked
limit was found to misstate the requirements.

Open in release 2.0 (details in `doc/release_2.0.rst` and the records;
release 2.1 acts on the survivors, the slice views and the clock rule):

* The top's global route ends with 6 gcell edges over capacity, each one
  track over, four of them at FIFO 2's west corner, where the logic of the
  gap between the FIFO pairs turns east over the FIFO's pin edge; detailed
  routing is clean. No overflow is a target of 2.0. The attempts of run
  g09 (trim nets on the default rule, strap pairs left out, Metal5 opened
  over the FIFOs, a 51% strip) reached 2 edges at best, so the item stays
  open. The slice has none.
* Five mutant survivors of the first full pass have no killing test and
  no proof (slice 26, 103 and 109, top 95 and 101). Each changes no port in
  any run at the specification's clocks, by the arguments of the
  verification plan, section 13.8. Top 24 was proved equivalent on the LMS
  unit under the specification's step bound by open tools, after the
  equivalence checker ended undecided; for 109 a lemma is proved and the
  rest is argued.
* The top's setup slack is +0.439 ns, 0.010 ns below the first pass, on
  `scan_out[3]` through the slice of run g07 (run g10).
* The power change clocks the configuration copy only after the busy flag
  falls, so `core_clk` must run during ring writes with three of its
  periods shorter than one ring period (Specification, section 12.6).
* The overrun check runs on the RTL only, and the model's window round a
  send comes from measurement (Verification Plan, section 13.6).
* The slice's timing views for the top are written with the platform's RC
  file; the sign-off's flat check and the hand-off's views use the
  sign-off's parasitics.
* The top's DRC and LVS treat the slices and SRAMs as black boxes; the die
  is 5.02 mm2 where the plan estimated about 4.71 mm2.

### Releases 1.0 to 1.4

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
release 1.4 through its patch on the 1.2 sources. Release 2.0 froze its own
RTL at 2c76893 after its first full pass (run g06); the top changed once
after that, for power, with run g06 as the reason (run g08), and the slice
not at all.

## Tests

Release 2.1 patches the locked bench and model of 2.0 (`eco/metal/refresh/`)
and adds six runs that stop `core_clk` (vectors in `tests/cases_2_1/`, the
other runs from `tests/cases_2_0/`), a copy assertion on the 2.1 rule, a
copy timing check across core periods, a torn-copy run on the netlists
with SDF delays and a capture run from a scan-loaded state. `make
bench-2_1` runs every run on the patched RTL and `make bench-2_1-on-2_0`
shows the new runs failing on the 2.0 RTL; `make check-lockstep-2_1` runs
the patched RTL beside the 2.0 RTL with every register and clock gate
compared, and `make check-survivors` proves five survivors of 2.0
(Verification Plan, section 14).

Release 2.0 has its own bench and model in `release_2_0/tb/` and
`release_2_0/model/`, with the vectors of its 20 runs in `tests/cases_2_0/`.
`make bench-2_0` runs them on the RTL with the assertions on the FIFO
rules, the read register, the evaluation timing, the sign queue, the bank
SRAMs, the tap SRAM accesses, the overrun boundary and the configuration
copy, each seen failing on a bad input (Verification Plan, section 13);
`make bench-2_0-netlists` runs the extra runs on both netlists, and `make
check-lockstep-2_0` the RTL against the frozen RTL. The earlier releases'
benches are described below.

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
| `tests/cases/`, `tests/cases_1_4/`, `tests/cases_2_0/`, `tests/cases_2_1/` | generated bench vectors, one folder per run, of releases 1.0 to 1.3, of release 1.4, of release 2.0 and of the runs that release 2.1 adds or changes |
| `release_2_0/` | release 2.0: its own RTL, bench and model tree (started from the 1.4 sources by `start_tree.sh`, locked since release 2.1), the make include of its levels and sign-off, and the make include of its bench |
| `release_2_1/` | release 2.1: the patched copy of the 2.0 sources, its sign-off and own checks, its bench and its period, torn-copy and capture benches |
| `eco/metal/refresh/` | release 2.1: RTL, model, bench and probe patches and the named points of the change; `eco/metal/metal_2_1.mk` runs the change on the routed 2.0 top |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing scripts of both levels, sign-off, CI, hand-off, power breakdown and estimate |
| `checks/` | the project's own checks (scan shift, four-state simulation, latency, utilization, flat timing and its 2.1 form on the hand-off's files, lockstep of 1.2 against 1.1, of 1.4 against 1.3, of 2.0 against its freeze and of 2.1 against 2.0, spare report, held wires, mask list, survivor proofs) |
| `signoff/` | sign-off configurations of both levels of 1.0, 1.2, 1.3 and 2.0, of the ECO top of 1.1 and of the 1.4 and 2.1 tops, and the locked limits (no item is pending) |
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
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of the 2.0 slice, the 2.1 top and the 1.4 top and 1.3 slice, side by side, lock and design of every other configuration, the 2.1 vectors, bench, period sweep and lockstep, the 1.0 and 2.0 slices through placement with their checks, equivalence of each placed slice, early sign-off of both levels of 1.0 and 2.0; its summary says what it leaves to the sign-off targets |
| `make slice-2_0`, `make top-2_0` | a level of release 2.0 to GDS (`place-slice-2_0`, `grt-top-2_0` and the other stage targets stop earlier) |
| `make -k signoff` (or `signoff-2_1`) | the current release, 2.1, from a clean checkout: the 2.0 slice and top to GDS, the sign-off command on the slice, the change of 2.1 on the routed 2.0 top, the sign-off command on the 2.1 top, and the own checks of 2.1 (flat timing on the hand-off's files, held wires, masks, spares, lockstep, benches, survivor proofs); `SIGNOFF_ARGS=--record` records the figures |
| `make -k signoff-2_0` | release 2.0 alone, as it was signed off |
| `make -k signoff-all` | every release from a clean checkout: all levels to GDS (1.0, the ECO of 1.1, 1.2, 1.3, 1.4, 2.0, 2.1), the sign-off command on each of the eleven configurations, and every own check of every release |
| `make eco-2_1`, `make metal-plan-2_1` | the metal-only change of release 2.1 on the routed 2.0 top, after checking that top's DEF checksum, and the synthesized 2.1 top for the proof; the timing plan of the change on its spares before any route |
| `make checks-change-2_1`, `make checks-2_1` | the spare report, held wires, mask list and lockstep of the change, with their faults; the own checks on the 2.1 top |
| `make bench-2_1`, `make bench-2_1-on-2_0`, `make cases-2_1-check`, `make bench-2_1-netlists`, `make bench-2_1-period`, `make bench-2_1-torn`, `make bench-2_1-capture` | the 2.1 bench on the patched RTL, the new runs on the 2.0 RTL, the vectors written again, the netlist runs, the core period sweep, the torn copy with SDF delays and the capture pulse |
| `make check-lockstep-2_1`, `make check-survivors` | the 2.1 RTL in lockstep with 2.0 (`-mutant` shows it failing); the survivor proofs (`check-survivors-fault` shows each finding a difference) |
| `make bench-2_0`, `make bench-2_0-netlists`, `make cases-2_0-check` | the 20 runs of release 2.0 and its padded view on the RTL with every assertion (the overrun, tap access and configuration checks among them), the extra runs on the 2.0 netlists with the FIFO check, and the 2.0 vectors written again and compared |
| `make check-lockstep-2_0` | the 2.0 RTL in lockstep with the frozen RTL of 2c76893 over every run, outputs and changed registers compared; `check-lockstep-2_0-mutant` shows it failing |
| `make release-2_0-diff` | the difference of the 2.0 sources from those of release 1.4, for review |
| `make place-eq_slice`, `make place-diveq_top` | a level of release 1.0 through placement |
| `make slice-1_2`, `make top-1_2` | a level of release 1.2 to GDS |
| `make slice-1_3`, `make top-1_3` | a level of release 1.3, with its spare cells, to GDS |
| `make -k signoff-1_4` | release 1.4 alone: the 1.3 slice and top to GDS, the change of 1.4, the sign-off command on the 1.3 slice and the 1.4 top, and the own checks and reports of release 1.4; `METAL_SIGNOFF_ARGS=--record` records the figures of the 1.4 top |
| `make spare-report`, `make spare-report-faults`, `make spare-pictures` | the spare report of both 1.3 levels, the report on four faulty copies, and pictures of the islands |
| `make eco-1_4`, `make metal-plan` | the metal-only change of release 1.4 on the routed 1.3 top, after checking that top's DEF checksum, and the synthesized 1.4 top for the proof; the timing plan of the change on its spares before any route |
| `make check-held-wires`, `make mask-list`, `make spare-report-1_4` | the nets that the change must keep, the masks that it changes, and its spares (used, freed, left, and what a second change would find); `check-held-wires-fault` and `mask-list-fault` show the first two failing |
| `make check-lockstep-1_4`, `make bench-1_4`, `make checks-1_4` | the 13 earlier runs on the 1.4 RTL in lockstep with the 1.3 RTL (`check-lockstep-1_4-mutant` shows it failing), the extra runs on the 1.4 RTL and netlists, and the own checks on the 1.4 top |
| `make check-lockstep` | the 13 bench runs on the 1.2 RTL in lockstep with the 1.1 RTL; `check-lockstep-mutant` shows it failing on a changed copy |
| `make power-estimate LEVEL=eq_slice STAGE_DEF=...` | the workload power of a placed, clocked or routed layout, for judging changes before sign-off |
| `make eco-bench`, `make bench-1_2` | `switch_counts` and `qam` on the 1.1 RTL and netlists; `qam` on the 1.2 RTL and netlists, and `core_reset` on the 1.2 RTL with the reset probe (`bench-1_2-probe-mutant` shows the probe failing) |
| `make handoff` | the hand-off views of release 2.1 from a passing sign-off and a clean commit (GDS, LEF and Liberty of both levels, netlists, flat netlist, SPEF, SDC by mode, the change list, the mask list, manifest); `HANDOFF_RELEASE=2.0`, `1.4` (with the change list and mask list), `1.3`, `1.2`, `1.1` or `1.0` for the earlier releases |
| `make bench-macs2`, `make bench-macs2-1_2` | the bench at MACS = 2 on the RTL of release 1.0 or 1.2, outside CI |
| `python3 model/gen_cases.py` | regenerates the bench vectors |
