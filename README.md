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
Release 2.2 mended three faults of 2.1 and laid out both levels anew from
`release_2_2/`. Release 2.3 mended three faults of the switch in the top and
met the top's power goal with smaller clock tree cells. Release 2.4, the
current release (`doc/release_2.4.rst`), mends the readback of `SNAP` and
`TAP_STATUS`: a new request never takes the number that the slice's core
last reported, so it reads as done only once the core has reported it,
however many requests the core leaves unreported. Both levels are laid out
anew from `release_2_4/`, with `ID` 0xD204 at the top and 0xE203 at every
slice, and the `VDD` and `VSS` straps of each TopMetal2 pair of the top
stand 5.0 um apart, as the kit's recommended rule TM2.bR asks. Both levels
are signed off.

![Routed top level of release 2.4](doc/layout_2_4.png)

![Routed slice of release 2.4](doc/layout_slice_2_4.png)

## Targets and results

The table gives every target of the requirements and of the jobs of
releases 2.0 to 2.4 against the figure measured last, with the run that
measured it and the commit the run was made from, beside the figure of
release 2.3 (runs n03 and m12). Run records are in `runs/`; the sign-off
command's own figures are in `runs/signoff.csv`. Run r02 is the
development run of release 2.4 with the top's TopMetal2 pairs 5.0 um
apart, which recorded the figures of both its levels; the slice's are
those of run q04, the first development run. Run m14, the closing run, is
a clean `make -k signoff` of commit 8cfff02 in a fresh clone with an empty
HOME.

