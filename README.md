# Jundiai-HSW: diversity equalizer and hitless switch

The design equalizes the four receive branches of a dual-carrier microwave
backhaul link (main and space-diversity antenna of each carrier) and switches
each carrier between its two branches without losing a symbol. It is built
in IHP SG13G2 at 133 MHz as one top level, `diveq_top`, around four
instances of one hardened equalizer slice, `eq_slice`. Each slice holds an
18-tap T/2-spaced complex equalizer on three MAC lanes with sign-error LMS
and two banks of tap SRAMs; the top holds the deskew FIFOs, the feeders,
the combiners, slicers, MSE monitors, the switch controller and the register
ring.

![Routed top level of release 1.2](doc/layout_1_2.png)

## Targets and results

The table gives every target of the requirements against the figure
measured last, with the run that measured it and the commit the run was
made from. Run records are in `runs/`; the sign-off command's own figures
are in `runs/signoff.csv`. Run m06 is the closing run of release 1.2: a
clean `make -k signoff` of commit 821c23c, which rebuilt both levels of
release 1.0, patched the routed top with the ECO of release 1.1, built both
levels of release 1.2 from their sources, and signed off all five. Its
record check compared every level with the figures recorded before (m03
for release 1.0, e01 for the ECO, p06 for release 1.2). The figures are those of release 1.2, which is what
`make handoff` hands off; the power rows give release 1.1 beside it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Workload power, slice | at most 37.6 mW (10% below 1.1's 41.8 mW) | 35.47 mW (release 1.1: 41.84 mW), -15.2% | m06, 821c23c | met |
| Workload power, top | at most 172.8 mW (10% below 1.1's 192.1 mW) | 161.30 mW (release 1.1: 192.05 mW), -16.0% | m06, 821c23c | met |
| Function of release 1.1 | the bench of 1.1 on the 1.2 RTL and netlists | twelve runs on the RTL and on the synthesized and routed netlists of both levels, `qam` on all three; every output equal to release 1.1 on every clock edge of the 13 runs (lockstep) | m06, 821c23c | met |
| Core clock setup, slow corner | 7.5 ns, 0.25 ns uncertainty, 5% OCV | slice +0.238 ns, top +0.431 ns; flat across both levels +0.237 ns | m06, 821c23c | met |
| Core clock hold, slow and fast | 50 ps uncertainty | slice +0.096 ns, top +0.085 ns; flat +0.085 ns (fast) | m06, 821c23c | met |
| Ring clock and scan shift | 25 MHz, both modes | slack positive in func and shift at every corner | m06, 821c23c | met |
| West input, east output, ring ports | 3.0 ns, 3.4 ns, 20 ns | sign-off port budgets pass; port skew slice 0.121 ns, top 0.069 ns | m06, 821c23c | met |
| Core clock insertion delay, flat | at most 5.1 ns | 3.19 to 3.56 ns (slow), extracted | m06, 821c23c | met |
| Core clock skew, flat | at most 0.8 ns | 0.370 ns (slow), 0.182 ns (fast) | m06, 821c23c | met |
| Starting utilization, slice | 52%, within one point | 52.7% in the outline of 1.1, which is kept | m06, 821c23c | met |
| Starting utilization, top | 52%, within one point | 52.1% of the strip (39.0% of the whole core); the strip is derived again at 52%, one row lower than in 1.1 | m06, 821c23c | met |
| Footprint of 1.1 | outlines, pins, pin order and ports kept, or the outline derived again at 52% | slice: all kept; top: ports, pin order and 164 pins kept, the outline derived again (50.7% in the old one) and the 20 north pins 3.78 um lower with its edge | m06, 821c23c | met, top outline moved |
| Die area, slice | at most 827,000 um2 | 814,912 um2 (1,497.12 x 544.32 um) | m06, 821c23c | met |
| Die area, top | at most 4,540,000 um2 | 4,452,519 um2 (3,059.52 x 1,455.30 um) | m06, 821c23c | met |
| Outline | about 2:1, at most 2.25 | 2.10 | m06, 821c23c | met |
| Channels between slices | at most 30 um | 29.76 um vertical, 30.00 um horizontal | m06, 821c23c | met |
| Static IR drop per rail | 2.0% in a slice, 1.0% in the top | slice 0.10%, top 0.12% | m06, 821c23c | met |
| Decision loop | at most 13 cycles, all four slices | 6 cycles on every instance, routed netlists | m06, 821c23c | met |
| Equal branch latencies | equal for all four slices | west port to slice 7 cycles, slice to combiner 1 cycle, all four, routed netlists | m06, 821c23c | met |
| Sustained rate, slower carrier | at least 22.2 Mbaud (14.8 with two MACs) | 22,222 kbaud on RTL and every netlist; MACS = 2 runs pass on the 1.2 RTL (`make bench-macs2-1_2`) | m06, 821c23c | met |
| Forced switch | within 50,000 cycles, no lost, repeated or wrong symbol | 1,300 cycles on RTL, synthesized and routed netlists of both levels | m06, 821c23c | met |
| Fade-triggered switch | within 50,000 cycles, no lost, repeated or wrong symbol | 2,459 cycles on RTL, synthesized and routed netlists of both levels | m06, 821c23c | met |
| Full scan and clock gating | every flip-flop in a chain, gates open in shift | chains of 3,381, 3,386, 3,381, 3,374 and 842 shift through; 19 gates a slice, 31 in the top | m06, 821c23c | met |
| Slice sign-off, release 1.2 | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record compared with p06 | m06, 821c23c | met |
| Top sign-off, release 1.2 | SIGNOFF PASS | SIGNOFF PASS, 32 checks, record compared with p06 | m06, 821c23c | met |
| Slice and tops of 1.0 and 1.1 | SIGNOFF PASS, figures reproduced | SIGNOFF PASS (30, 31, 32 checks), record checks compared; DEFs equal to m05's | m06, 821c23c | met |
| Size | about 85,000 standard cells and 20 SRAMs, as placed | release 1.2 synthesized: slice 16,187, top 14,428, whole 79,176; placed: slice 20,103, top 20,305, whole 100,717; 20 SRAMs | m06, 821c23c | 18% above, not padded or cut |

## Releases

Releases are named by commit.

| Version | Commit | Closing run | Notes |
|---|---|---|---|
| 1.0 | 14479db | m04, a clean `make -k signoff` of 8ad039c (RTL of 8a2c636) | `doc/release_1.0.rst` |
| 1.1 | 233c1e5 | m05, a clean `make -k signoff` of b0f0ce7 (RTL of 8a2c636 with the ECO's patch) | `doc/release_1.1.rst` |
| 1.2 | 2630747 | m06, a clean `make -k signoff` of 821c23c (RTL of 8a2c636 with the patches of 1.1 and 1.2) | `doc/release_1.2.rst` |

## What is closed and what is open

Release 1.2 is signed off. One clean `make -k signoff` of commit 821c23c
(run m06, 72 minutes) gave `SIGNOFF PASS` for the slice and top of release
1.0, the ECO top of release 1.1 and the slice and top of release 1.2, each
record check compared, and the project's own checks passed on every top,
as did `make eco-bench`, `make bench-1_2` and the lockstep check. CI
passed in a clean clone of 821c23c (11 steps, 23.4 minutes, run beside the
closing run) and of 7754313, the commit that names the release (23.8
minutes). Release 1.2 meets its power goals: the slice draws 35.47 mW
and the top 161.30 mW on the sign-off's workload, against 37.6 and
172.8 mW. `signoff run --release` on the databases of m06 gave `SIGNOFF
PASS` for both levels of release 1.2, and `make handoff` wrote its views
from them. No item is listed as pending, for the sign-off or for the bench.

Release 1.2 (`doc/release_1.2.rst`, records `runs/p01` to `runs/p05`) keeps
the slice's accumulators in three gated banks instead of a register that
shifts in every cycle, loads registers behind clock gates only where their
value is used, and aims the slice's clock tree at 0.18 ns leaves. Its RTL
is a patch in `recovery/`, applied to a copy of the sources of 1.1; `rtl/`,
the bench and the model stay as released and equal to the lock. The
lockstep check shows every output of both levels equal to release 1.1 on
every clock edge of the 13 bench runs.

Open, and listed in the records:

* The top's outline is one row lower than in release 1.1, since its
  smaller netlist would start at 50.7% in the old one; the 20 pins of its
  north edge stand 3.78 um lower (Integration Notes, section 10).
* Global routing ends with edges over the adjusted capacity, each with free
  tracks, and detailed routing is clean: in the slice 9 gcell edges by one
  track each (2 in release 1.0, after the ten attempts of run s09), in the
  top 245 edges by 278 tracks (107 by 118 in release 1.0). The
  specification's rule of no overflow is met by neither.
* The DRC and LVS of the top treat the slices and SRAMs as black boxes;
  the slice has its own passing runs.
* The MACS = 2 build runs on the RTL only (`make bench-macs2`,
  `bench-macs2-1_2`, four runs), and `switch_counts` has no MACS = 2
  version.
* The sign-off bench takes twelve runs, so the configurations of 1.1 and
  1.2 run `qam` only for coverage and mutants; `make eco-bench` and
  `bench-1_2` run it on the RTL and the netlists.
* At the ports, a count clear that wins over a swap in its own cycle looks
  like a clear one edge later; only the count probe on the RTL checks that
  rule.
* Mutant survivors are argued from the RTL in `doc/verification.rst`,
  sections 8 to 10, none proved formally. Survivor 30 of the 1.2 top (an
  accumulator bank of one slice without reset) escapes the bench; a reset
  probe in `make bench-1_2` catches it, but the sign-off's figure counts
  its own bench only.
* The lockstep check shows equality on the inputs of the bench runs, not
  for every input; scan mode is left out of it.
* The slice's timing views for the top are extracted by the flow, which
  differs from the sign-off's extraction by up to 0.1 ns an arc. Flat timing
  on the sign-off's parasitics is the figure that counts.

The RTL was frozen at commit ca8fd2a. Three changes followed before release
1.0, each for a failing test: 06e3bc9 (configuration held through a ring
reset, bench run `ring_hold`), e69097a (clock gates open during reset, top
gate-level simulation), and 8a2c636 (a tap request that met a snapshot
read in flight was lost, bench run `snapshots`). Releases 1.1 and 1.2
change the RTL only through their patches.

## Tests

The self-checking testbench (`tb/diveq_tb.sv`) runs twelve cases from
`tests/cases/`, which the reference model writes
(`python3 model/gen_cases.py`). Release 1.1's bench and model are a patch
that adds the run `switch_counts`; `make eco-bench` runs it on the patched
RTL, with a probe at the switch controller, and on the ECO's netlists.
Release 1.2 uses the bench of 1.1 unchanged; `make check-lockstep` runs
its 13 runs on the 1.2 RTL with the 1.1 RTL bound beside the top and each
slice and compares every output on every clock edge, and `make bench-1_2`
runs `qam` on the 1.2 RTL and netlists. The project's own checks (`make
checks`, `checks-eco`, `checks-1_2`) cover what the sign-off command does
not: the scan shift through every chain, a four-state simulation in which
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
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of the bench vectors |
| `tests/cases/` | generated bench vectors, one folder per run |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing scripts of both levels, sign-off, CI, hand-off, power breakdown and estimate |
| `checks/` | the project's own checks (scan shift, four-state simulation, latency, utilization, flat timing, lockstep of 1.2 against 1.1) |
| `signoff/` | sign-off configurations of both levels of 1.0 and 1.2 and of the ECO top, and the locked limits (no item is pending) |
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
| `make ci` | the test command: sign-off lock, design, bench and mutants of both levels of 1.0 and 1.2 and of the ECO top (coverage too for 1.0), the slice through placement with its checks, equivalence of the placed netlist, early sign-off of both levels |
| `make place-eq_slice`, `make place-diveq_top` | a level of release 1.0 through placement |
| `make slice-1_2`, `make top-1_2` | a level of release 1.2 to GDS |
| `make -k signoff` | all levels from a clean checkout to GDS (1.0, the ECO of 1.1, 1.2), the sign-off command on each of the five, the project's own checks on every top, `eco-bench`, `bench-1_2` and `check-lockstep` |
| `make check-lockstep` | the 13 bench runs on the 1.2 RTL in lockstep with the 1.1 RTL; `check-lockstep-mutant` shows it failing on a changed copy |
| `make power-estimate LEVEL=eq_slice STAGE_DEF=...` | the workload power of a placed, clocked or routed layout, for judging changes before sign-off |
| `make eco-bench`, `make bench-1_2` | `switch_counts` and `qam` on the 1.1 RTL and netlists; `qam` on the 1.2 RTL and netlists, and `core_reset` on the 1.2 RTL with the reset probe (`bench-1_2-probe-mutant` shows the probe failing) |
| `make handoff` | the hand-off views of release 1.2 from a passing sign-off (GDS, LEF, Liberty, netlists, SPEF, SDC, flat netlist, manifest); `HANDOFF_RELEASE=1.1` or `1.0` for the earlier releases |
| `make bench-macs2`, `make bench-macs2-1_2` | the bench at MACS = 2 on the RTL of release 1.0 or 1.2, outside CI |
| `python3 model/gen_cases.py` | regenerates the bench vectors |
