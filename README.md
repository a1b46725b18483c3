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

![Placed top level](doc/layout.png)

## Targets and results

The table gives every target of the requirements against the figure
measured last, with the run that measured it and the commit the run was
made from. Run records are in `runs/`; the sign-off command's own figures
are in `runs/signoff.csv`. Run m05 is the closing run of release 1.1: a
clean `make -k signoff` of commit b0f0ce7, which rebuilt both levels of
release 1.0, patched the routed top with the ECO of release 1.1 and signed
off all three. Its record check compared every level with the figures
recorded before (m03 for release 1.0, e01 for the ECO). The top figures are
those of the ECO top, which is what release 1.1 hands off; the top of
release 1.0 gave the same figures in the same run, within 1 ps of slack and
insertion delay and 0.1 mW of power.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock setup, slow corner | 7.5 ns, 0.25 ns uncertainty, 5% OCV | slice +0.424 ns, top +0.704 ns; flat across both levels +0.429 ns | m05, b0f0ce7 | met |
| Core clock hold, slow and fast | 50 ps uncertainty | slice +0.083 ns, top +0.052 ns; flat +0.073 ns (fast; +0.074 for the top of release 1.0) | m05, b0f0ce7 | met |
| Ring clock and scan shift | 25 MHz, both modes | slack positive in func and shift at every corner | m05, b0f0ce7 | met |
| West input, east output, ring ports | 3.0 ns, 3.4 ns, 20 ns | sign-off port budgets pass; port skew slice 0.090 ns, top 0.123 ns (0.124 for release 1.0) | m05, b0f0ce7 | met |
| Core clock insertion delay, flat | at most 5.1 ns | 3.02 to 3.40 ns (slow), extracted | m05, b0f0ce7 | met |
| Core clock skew, flat | at most 0.8 ns | 0.378 ns (slow), 0.162 ns (fast) | m05, b0f0ce7 | met |
| Starting utilization, slice | 52%, within one point | 52.0% (core 1,487.52 x 529.20 um) | m05, b0f0ce7 | met |
| Starting utilization, top | 52%, within one point | 52.0% of the strip (39.1% of the whole core, reported only); the ECO keeps the outline and floorplan | m05, b0f0ce7 | met |
| Die area, slice | at most 827,000 um2 | 814,912 um2 (1,497.12 x 544.32 um) | m05, b0f0ce7 | met |
| Die area, top | at most 4,540,000 um2 | 4,464,084 um2 (3,059.52 x 1,459.08 um) | m05, b0f0ce7 | met |
| Outline | about 2:1, at most 2.25 | 2.10 | m05, b0f0ce7 | met |
| Channels between slices | at most 30 um | 29.76 um vertical, 30.00 um horizontal | m05, b0f0ce7 | met |
| Static IR drop per rail | 2.0% in a slice, 1.0% in the top | slice 0.14%, top 0.15% | m05, b0f0ce7 | met |
| Decision loop | at most 13 cycles, all four slices | 6 cycles on every instance, routed netlists | m05, b0f0ce7 | met |
| Equal branch latencies | equal for all four slices | west port to slice 7 cycles, slice to combiner 1 cycle, all four, routed netlists | m05, b0f0ce7 | met |
| Sustained rate, slower carrier | at least 22.2 Mbaud (14.8 with two MACs) | 22,222 kbaud on RTL and every netlist; 14,814 kbaud at MACS = 2 on RTL | m05, b0f0ce7; `make bench-macs2` at 8a2c636 | met |
| Forced switch | within 50,000 cycles, no lost, repeated or wrong symbol | 1,300 cycles on RTL, synthesized and routed netlists of both levels | m05, b0f0ce7 | met |
| Fade-triggered switch | within 50,000 cycles, no lost, repeated or wrong symbol | 2,459 cycles on RTL, synthesized and routed netlists of both levels | m05, b0f0ce7 | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | m05, b0f0ce7 | met |
| Top sign-off, release 1.0 | SIGNOFF PASS | SIGNOFF PASS, 31 checks | m05, b0f0ce7 | met |
| Top sign-off, release 1.1 ECO | SIGNOFF PASS | SIGNOFF PASS, 32 checks | m05, b0f0ce7 | met |
| ECO size (goals of the ECO) | cells added at most 100, removed at most 40, resized at most 10, moved 0, nets rerouted at most 320 | 77, 30, 0, 0, 190 | m05, b0f0ce7 | met |
| Saturating counts and CLEAR bit 1 | as the interface specifies (release 1.1) | bench run `switch_counts` passes on the patched RTL and the resynthesized and routed ECO netlists; the count probe passes on the RTL | m05, b0f0ce7 | met |
| Size | about 85,000 standard cells and 20 SRAMs, as placed | synthesized: slice 15,830, top 15,128, whole 78,448; placed: slice 19,779, top 20,556, whole 99,672; 20 SRAMs (16 in the slices, 4 in the top). Release 1.0: top 15,137 and 20,509, whole 78,457 (75,781 without buffers and ties) and 99,625 | m05, b0f0ce7 | 17% above, not padded or cut |

## Releases

Releases are named by commit.