| Target | Limit | Release 2.4 | Run, commit | Release 2.3 (n03, m12) | State (2.4) |
|---|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record compared; `--release` passes | m14, 8cfff02 | the 2.2 slice: SIGNOFF PASS | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record compared; `--release` passes | m14, 8cfff02 | SIGNOFF PASS | met |
| Core clock | 6.666 ns | 6.666 ns | r02, e3d5e69 | 6.666 ns | met |
| Core clock setup, slow corner | 0.25 ns uncertainty, 5% OCV | slice +0.301 ns, top +0.501 ns; flat on the hand-off's files +0.386 ns | r02, e3d5e69 | slice +0.238, top +0.465, flat +0.180 ns | met |
| Core clock hold | 50 ps uncertainty | slice +0.091 ns, top +0.097 ns; flat +0.091 ns (fast) | r02, e3d5e69 | +0.093, +0.094, flat +0.093 ns | met |
| Ring clock and scan shift | 25 MHz, both modes | slack positive in func and shift at every corner | r02, e3d5e69 | same | met |
| Port budgets | west 3.0 ns, east 3.4 ns, ring 20 ns, core scan half the period | sign-off port budgets pass | r02, e3d5e69 | pass | met |
| Core clock insertion delay, flat | at most 5.1 ns | 3.595 to 4.094 ns (slow) | r02, e3d5e69 | 3.869 to 4.278 ns | met |
| Core clock skew, flat | at most 0.8 ns | 0.499 ns (slow) | r02, e3d5e69 | 0.409 ns | met |
| Workload power, slice | at most 42.3 mW | 42.00 mW | r02, e3d5e69 | 41.92 mW | met, with a margin of the size of the layout's spread (run q03) |
| Workload power, top | at most 194.4 mW | 193.07 mW | r02, e3d5e69 | 192.39 mW | met |
| Static IR drop per rail | 2.0% in a slice, 1.0% in the top | slice 0.13%, top 0.43% | r02, e3d5e69 | 0.14%, 0.55% | met |
| Die area | slice at most 866,000 um2, top at most 5,089,000 um2 | 853,842 and 5,084,384 um2 | r02, e3d5e69 | same | met |
| Sustained rate | at least 25,000 kbaud | 25,003 kbaud on RTL and both netlists | r02, e3d5e69 | 25,003 kbaud | met |
| Switch time | at most 50,000 cycles, no lost, repeated or wrong symbol | bound 38,889 cycles under the threshold conditions of specification 14.3 and 15.2; every run within the limit | r02, e3d5e69 | same | met |
| Deskew delay | 0 to 509 with no overrun | no overrun at 509 and 495 after a core reset in traffic; latency at most 29 cycles against the bound of 31 | r02, e3d5e69 | same | met |
| Ring readback | as the interface states | `SNAP` and `TAP_STATUS` wait for the core's report after any number of unreported requests with `core_clk` running (runs `snap_unreported`, `tap_unreported`, the request check); with the clock stopped a multiple of 14 writes can still read as done (Y-1) | r02, e3d5e69 | the fifteenth unreported request read as done | met with `core_clk` running |
| `ID` | 0xD204 top, 0xE203 slice | read on the RTL and both netlists | r02, e3d5e69 | 0xD203, 0xE202 | met |
| Decision loop and branch latencies | at most 13 cycles, equal for all four slices | loop 7, west to slice 8, slice to combiner 1, all four, final netlists | r02, e3d5e69 | same | met |
| Full scan | every flip-flop in a chain | chains of 4,031, 4,030, 4,040, 4,026 and 928 shift through | r02, e3d5e69 | 4,024 to 4,036 and 892 | met |
| Global-route overflow | none at either level | slice 0, top 0 | r02, e3d5e69 | slice 0, top 2 | met |
| Starting utilization | 52%, within one point | slice 52.1%, top strip 51.9% | r02, e3d5e69 | 51.9%, 51.9% | met |
| Spare cells | every kind as planned, every register within reach | both reports pass | r02, e3d5e69 | pass | met |
| Coverage and mutants | sign-off bars | slice lines 99.5%, branches 98.6%, mutants 100.0% and 80.0%; top 99.7%, 97.8%, 93.3%, 90.0%; survivors in the slice's code: 90, 103, 107, 110 (slice) and 1, 24, 94, 100 (top); 107 is killed by the request check's burst at 13.3 ns (Verification Plan, section 17.3) | r02, e3d5e69 | top 99.6%, 97.6%, 90.0%, 80.0% | met; survivors argued or killed off the sign-off |
| CI | under 20 minutes | 13 steps in 15.6 minutes in a clean clone with an empty HOME, beside the closing run's second half | CI of 8cfff02 | 11.8 minutes | met |
| Kit rules beyond the sign-off | TM2.bR: 5.0 um beside TopMetal2 wider than 5.0 um over more than 50 um | own check (`make check-topmetal2-2_4`): 0 markers on the top's stream | r02, e3d5e69 | not measured (25 on the 2.0 top, run r01) | met |
| Size | about 85,000 standard cells and 20 SRAMs | synthesized 4 x 16,623 + 21,758 = 88,250 cells, 20 SRAMs | r02, e3d5e69 | 87,723 | about the plan, not padded or cut |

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
| 2.3 | 0c296a5 | m12, a clean `make -k signoff` of 0c296a5 in a fresh clone with an empty HOME (sources of `release_2_3/`, the top laid out anew on the 2.2 slice); later commits change documents and run records only | `doc/release_2.3.rst` |
| 2.4 | 8cfff02 | m14, a clean `make -k signoff` of 8cfff02 in a fresh clone with an empty HOME (sources of `release_2_4/`, both levels laid out anew, the top's TopMetal2 pairs 5.0 um apart); later commits change documents and run records only. It replaces the 2.4 of commit 735b4ff (closing run m13), whose top breaks rule TM2.bR; the slice is the same | `doc/release_2.4.rst` |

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
-k signoff-all` there. From release 2.3 on, `make -k signoff` signs off
the 2.2 slice and the 2.3 top with the own checks of 2.3, and `make -k
signoff-all` adds release 2.3 to those. From release 2.4 on, `make -k
signoff` signs off both 2.4 levels with the own checks of 2.4, and `make -k
signoff-all` adds release 2.4.

## What is closed and what is open

Release 2.4 is signed off: both its levels give `SIGNOFF PASS`. One clean
`make -k signoff` of commit 8cfff02 in a fresh clone with an empty HOME
(run m14) signed off both, with the top's TopMetal2 pairs 5.0 um apart,
each comparing its figures with those of the development run r02, and ran
every own check of release 2.4: flat timing on the hand-off's files, the
four-state simulation, loop and branch latencies, utilization, scan shift
through every chain, the bench on the RTL (37 runs and 4 padded) and on
both netlists (50), the request check on the 2.4 and 2.3 slices, both
spare reports, the check of the sources against 2.3, and the check of the
kit's rule TM2.bR on the top's stream. `signoff run --release` passed on
both levels, and `make handoff` wrote release 2.4 from the clean commit.
CI of the commit passed in 15.6 minutes. No locked limit was found to
misstate the requirements.

Closed in release 2.4: `SNAP` and `TAP_STATUS` read as done at once after
fifteen requests in a row that the core does not report, open since
release 2.2 (design review F27); a new request now skips the number that
the core last reported (Specification, section 16.2), and runs
`snap_unreported` and `tap_unreported`, which fail on 2.3, and the request
check, which judges every readback against what the core served, pass.
The top's global route ends with no edge over capacity (2.3: 2), with the
placer aiming at 0.9 of routing capacity (run q02). The `VDD` and `VSS`
straps of each TopMetal2 pair of the top stand 5.0 um apart, as the kit's
recommended rule TM2.bR asks beside lines wider than 5.0 um over more
than 50 um (design review F28): `diveq_top_2_4:drc:rule/TM2.bR` reads 0
markers on the top's stream in the own check (run r02), against 25 on the
2.4 top of commit 849ab15, whose straps stood 3.0 um apart (run r01). The
sign-off's rule check does not report this rule, and the kit's own rule
deck gives no marker for it even on the layout that breaks it (run r01),
so `make check-topmetal2-2_4`, in the own checks of 2.4, measures it.

Open in release 2.4:

* Known issues of the released layouts before 2.4, kept unchanged: their
  tops draw the TopMetal2 pairs 3.0 um apart and break the kit's rule
  TM2.bR once in every pair. `diveq_top_2_0:drc:rule/TM2.bR`: 25 markers,
  at (1601.28, 28.47), (1601.28, 91.58), (1601.28, 154.69) um and 22 more
  (run r01). The tops of 1.0 to 1.4 and 2.1 to 2.3 have the same grid
  script and spacing and were not measured.
* The top's mutation run lists survivor 1 (`u_slice2.u_taps.req_slot` is
  never reset, in the slice's code), which has neither a proof nor an
  argument; the percentages of the sign-off's mutation run differ between
  runs q04 and r02 on the same sources (run r02).
* With `core_clk` stopped, which the specification forbids for commands, a
  number of `SNAP` or `TAP_SEL` writes that is a multiple of 14 (15 before
  any report) can still read as done on the report of a request taken
  before the stop (design review Y-1). It is stated in specification 16.2
  and shown only by a simulation off the repository.
* The slice meets its power goal by 0.3 mW (42.00 mW), which is of the
  size of the spread between layouts of the same netlist; the first 2.4
  slice read 42.37 mW (run q03).
* The slice's sign-off lists survivor 107 (`SNAP` numbers that come round
  after six or seven requests), which the request check's burst kills at a
  core period of 13.3 ns but not at 6.666 ns, besides 90, 103 and 110 as in
  release 2.2. The top's survivors 24, 94 and 100 lie in the slice's code:
  24 is proved equivalent on release 2.0 at commit 9ec6afd, 94 and 100 are
  argued equivalent at the ports.
* A `SNAP` that replaces an armed one exactly seven edges into the
  update's round leaves that update without a copy (T-4).
* A late loss of the crossfade's target, whose hold applies after the swap,
  has no run of its own (design review U-4); after a loss of the target
  the carrier stays on the lost branch until the switch back (U-9).
* After a cold start with the preferred branch dead, the fade state holds
  the unconverged standby, as in every release (design review K-3, U-5).
* The period, torn-copy and capture benches of release 2.1 were not carried
  to 2.2 to 2.4, which keep the copy rule of specification 13.2.
* `make release-2_0-diff` needs the 1.4 sources of a stage that left the
  build, so it runs only at commit 9ec6afd.
* The top's DRC and LVS treat the slices and SRAMs as black boxes, and the
  DRC does not check metal density.

### Release 2.3

Release 2.3 was signed off by run m12 (a clean `make -k signoff` of
0c296a5): the 2.2 slice and the 2.3 top gave `SIGNOFF PASS`. Its open
items are listed in `doc/release_2.3.rst`; those that 2.4 closes are named
above.

### Release 2.2

Release 2.2 was closed by run m11 (a clean `make -k signoff` of d791c9d):
the slice gave `SIGNOFF PASS` and the top `SIGNOFF OPEN` on its power
goal, which stays in `signoff/pending` for the 2.2 configuration. Its open
items are listed in `doc/release_2.2.rst`; those that 2.3 closes are named
above.

### Release 2.1

Release 2.1 was signed off by run m10 (a clean `make -k signoff-all` of
991db19, SIGNOFF PASS for all eleven configurations), with the open items
listed in `doc/release_2.1.rst`; release 2.2 closed them but the top's
global-route overflow, which its layout brought to 0.

## Tests

Release 2.4 has its own bench and model in `release_2_4/tb/` and
`release_2_4/model/`, started from those of 2.3 and changed from the
specification by engineers who did not write the RTL, with the vectors of
all 37 runs in `tests/cases_2_4/`. `make bench-2_4` runs them on the RTL
and the padded view with every assertion (FIFO rules, overrun, tap access,
configuration copy, the latency bound of 31 cycles, the switch-time limit,
the held-copy check, the hold of every symbol and branch, and the restart
check), `make bench-2_4-on-2_3` shows the new runs `snap_unreported` and
`tap_unreported` failing on the 2.3 RTL, `make cases-2_4-check` writes
every run again and compares, and `make bench-2_4-netlists` runs the extra
runs on both netlists. `make check-requests-2_4` drives one slice with
random requests, reads and resets and a burst of back-to-back `SNAP`
writes, and judges every readback against what the core served; `make
check-requests-2_4-on-2_3` must fail on the 2.3 slice (Verification Plan,
section 17). The benches of earlier releases are described in the
verification plan; those of 2.0, 2.2 and 2.3 stay in the build.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, budgets, bus plan, verification plan, design review, integration notes, release notes |
| `release_2_4/` | release 2.4: its own RTL, bench and model tree (started from the 2.3 sources by `start_tree.sh`), the make include of both its levels, sign-off and own checks, and of its bench and request check |
| `release_2_3/` | release 2.3: its own RTL, bench and model tree (started from the 2.2 sources by `start_tree.sh`; the slice files stay those of 2.2), the make include of its top, sign-off and own checks, and of its bench |
| `release_2_2/` | release 2.2: its own RTL, bench and model tree (started from the 2.1 sources by `start_tree.sh`), the make include of its levels, sign-off and own checks, and the make include of its bench |
| `release_2_0/` | release 2.0: its RTL, bench and model tree (locked), the make include of its levels and sign-off, and of its bench |
| `rtl/`, `tb/`, `model/` | RTL, bench and model of release 1.0 (locked) |
| `eco/`, `recovery/`, `spares/`, `eco/metal/`, `release_2_1/` | releases 1.1 to 1.4 and 2.1: patches, make includes and scripts, outside the build from release 2.2 on; they run at commit 9ec6afd |
| `tests/cases*/` | generated bench vectors, one folder per run, of each release's bench |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing scripts of both levels, sign-off, CI, hand-off, power breakdown and estimate |
| `checks/` | the project's own checks (scan shift, four-state simulation, latency, utilization, flat timing on the hand-off's files, lockstep, spare report, the kit's rule TM2.bR and the checks of the earlier releases) |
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
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of both 2.4 levels side by side, lock and design of the 1.0 and 2.0 configurations, the 2.4 vectors, bench and request check, the cases of the TM2.bR check, the 2.4 slice through placement with its checks and equivalence, early sign-off of both 2.4 levels and the placed top's floorplan checks; its summary says what it leaves to the sign-off targets |
| `make slice-2_4`, `make top-2_4` | both levels of release 2.4 to GDS (`place-slice-2_4`, `place-top-2_4` and the other stage targets stop earlier); `make slice-2_2`, `make top-2_3` and `make top-2_2` the levels of earlier releases |
| `make -k signoff` (or `signoff-2_4`) | the current release from a clean checkout: the 2.0 levels and both 2.4 levels to GDS, the sign-off command on both 2.4 levels, and the own checks of 2.4 (flat timing on the hand-off's files, four-state, latency, utilization, scan shift, benches, request check, spare reports, sources against 2.3, the kit's rule TM2.bR on the top's stream); `SIGNOFF_ARGS=--record` records the figures |
| `make -k signoff-2_3`, `make -k signoff-2_2` | releases 2.3 and 2.2 as they were closed |
| `make -k signoff-all` | releases 1.0, 2.0, 2.2, 2.3 and 2.4 with every own check |
| `make -k signoff-2_0` | release 2.0 alone, as it was signed off |
| `make bench-2_4`, `make bench-2_4-on-2_3`, `make cases-2_4-check`, `make bench-2_4-netlists` | the 2.4 bench on the RTL, the new runs on the 2.3 RTL, the vectors written again, the runs on both netlists; the same targets of 2.3 and 2.2 for their own benches |
| `make check-requests-2_4`, `make check-requests-2_4-on-2_3` | the request check on the 2.4 slice, and on the 2.3 slice where it must fail |
| `make check-topmetal2-cases`, `make check-topmetal2-2_4` | the check of the kit's recommended rule TM2.bR on its seven cases, and on the 2.4 top's stream (`TOPMETAL2_2_4_GDS=...` names another stream) |
| `make flat-timing-2_4`, `make checks-2_4` | flat timing of 2.4 on the hand-off's files; the own checks on the 2.4 levels (the `_2_3` and `_2_2` targets for those releases) |
| `make bench-2_0`, `make check-lockstep-2_0` | the 2.0 bench, and its RTL in lockstep with its freeze |
| `make power-estimate LEVEL=eq_slice STAGE_DEF=...` | the workload power of a placed, clocked or routed layout, for judging changes before sign-off |
| `make handoff` | the hand-off views of release 2.4 from a sign-off that passes or is open on the pending list only, and a clean commit (GDS, LEF and Liberty of both levels, netlists, flat netlist, SPEF, SDC by mode, manifest naming any open item); `HANDOFF_RELEASE=2.3`, `2.2`, `2.0` or `1.0` for those releases |
| `python3 release_2_4/model/gen_cases.py` | regenerates the 2.4 bench vectors (`release_2_3/model` and `release_2_2/model` those of 2.3 and 2.2) |
