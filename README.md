# Jundiai-HSW: diversity equalizer and hitless switch

The design equalizes the four receive branches of a dual-carrier microwave
backhaul link (main and space-diversity antenna of each carrier) and switches
each carrier between its two branches without losing a symbol. It is built
in IHP SG13G2 as one top level, `diveq_top`, around four instances of one
hardened equalizer slice, `eq_slice`. Each slice holds an 18-tap T/2-spaced
complex equalizer on three MAC lanes with sign-error LMS and two banks of
tap SRAMs; the top holds the deskew FIFOs, the feeders, the combiners,
slicers, MSE monitors, the switch controller and the register ring.

Release 2.0 is the 25 Mbaud speed grade (core clock 150 MHz, 6.666 ns),
built anew from `release_2_0/`. Release 2.1 was a metal-only change of the
routed 2.0 top for configuration written with the core clock stopped.
Release 2.2, the current release (`doc/release_2.2.rst`), mends three
faults of 2.1 (a deskew overrun after a feeder start with samples queued,
no fade switch after a sudden loss at large `LEAK`, and wrong ring readback
after a reset of the other clock domain) and is a new layout of both levels
from `release_2_2/`, with `ID` 0xD202 at the top and 0xE202 at each slice.
Its slice is signed off; its top passes every check but its power goal,
which stays open (see below).

![Routed top level of release 2.2](doc/layout_2_2.png)

![Routed slice of release 2.2](doc/layout_slice_2_2.png)

## Targets and results

The table gives every target of the requirements and of the jobs of
releases 2.0 to 2.2 against the figure measured last, with the run that
measured it and the commit the run was made from, beside the figure of
release 2.1 (run m10, commit 991db19). Run records are in `runs/`; the
sign-off command's own figures are in `runs/signoff.csv`. Run j03 is the
development run of release 2.2, which recorded the figures of both 2.2
levels; run m11, the closing run, is a clean `make -k signoff` of commit
d791c9d in a fresh clone with an empty HOME.

