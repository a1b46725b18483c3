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
are in `runs/signoff.csv`. Run m04 is the closing run of release 1.0: a
clean `make -k signoff` of commit 8ad039c, whose sources are those of
8a2c636. It reproduced the layouts and the figures that run m03 recorded,
and its record check compared them.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock setup, slow corner | 7.5 ns, 0.25 ns uncertainty, 5% OCV | slice +0.424 ns, top +0.704 ns; flat across both levels +0.429 ns | m04, 8ad039c | met |
| Core clock hold, slow and fast | 50 ps uncertainty | slice +0.083 ns, top +0.052 ns; flat +0.074 ns (fast) | m04, 8ad039c | met |
| Ring clock and scan shift | 25 MHz, both modes | slack positive in func and shift at every corner | m04, 8ad039c | met |
| West input, east output, ring ports | 3.0 ns, 3.4 ns, 20 ns | sign-off port budgets pass; port skew slice 0.090 ns, top 0.124 ns | m04, 8ad039c | met |
| Core clock insertion delay, flat | at most 5.1 ns | 3.02 to 3.40 ns (slow), extracted | m04, 8ad039c | met |
| Core clock skew, flat | at most 0.8 ns | 0.378 ns (slow), 0.162 ns (fast) | m04, 8ad039c | met |
| Starting utilization, slice | 52%, within one point | 52.0% (core 1,487.52 x 529.20 um) | m04, 8ad039c | met |
| Starting utilization, top | 52%, within one point | 52.0% of the strip (39.1% of the whole core, reported only) | m04, 8ad039c | met |
| Die area, slice | at most 827,000 um2 | 814,912 um2 (1,497.12 x 544.32 um) | m04, 8ad039c | met |
| Die area, top | at most 4,540,000 um2 | 4,464,084 um2 (3,059.52 x 1,459.08 um) | m04, 8ad039c | met |
| Outline | about 2:1, at most 2.25 | 2.10 | m04, 8ad039c | met |
| Channels between slices | at most 30 um | 29.76 um vertical, 30.00 um horizontal | m04, 8ad039c | met |
| Static IR drop per rail | 2.0% in a slice, 1.0% in the top | slice 0.14%, top 0.15% | m04, 8ad039c | met |
| Decision loop | at most 13 cycles, all four slices | 6 cycles on every instance, routed netlists | m04, 8ad039c | met |
| Equal branch latencies | equal for all four slices | west port to slice 7 cycles, slice to combiner 1 cycle, all four, routed netlists | m04, 8ad039c | met |
| Sustained rate, slower carrier | at least 22.2 Mbaud (14.8 with two MACs) | 22,222 kbaud on RTL and every netlist; 14,814 kbaud at MACS = 2 on RTL | m04, 8ad039c; `make bench-macs2` at 8a2c636 | met |
| Forced switch | within 50,000 cycles, no lost, repeated or wrong symbol | 1,300 cycles on RTL, synthesized and routed netlists of both levels | m04, 8ad039c | met |
| Fade-triggered switch | within 50,000 cycles, no lost, repeated or wrong symbol | 2,459 cycles on RTL, synthesized and routed netlists of both levels | m04, 8ad039c | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | m04, 8ad039c | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | m04, 8ad039c | met |
| Size | about 85,000 standard cells and 20 SRAMs, as placed | synthesized: slice 15,830, top 15,137, whole 78,457 (75,781 without buffers and ties); placed: slice 19,779, top 20,509, whole 99,625; 20 SRAMs (16 in the slices, 4 in the top) | m04, 8ad039c | 17% above, not padded or cut |

## Releases

Releases are named by commit.

| Version | Commit | Closing run | Notes |
|---|---|---|---|
| 1.0 | 14479db | m04, a clean `make -k signoff` of 8ad039c (RTL of 8a2c636) | `doc/release_1.0.rst` |

## What is closed and what is open

Both levels are signed off on the specified outline, and release 1.0 is
made (`doc/release_1.0.rst`). One clean
`make -k signoff` of commit 8ad039c (run m04) gave `SIGNOFF PASS` for
`eq_slice` (30 checks) and for `diveq_top` (31 checks), and the project's
own checks passed in it: utilization at both levels, the four-state reset
check, the latency check and the scan shift simulation on the routed
netlists, and flat timing across both levels from the sign-off's extracted
parasitics. `signoff/pending` is empty. `signoff run --release` on the
databases of m04 gave `SIGNOFF PASS` at both levels with the release bars
applied, and `make handoff` wrote the hand-off views from them.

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
  not in Verilator or at gate level.
* Six mutants survive (three at each level). `doc/verification.rst`,
  section 8, argues each from the RTL; none was proved formally.
* The slice's timing views for the top are extracted by the flow, which
  differs from the sign-off's extraction by up to 0.1 ns an arc. Flat timing
  on the sign-off's parasitics is the figure that counts.

The RTL was frozen at commit ca8fd2a. Three changes followed, each for a
failing test: 06e3bc9 (configuration held through a ring reset, bench run
`ring_hold`), e69097a (clock gates open during reset, top gate-level
simulation), and 8a2c636 (a tap request that met a snapshot read in flight
was lost, bench run `snapshots`).

## Tests

The self-checking testbench (`tb/diveq_tb.sv`) runs twelve cases from
`tests/cases/`, which the reference model writes
(`python3 model/gen_cases.py`). The project's own checks (`make checks`)
cover what the sign-off command does not: the scan shift through every
chain, a four-state simulation in which no control output is unknown after
reset, the decision loop and branch latencies of all four slices on the
netlists, starting utilization of both levels, and flat timing of both
levels with the clock's insertion delay and skew.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, budgets, bus plan, verification plan, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of the bench vectors |
| `tests/cases/` | generated bench vectors, one folder per run |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing scripts of both levels |
| `checks/` | the project's own checks (scan shift, four-state simulation, latency, utilization, flat timing) |
| `signoff/` | sign-off configurations and the locked limits (no item is pending) |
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
| `make -k signoff` | both levels from a clean checkout to GDS, then the sign-off command on each level and the project's own checks |
| `make handoff` | the hand-off views of both levels from a passing sign-off (GDS, LEF, Liberty, netlists, SPEF, SDC, flat netlist, manifest) |
| `make bench-macs2` | the bench at MACS = 2 on the RTL, outside CI |
| `python3 model/gen_cases.py` | regenerates the bench vectors |