| Version | Commit | Closing run | Notes |
|---|---|---|---|
| 1.0 | 14479db | m04, a clean `make -k signoff` of 8ad039c (RTL of 8a2c636) | `doc/release_1.0.rst` |
| 1.1 | 233c1e5 | m05, a clean `make -k signoff` of b0f0ce7 (RTL of 8a2c636 with the ECO's patch) | `doc/release_1.1.rst` |

## What is closed and what is open

Release 1.1 is signed off. One clean `make -k signoff` of commit b0f0ce7
(run m05) gave `SIGNOFF PASS` for `eq_slice`, for `diveq_top` as released
in 1.0 and for the ECO top of release 1.1 (`diveq_top_switch_counts`), and
the project's own checks passed: utilization of both levels (the ECO
keeps the floorplan), and on the top of each release the four-state check,
the latency check and the scan shift simulation on the routed netlists,
and flat timing across both levels from the sign-off's extracted
parasitics. `make eco-bench` passed in the same run, which took 45
minutes. `signoff run --release` on its databases gave `SIGNOFF PASS` for
the slice and the ECO top, and CI passed in a clean clone (nine steps,
15.8 minutes).
`signoff/pending` is empty.

Release 1.1 adds saturating switch counts and `CLEAR` bit 1 as a
functional ECO on the routed top of release 1.0 (`doc/release_1.1.rst`,
record `runs/e01_switch_counts_eco.rst`). The RTL of release 1.0 stays in
`rtl/`, equal to the lock, and make still rebuilds its databases. The RTL,
model and bench changes are patches in `eco/switch_counts/` that make
applies to a copy, and `eco/layout.tcl` patches the routed top: 77 cells
added, 30 removed, none resized or moved, 190 nets rerouted, with the
slices, outline, pins, placement and clock tree of release 1.0 kept, as the
ECO's `[frozen]` check confirms.

The slice outline is derived from its synthesized netlist at 52%, with
43 um SRAM channels (run s09), and the top is built round it with a strip
at 52%. The rule that held every region of the slice to 52% gave way to
routability, as the revised floorplan states, and the floorplan check holds
each region to a density ceiling taken from a routed run.

Open, and listed in the records:

* The routability rule asks for no global-route overflow. The slice's
  global route ends with two gcell edges one track each over the derated
  Metal2 capacity at the end of one SRAM channel, after the attempts of
  run s09; every such edge has free tracks, and detailed routing is clean.
* The DRC and LVS of the top treat the slices and SRAMs as black boxes;
  the slice has its own passing runs.
* The MACS = 2 build runs on the RTL only (`make bench-macs2`, four runs),
  not in Verilator or at gate level, and `switch_counts` has no MACS = 2
  version.
* The sign-off bench takes twelve runs, so the ECO's configuration runs
  `qam` only for coverage and mutants; `make eco-bench` runs it on the
  patched RTL and both ECO netlists.
* At the ports, a count clear that wins over a swap in its own cycle looks
  like a clear one edge later; only the count probe on the RTL checks that
  rule. The sixth-edge case of the clear's crossing never occurs in a
  simulation without delays.
* Mutant survivors are argued from the RTL in `doc/verification.rst`,
  section 8; none was proved formally.
* The slice's timing views for the top are extracted by the flow, which
  differs from the sign-off's extraction by up to 0.1 ns an arc. Flat timing
  on the sign-off's parasitics is the figure that counts.

The RTL was frozen at commit ca8fd2a. Three changes followed before release
1.0, each for a failing test: 06e3bc9 (configuration held through a ring
reset, bench run `ring_hold`), e69097a (clock gates open during reset, top
gate-level simulation), and 8a2c636 (a tap request that met a snapshot
read in flight was lost, bench run `snapshots`). Release 1.1 changes the
RTL only through its patch.

## Tests

The self-checking testbench (`tb/diveq_tb.sv`) runs twelve cases from
`tests/cases/`, which the reference model writes
(`python3 model/gen_cases.py`). Release 1.1's bench and model are a patch
that adds the run `switch_counts`; `make eco-bench` runs it on the patched
RTL, with a probe at the switch controller, and on the ECO's netlists. The project's own checks (`make checks`)
cover what the sign-off command does not: the scan shift through every
chain, a four-state simulation in which no control output is unknown after
reset, the decision loop and branch latencies of all four slices on the
netlists, starting utilization of both levels, and flat timing of both
levels with the clock's insertion delay and skew.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, budgets, bus plan, verification plan, design review |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file, frozen |
| `eco/` | the release 1.1 ECO: RTL, model and bench patches, the cone patch and the layout patch scripts |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of the bench vectors |
| `tests/cases/` | generated bench vectors, one folder per run |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing scripts of both levels |
| `checks/` | the project's own checks (scan shift, four-state simulation, latency, utilization, flat timing) |
| `signoff/` | sign-off configurations of both levels and of the ECO top, and the locked limits (no item is pending) |
| `runs/` | table of layout runs and the records of the runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools and commands

The flow needs the synthesis, place-and-route, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD-flow-scripts with the IHP
SG13G2 platform, Verilator, Python 3 and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed
off.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench and mutants of both levels, the slice through placement with its checks, equivalence of the placed netlist, early sign-off of both levels |
| `make place-eq_slice`, `make place-diveq_top` | a level through placement |
| `make -k signoff` | both levels from a clean checkout to GDS and the ECO of release 1.1, then the sign-off command on each of the three and the project's own checks |
| `make eco-bench` | the run `switch_counts` and `qam` on the patched RTL with the count probe and on the ECO's netlists |
| `make handoff` | the hand-off views of release 1.1 from a passing sign-off (GDS, LEF, Liberty, netlists, SPEF, SDC, flat netlist, manifest); `HANDOFF_RELEASE=1.0` for those of release 1.0 |
| `make bench-macs2` | the bench at MACS = 2 on the RTL, outside CI |
| `python3 model/gen_cases.py` | regenerates the bench vectors |