| Target | Limit | Release 2.2 | Run, commit | Release 2.1 (m10) | State (2.2) |
|---|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record compared; `--release` passes | m11, d791c9d | the 2.0 slice, SIGNOFF PASS | met |
| Top sign-off | SIGNOFF PASS | 30 checks pass, record compared; the power goal is pending, so SIGNOFF OPEN | m11, d791c9d | SIGNOFF PASS, 31 checks | open |
| Core clock | 6.666 ns | 6.666 ns | j03, c2c4a77 | 6.666 ns | met |
| Core clock setup, slow corner | 0.25 ns uncertainty, 5% OCV | slice +0.238 ns, top +0.284 ns; flat on the hand-off's files +0.084 ns | j03; flat m11, d791c9d | slice +0.279, top +0.356, flat +0.141 ns | met |
| Core clock hold | 50 ps uncertainty | slice +0.093 ns, top +0.097 ns; flat +0.093 ns (fast) | j03; flat m11, d791c9d | +0.092, +0.101, flat +0.100 ns | met |
| Ring clock and scan shift | 25 MHz, both modes | slack positive in func and shift at every corner | j03, c2c4a77 | same | met |
| Port budgets | west 3.0 ns, east 3.4 ns, ring 20 ns, core scan half the period | sign-off port budgets pass | j03, c2c4a77 | pass | met |
| Core clock insertion delay, flat | at most 5.1 ns | 3.185 to 3.544 ns (slow) | m11, d791c9d | 3.157 to 3.613 ns | met |
| Core clock skew, flat | at most 0.8 ns | 0.359 ns (slow) | m11, d791c9d | 0.456 ns | met |
| Workload power, slice | at most 42.3 mW | 41.92 mW | j03, c2c4a77 | 41.65 mW | met |
| Workload power, top | at most 194.4 mW | 195.28 mW | j03, c2c4a77 | 192.90 mW | open (pending) |
| Static IR drop per rail | 2.0% in a slice, 1.0% in the top | slice 0.14%, top 0.46% | j03, c2c4a77 | 0.13%, 0.51% | met |
| Die area | slice at most 866,000 um2, top at most 5,089,000 um2 | 853,842 and 5,084,384 um2 | j03, c2c4a77 | 853,842 and 5,023,856 um2 | met |
| Sustained rate | at least 25,000 kbaud | 25,003 kbaud on RTL and both netlists | j03, c2c4a77 | 25,003 kbaud | met |
| Switch time | at most 50,000 cycles, no lost, repeated or wrong symbol | 24,755 cycles at most (sudden loss at `LEAK` 11, `HOLDOFF` 254), 3,322 at `LEAK` 10; bound 38,889 cycles under the threshold conditions of specification 14.3, except a loss of the crossfade's target (design review T-2) | j03, c2c4a77 | no switch after a sudden loss at `LEAK` 9 to 11 | met |
| Deskew delay | 0 to 509 with no overrun | no overrun at 509 and 495 after a core reset in traffic; latency at most 29 cycles against 30 | j03, c2c4a77 | overrun near 490 | met |
| Ring readback after a reset of one domain | as the interface states | SNAP and TAP_STATUS after a ring reset, a core reset of 5 to 9 ns at 12 phases, sequence numbers in wrap: pass; every new run but `snap_wrap` fails on 2.1 | j03, c2c4a77 | wrong | met |
| `ID` | 0xD202 top, 0xE202 slice | read on the RTL and both netlists | j03, c2c4a77 | 0xD201, 0xE200 | met |
| Decision loop and branch latencies | at most 13 cycles, equal for all four slices | loop 7, west to slice 8 (9 in 2.1, whose feeder ran one edge late), slice to combiner 1, all four, final netlists | j03, c2c4a77 | loop 7, west to slice 9 | met |
| Full scan | every flip-flop in a chain | chains of 4,028, 4,027, 4,036, 4,022 and 892 shift through | j03, c2c4a77 | 3,977 to 3,983 and 880 | met |
| Global-route overflow | none at either level | slice 0, top 0 | j03, c2c4a77 | slice 0, top 6 | met |
| Starting utilization | 52%, within one point | slice 51.9%, top strip 51.7% | j03, c2c4a77 | 52.0%, 51.6% | met |
| Spare cells | every kind as planned, every register within reach | both reports pass | j03, c2c4a77 | pass | met |
| Coverage and mutants | sign-off bars | slice lines 99.4%, branches 98.6%, mutants 96.7% and 80.0%; top 99.7%, 97.6%, 86.7% and 80.0%; two survivors killed by a later run, the others argued (Verification Plan, section 15) | j03, c2c4a77 | 99.7%, 97.9%, 96.7%, 90.0% | met; survivors argued |
| CI | under 20 minutes | 12 steps in 13.6 minutes (814 s) in a clean clone with an empty HOME, beside the closing run; 11.0 minutes (662 s) for 57fbcc6, whose later commits change documents only | CI of d791c9d, 57fbcc6 | 19.3 minutes | met |
| Size | about 85,000 standard cells and 20 SRAMs | synthesized 4 x 16,489 + 21,717 = 87,673 cells, 20 SRAMs | j03, c2c4a77 | 85,444 | about the plan, not padded or cut |

## Releases

Releases are named by commit.

