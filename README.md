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
layers, so that a late change can be made in metal only.

![Routed top level of release 1.3](doc/layout_1_3.png)

## Targets and results

The table gives every target of the requirements and of the spare job
against the figure measured last, with the run that measured it and the
commit the run was made from. Run records are in `runs/`; the sign-off
command's own figures are in `runs/signoff.csv`. Run m07 is the closing run
of release 1.3: a clean `make -k signoff` of commit dddb5ec, which rebuilt
both levels of releases 1.0 and 1.2, patched the routed top with the ECO of
release 1.1, built both levels of release 1.3, and signed off all seven.
The five earlier configurations compared their figures with the rows
recorded before (m03, e01, p06); the two of release 1.3 recorded theirs.
The figures are those of release 1.3, which is what `make handoff` hands
off; the power rows give release 1.2 beside it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Spare cells, amount | about 2 to 3% of each level's placed cells | slice 598 (3.0% of 20,103), top 578 (2.8% of 20,305); 16 and 15 grid islands of 27 gates, 8 tie-low and 1 tie-high cells, 2 scan flip-flops where the ungated tree reaches; one island of 6 `ring_clk` flip-flops a level | m07, dddb5ec | met |
| Spare cells, reach | every register within a stated reach | nearest island at most 248 um (slice) and 223 um (top), limit 300 um; the six islands of a change of 1.1's size within 730 and 1,173 um | f02, 40c4d78 | met |
| Spare report | passes on both routed levels, fails on each fault | `SPARES PASS` on both; fails on a floating input, a driven output, a flip-flop off its tree and a missing spare | m07, dddb5ec | met |
| Footprint of 1.2 | ports, pins, pin order and outline kept, function proved | both levels: kept (`frozen`), and proved equal to the synthesized netlists of 1.2 (`equiv`); logic not kept, the placement and scan order being new (2,786 and 2,195 changes) | m07, dddb5ec | met |
| Metal-only trial | fits the spares, base layers kept | 116-gate change: fits within reach, `frozen` with base layers and `equiv` pass; setup misses by 1.59 ns after 26 spare buffers | f03, 8b7b683 | fits; timing open |
| Global routing | no overflow | slice 1 edge by 1 track (9 in 1.2); top 38 edges after the first pass, 116 edges by 123 tracks after repair (245 in 1.2); detailed routing clean | m07, dddb5ec | open |
| Workload power, slice | at most 37.6 mW | 35.42 mW, spares 0.09 mW (release 1.2: 35.47 mW) | m07, dddb5ec | met |
| Workload power, top | at most 172.8 mW | 161.09 mW, own spares 0.18 mW (release 1.2: 161.30 mW) | m07, dddb5ec | met |
| Core clock setup, slow corner | 7.5 ns, 0.25 ns uncertainty, 5% OCV | slice +0.322 ns, top +0.401 ns; flat across both levels +0.322 ns | m07, dddb5ec | met |
| Core clock hold, slow and fast | 50 ps uncertainty | slice +0.082 ns, top +0.069 ns; flat +0.069 ns (fast) | m07, dddb5ec | met |
| Ring clock and scan shift | 25 MHz, both modes | slack positive in func and shift at every corner | m07, dddb5ec | met |
| West input, east output, ring ports | 3.0 ns, 3.4 ns, 20 ns | sign-off port budgets pass; port skew slice 0.108 ns, top 0.080 ns | m07, dddb5ec | met |
| Core clock insertion delay, flat | at most 5.1 ns | 3.22 to 3.71 ns (slow), extracted | m07, dddb5ec | met |
| Core clock skew, flat | at most 0.8 ns | 0.487 ns (slow), 0.210 ns (fast) | m07, dddb5ec | met |
| Starting utilization, slice | 52%, within one point | 52.7% in the outline of 1.1, which is kept | m07, dddb5ec | met |
| Starting utilization, top | 52%, within one point | 52.2% of the strip (39.0% of the whole core) | m07, dddb5ec | met |
| Die area, slice | at most 827,000 um2 | 814,912 um2 (1,497.12 x 544.32 um) | m07, dddb5ec | met |
| Die area, top | at most 4,540,000 um2 | 4,452,519 um2 (3,059.52 x 1,455.30 um) | m07, dddb5ec | met |
| Outline | about 2:1, at most 2.25 | 2.10 | m07, dddb5ec | met |
| Channels between slices | at most 30 um | 29.76 um vertical, 30.00 um horizontal | m07, dddb5ec | met |
| Static IR drop per rail | 2.0% in a slice, 1.0% in the top | slice 0.12%, top 0.46% (0.12% in 1.2, with three times the strip's straps) | m07, dddb5ec | met |
| Decision loop | at most 13 cycles, all four slices | 6 cycles on every instance, routed netlists | m07, dddb5ec | met |
| Equal branch latencies | equal for all four slices | west port to slice 7 cycles, slice to combiner 1 cycle, all four, routed netlists | m07, dddb5ec | met |
| Sustained rate, slower carrier | at least 22.2 Mbaud (14.8 with two MACs) | 22,222 kbaud on RTL and every netlist; MACS = 2 runs pass on the 1.2 RTL | m07, dddb5ec | met |
| Forced switch | within 50,000 cycles, no lost, repeated or wrong symbol | 1,300 cycles on RTL and the routed netlists of both levels | m07, dddb5ec | met |
| Fade-triggered switch | within 50,000 cycles, no lost, repeated or wrong symbol | 2,459 cycles on RTL and the routed netlists of both levels | m07, dddb5ec | met |
| Full scan and clock gating | every flip-flop in a chain, gates open in shift | chains of 3,399, 3,403, 3,406, 3,400 and 872 shift through, the spare flip-flops included; 19 gates a slice, 31 in the top | m07, dddb5ec | met |
| Slice sign-off, release 1.3 | SIGNOFF PASS | SIGNOFF PASS, 30 checks, figures recorded | m07, dddb5ec | met |
| Top sign-off, release 1.3 | SIGNOFF PASS | SIGNOFF PASS, 31 checks, figures recorded | m07, dddb5ec | met |
| Levels of 1.0, 1.1 and 1.2 | SIGNOFF PASS, figures reproduced | SIGNOFF PASS (30, 31, 32, 31, 32 checks), each record check compared; DEFs equal to m06's | m07, dddb5ec | met |
| Size | about 85,000 standard cells and 20 SRAMs, as placed | release 1.3 synthesized: slice 16,183, top 14,420, whole 79,152; placed: slice 20,967, top 20,798, whole 104,666 with 2,970 spare cells; 20 SRAMs | m07, dddb5ec | 23% above, not padded or cut |

## Releases

Releases are named by commit.

| Version | Commit | Closing run | Notes |
|---|---|---|---|
| 1.0 | 14479db | m04, a clean `make -k signoff` of 8ad039c (RTL of 8a2c636) | `doc/release_1.0.rst` |
| 1.1 | 233c1e5 | m05, a clean `make -k signoff` of b0f0ce7 (RTL of 8a2c636 with the ECO's patch) | `doc/release_1.1.rst` |
| 1.2 | 2630747 | m06, a clean `make -k signoff` of 821c23c (RTL of 8a2c636 with the patches of 1.1 and 1.2) | `doc/release_1.2.rst` |
| 1.3 | c0ef144 | m07, a clean `make -k signoff` of dddb5ec (RTL of 1.2, spare cells in both levels) | `doc/release_1.3.rst` |

`make -k signoff` signs off all seven configurations in one run of about
two hours (110 minutes in m07), and so closes every release at once.

## What is closed and what is open

Release 1.3 is signed off. One clean `make -k signoff` of commit dddb5ec
(run m07, 110 minutes) gave `SIGNOFF PASS` for the slice and top of
release 1.0, the ECO top of release 1.1 and the slices and tops of
releases 1.2 and 1.3, and the project's own checks passed on every top,
as did the spare report on both 1.3 levels and on its four faults, `make
eco-bench`, `make bench-1_2` and the lockstep check. CI passed in a clean
clone of dddb5ec (13 steps, 28.0 minutes, run beside the closing run) and
of f443a73, the commit that names the release (13 steps, 28.3 minutes);
the later commits change only documents.
The power goals of release 1.2 still hold: the slice draws 35.42 mW and
the top 161.09 mW. No item is listed as pending, for the sign-off or for
the bench.

Release 1.3 (`doc/release_1.3.rst`, records `runs/f01` to `runs/f03`)
holds spare cells in the base layers of both levels: grid islands of 27
gates with their tie cells and, where the ungated clock tree reaches, two
scan flip-flops, and an island of six `ring_clk` flip-flops beside each
ring node (Floorplan, section 11). The spare report (`make spare-report`)
lists and checks them. The metal-only ECO steps in `eco/metal/` map a
changed cone onto the spares within reach, tie the freed gates again,
buffer long changed nets with spare buffers, reroute only the changed nets
and hold every cell; a trial on a copy of the routed top (run f03) kept
the base layers and passed the equivalence check. Both levels are built
from the sources of release 1.2; `rtl/`, the bench and the model equal the
lock.

Open, and listed in the records:

* Global routing ends with edges over the adjusted capacity, each with free
  tracks, and detailed routing is clean: in the slice 1 edge (9 in release
  1.2), in the top 116 edges by 123 tracks after the repair on global
  routes (245 in 1.2), all in carrier 0's stretch of the strip, where the
  east-west demand stays within a few tracks of the Metal3 and Metal5
  capacity after three kinds of attempt (run f01). The specification's rule
  of no overflow is met by neither level.
* The metal-only trial fit the spares but missed setup by 1.59 ns, on
  paths of the switch controller that had 1.3 ns of slack: a change of
  1.1's size on such paths needs spares nearer than a regular grid of 3%
  gives (run f03).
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
  and 1.3 run `qam` only for coverage and mutants; `make eco-bench` and
  `bench-1_2` run it on the RTL and the netlists. CI runs the lock and
  design checks of the 1.3 configurations only, since their RTL, bench and
  model are those of 1.2.
* At the ports, a count clear that wins over a swap in its own cycle looks
  like a clear one edge later; only the count probe on the RTL checks that
  rule.
* Mutant survivors are argued from the RTL in `doc/verification.rst`,
  sections 8 to 10, none proved formally. Survivor 30 of the 1.2 and 1.3
  tops (an accumulator bank of one slice without reset) escapes the bench;
  a reset probe in `make bench-1_2` catches it, but the sign-off's figure
  counts its own bench only.
* The lockstep check of 1.2 against 1.1 shows equality on the inputs of the
  bench runs, not for every input; scan mode is left out of it.
* The slice's timing views for the top are extracted by the flow, which
  differs from the sign-off's extraction by up to 0.1 ns an arc. Flat timing
  on the sign-off's parasitics is the figure that counts.

The RTL was frozen at commit ca8fd2a. Three changes followed before release
1.0, each for a failing test: 06e3bc9 (configuration held through a ring
reset, bench run `ring_hold`), e69097a (clock gates open during reset, top
gate-level simulation), and 8a2c636 (a tap request that met a snapshot
read in flight was lost, bench run `snapshots`). Releases 1.1 and 1.2
change the RTL only through their patches, and release 1.3 not at all.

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
`make spare-report-faults` showing it failing) checks its spare cells. The
project's own checks (`make checks`, `checks-eco`, `checks-1_2`,
`checks-1_3`) cover what the sign-off command does not: the scan shift through every chain, a four-state simulation in which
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
| `eco/metal/` | the metal-only ECO steps on the routed 1.3 top, and the trial change of run f03 |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of the bench vectors |
| `tests/cases/` | generated bench vectors, one folder per run |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing scripts of both levels, sign-off, CI, hand-off, power breakdown and estimate |
| `checks/` | the project's own checks (scan shift, four-state simulation, latency, utilization, flat timing, lockstep of 1.2 against 1.1, spare report) |
| `signoff/` | sign-off configurations of both levels of 1.0, 1.2 and 1.3, of the ECO top and of the metal-only trial, and the locked limits (no item is pending) |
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
| `make ci` | the test command: sign-off lock, design, bench and mutants of both levels of 1.0 and 1.2 and of the ECO top (coverage too for 1.0), lock and design of both levels of 1.3, the slice through placement with its checks, equivalence of the placed netlist, early sign-off of both levels |
| `make place-eq_slice`, `make place-diveq_top` | a level of release 1.0 through placement |
| `make slice-1_2`, `make top-1_2` | a level of release 1.2 to GDS |
| `make slice-1_3`, `make top-1_3` | a level of release 1.3, with its spare cells, to GDS |
| `make -k signoff` | all levels from a clean checkout to GDS (1.0, the ECO of 1.1, 1.2, 1.3), the sign-off command on each of the seven, the project's own checks on every top, the spare report and its faults, `eco-bench`, `bench-1_2` and `check-lockstep`; `SPARE_SIGNOFF_ARGS=--record` records the figures of the 1.3 levels |
| `make spare-report`, `make spare-report-faults`, `make spare-pictures` | the spare report of both 1.3 levels, the report on four faulty copies, and pictures of the islands |
| `make metal-signoff` | the metal-only ECO steps on a copy of the routed 1.3 top with the trial change, and the sign-off's frozen and equivalence checks on it |
| `make check-lockstep` | the 13 bench runs on the 1.2 RTL in lockstep with the 1.1 RTL; `check-lockstep-mutant` shows it failing on a changed copy |
| `make power-estimate LEVEL=eq_slice STAGE_DEF=...` | the workload power of a placed, clocked or routed layout, for judging changes before sign-off |
| `make eco-bench`, `make bench-1_2` | `switch_counts` and `qam` on the 1.1 RTL and netlists; `qam` on the 1.2 RTL and netlists, and `core_reset` on the 1.2 RTL with the reset probe (`bench-1_2-probe-mutant` shows the probe failing) |
| `make handoff` | the hand-off views of release 1.3 from a passing sign-off (GDS, LEF, Liberty, netlists, SPEF, SDC, flat netlist, manifest); `HANDOFF_RELEASE=1.2`, `1.1` or `1.0` for the earlier releases |
| `make bench-macs2`, `make bench-macs2-1_2` | the bench at MACS = 2 on the RTL of release 1.0 or 1.2, outside CI |
| `python3 model/gen_cases.py` | regenerates the bench vectors |