| Version | Commit | Closing run | Notes |
|---|---|---|---|
| 1.0 | 14479db | m04, a clean `make -k signoff` of 8ad039c (RTL of 8a2c636) | `doc/release_1.0.rst` |
| 1.1 | 233c1e5 | m05, a clean `make -k signoff` of b0f0ce7 (RTL of 8a2c636 with the ECO's patch) | `doc/release_1.1.rst` |
| 1.2 | 2630747 | m06, a clean `make -k signoff` of 821c23c (RTL of 8a2c636 with the patches of 1.1 and 1.2) | `doc/release_1.2.rst` |
| 1.3 | c0ef144 | m07, a clean `make -k signoff` of dddb5ec (RTL of 1.2, spare cells in both levels) | `doc/release_1.3.rst` |
| 1.4 | 07ea357 | m08, a clean `make -k signoff-all` of f25398b (RTL of 1.2 with the patch of 1.4; metal-only change of the 1.3 top) | `doc/release_1.4.rst` |
| 2.0 | 2fbdccc | m09, a clean `make -k signoff-all` of 2fbdccc in a fresh clone with an empty HOME (sources of `release_2_0/`, RTL frozen at 2c76893 with the power change of run g08); later commits change documents and run records only | `doc/release_2.0.rst` |
| 2.1 | 991db19 | m10, a clean `make -k signoff-all` of 991db19 in a fresh clone with an empty HOME (metal-only change of the routed 2.0 top, RTL and bench as patches on the locked 2.0 sources); later commits change documents and run records only | `doc/release_2.1.rst` |
| 2.2 | d791c9d | m11, a clean `make -k signoff` of d791c9d in a fresh clone with an empty HOME (sources of `release_2_2/`, both levels laid out anew); the top is not signed off on its power goal, which stays pending | `doc/release_2.2.rst` |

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

From release 2.2 on, `make -k signoff` signs off both 2.2 levels with their
own checks (building the routed 2.0 levels that their frozen checks start
from), and `make -k signoff-all` the configurations of the build: releases
1.0, 2.0 and 2.2. The ECO of release 1.1, the metal-only changes of
releases 1.4 and 2.1, and the layouts of releases 1.2 and 1.3, whose top
keeps the pins of the 1.1 ECO, are outside the build and CI; their files
stay in the tree, and they rebuild and sign off at commit 9ec6afd with `make
-k signoff-all` there.

## What is closed and what is open

Release 2.2 is not signed off: the slice gives `SIGNOFF PASS`, and the top
passes every check but its power goal, which stands in `signoff/pending`,
so its verdict is `SIGNOFF OPEN`. One clean `make -k signoff` of commit
d791c9d in a fresh clone with an empty HOME (run m11) gave `SIGNOFF PASS`
for the slice and `SIGNOFF OPEN` for the top, each comparing its figures
with those of the development run j03, with routed DEFs equal to j03's and
the routed 2.0 levels equal to those of run m09; make ended with status 0
and every own check passed: flat timing on the hand-off's files, the
four-state simulation, loop and branch latencies, utilization, scan shift
through every chain, the bench on the RTL (34 runs) and on both netlists
(40), and both spare reports. `signoff run --release` passed on the slice,
and `make handoff` wrote release 2.2 from the clean commit with a manifest
that names the top's sign-off as open. CI passed in 13.6 minutes. No locked limit
was found to misstate the requirements.

Closed in release 2.2: the three faults of 2.1 (design review F20 to F26),
each with a run that fails on the 2.1 RTL and passes on 2.2; the faults Q-1
and Q-2 of the 2.0 slice; the findings K-1 to K-10 of a fresh reader of the
2.2 plan, one of which (K-2) changed the plan before any layout; the top's
global-route overflow (0 edges, from 6). Since the release, the
specification, the interface and the integration notes were read against
the design and set right where they were false or silent, with every
outcome measured on the RTL (design review section 13, run n02); the
sources and layouts of 2.2 are unchanged.

Open in release 2.2:

* The top's workload power is 195.28 mW against the goal of 194.4 mW (run
  j03). The fast averages and the feeder's start logic of the mends add
  about 0.8 mW to the top's own logic with their clock tree, and the four
  slices read 0.27 mW each above the layout of the 2.0 slice. Two attempts
  are recorded (run j02): the slice's layout no longer chases a path that
  no mode times (196.8 to 195.3 mW), and the feeder's start logic stands
  still after the start (within the layout's spread).
* Mutant survivors of the closing run: slice 90, 104 and 110, top 0, 4,
  24, 94 and 100. Slice 104, 110 and top 24 are mutants of release 2.0 on
  unchanged code whose proofs ran at commit 9ec6afd, not on 2.2; slice 90
  and top 0, 94 and 100 are argued equivalent at the ports; top 4 (the
  fast average's update kept at a full-scale set) has no test and no
  proof. The survivors 101 of run j03 are killed by the run `snap_wrap`.
* The sequence numbers of `SNAP` and `TAP_SEL` repeat after 15 requests, so
  fifteen requests in a row with no report (such as `SNAP` 0) can make the
  next read as done at once; the specification states the width.
* After a cold start with the preferred branch dead, the fade state holds
  the unconverged standby, as in every release (design review K-3).
* The period, torn-copy and capture benches of release 2.1 were not carried
  to 2.2, which keeps the copy rule of specification 13.2.
* `make release-2_0-diff` needs the 1.4 sources of a stage that left the
  build, so it runs only at commit 9ec6afd.
* The top's DRC and LVS treat the slices and SRAMs as black boxes.
* A loss of the branch that a running crossfade makes active is not held
  off the active's training: at `LEAK` 11 the switch back can exceed 50,000
  cycles (specification 14.3, design review T-2).

### Release 2.1

Release 2.1 was signed off by run m10 (a clean `make -k signoff-all` of
991db19, SIGNOFF PASS for all eleven configurations), with the open items
listed in `doc/release_2.1.rst`; those that 2.2 closes are named above.

## Tests

Release 2.2 has its own bench and model in `release_2_2/tb/` and
`release_2_2/model/`, written from the specification by engineers who did
not write the RTL, with the vectors of all 32 runs in `tests/cases_2_2/`.
`make bench-2_2` runs them on the RTL and the padded view with every
assertion (FIFO rules, overrun with the start rule of specification 14.2,
tap access, configuration copy, the latency bound, the switch-time limit
and the held-copy check of the reset scheme), `make bench-2_2-on-2_1`
shows the new runs failing on the 2.1 RTL, `make cases-2_2-check` writes
every run again and compares, and `make bench-2_2-netlists` runs the extra
runs on both netlists (Verification Plan, section 15). The benches of
earlier releases are described in the verification plan and run at the
commits of their releases.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, budgets, bus plan, verification plan, design review, integration notes, release notes |
| `release_2_2/` | release 2.2: its own RTL, bench and model tree (started from the 2.1 sources by `start_tree.sh`), the make include of its levels, sign-off and own checks, and the make include of its bench |
| `release_2_0/` | release 2.0: its RTL, bench and model tree (locked), the make include of its levels and sign-off, and of its bench |
| `rtl/`, `tb/`, `model/` | RTL, bench and model of release 1.0 (locked) |
| `eco/`, `recovery/`, `spares/`, `eco/metal/`, `release_2_1/` | releases 1.1 to 1.4 and 2.1: patches, make includes and scripts, outside the build from release 2.2 on; they run at commit 9ec6afd |
| `tests/cases*/` | generated bench vectors, one folder per run, of each release's bench |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing scripts of both levels, sign-off, CI, hand-off, power breakdown and estimate |
| `checks/` | the project's own checks (scan shift, four-state simulation, latency, utilization, flat timing on the hand-off's files, lockstep, spare report and the checks of the earlier releases) |
| `signoff/` | sign-off configurations of every release, the locked limits and the pending list |
| `runs/` | table of layout runs and the records of the runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions and which tool runs each step |

## Tools and commands

The flow needs the synthesis, place-and-route, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD-flow-scripts with the IHP
SG13G2 platform, OpenROAD, Verilator, Python 3 and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run`
counts as signed off.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of both 2.2 levels side by side, lock and design of the 1.0 and 2.0 configurations, the 2.2 vectors and bench, the 2.2 slice through placement with its checks and equivalence, early sign-off of both 2.2 levels and the placed top's floorplan checks; its summary says what it leaves to the sign-off targets |
| `make slice-2_2`, `make top-2_2` | a level of release 2.2 to GDS (`place-slice-2_2`, `grt-top-2_2` and the other stage targets stop earlier) |
| `make -k signoff` (or `signoff-2_2`) | the current release from a clean checkout: the 2.0 and 2.2 levels to GDS, the sign-off command on the 2.2 slice and top, and the own checks of 2.2 (flat timing on the hand-off's files, four-state, latency, utilization, scan shift, benches, spare reports); `SIGNOFF_ARGS=--record` records the figures |
| `make -k signoff-all` | releases 1.0, 2.0 and 2.2 with every own check |
| `make -k signoff-2_0` | release 2.0 alone, as it was signed off |
| `make bench-2_2`, `make bench-2_2-on-2_1`, `make cases-2_2-check`, `make bench-2_2-netlists` | the 2.2 bench on the RTL, the new runs on the 2.1 RTL, the vectors written again, the runs on both netlists |
| `make flat-timing-2_2`, `make checks-2_2` | flat timing of 2.2 on the hand-off's files; the own checks on the 2.2 levels |
| `make bench-2_0`, `make check-lockstep-2_0` | the 2.0 bench, and its RTL in lockstep with its freeze |
| `make power-estimate LEVEL=eq_slice STAGE_DEF=...` | the workload power of a placed, clocked or routed layout, for judging changes before sign-off |
| `make handoff` | the hand-off views of release 2.2 from a sign-off that passes or is open on the pending list only, and a clean commit (GDS, LEF and Liberty of both levels, netlists, flat netlist, SPEF, SDC by mode, manifest naming any open item); `HANDOFF_RELEASE=2.0` or `1.0` for those releases |
| `python3 release_2_2/model/gen_cases.py` | regenerates the 2.2 bench vectors |
