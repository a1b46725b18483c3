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
are in `runs/signoff.csv`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock setup, slow corner | 7.5 ns, 0.25 ns uncertainty, 5% OCV | slice +0.258 ns, top +0.234 ns slack; flat across both levels +0.057 ns | s08 e69097a, t05 b1bcdf8, flat timing in m01 | met |
| Core clock hold, slow and fast | 50 ps uncertainty | slice +0.070 ns, top +0.048 ns slack; flat +0.087 ns | s08, t05, flat timing check | met |
| Ring clock and scan shift | 25 MHz, both modes | slack positive in func and shift | s08, t05 | met |
| West input delay, east output delay, ring ports | 3.0 ns, 3.4 ns, 20 ns | sign-off sdc and slack checks pass, port skew 0.053 ns | t05 b1bcdf8 | met |
| Core clock insertion delay, flat | at most 5.1 ns | 3.08 to 3.49 ns (slow), extracted | flat timing in m01, bfbef41 | met |
| Core clock skew, flat | at most 0.8 ns | 0.41 ns (slow), 0.17 ns (fast) | flat timing in m01, bfbef41 | met |
| Starting utilization, slice | 52% | 37.6% (mainline); 52.0% on a compact outline that breaks the regional rule | s08 e69097a, c01 fd67fb0, c02 af19f29 | open after three attempts |
| Starting utilization, top | 52% | 37.6% (strip 51.1%) | CI floorplan check, 5450e2b | open |
| Static IR drop per rail | 2.0% in a slice, 1.0% in the top | slice 0.09%, top 0.12% | s08 e69097a, t05 b1bcdf8 | met |
| Decision loop | at most 13 cycles, all four slices | 6 cycles on every instance | latency check on the routed netlists, e7fdce6 | met |
| Equal branch latencies | equal for all four slices | west port to slice 7 cycles, slice to combiner 1 cycle, all four | latency check, e7fdce6 | met |
| Sustained rate, slower carrier | at least 22.2 Mbaud | 22,222 kbaud | bench workload, 06e3bc9 | met |
| Forced and fade-triggered switch | within 50,000 cycles, no lost or wrong symbol | longest 2,459 cycles, every symbol matches the model | bench workload, 06e3bc9 | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | s08 e69097a, m01 bfbef41 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | t05 b1bcdf8, m01 bfbef41 | met |

## What is closed and what is open

Both levels are signed off. One `make -k signoff` run from commit bfbef41
(run m01) gave `SIGNOFF PASS` for `eq_slice` (29 checks) and for
`diveq_top` (31 checks, its levels check reading the slice's report of the
same run), on the final RTL of commit e69097a. The project's own checks pass
in that run (four-state reset check, latency, flat timing with extracted
parasitics, scan shift through every chain), except utilization, which
stands in `signoff/pending`.

Starting utilization is open at both levels after three attempts. The plan
counts the SRAM channels of the slice, and the channels and band of the top,
as placeable area. The mainline slice (1,632.00 x 623.70 um) holds 52% in
every region but 37.6% by that definition, because synthesis gave
0.270 mm2 of cells against the plan's 0.36 mm2 and the SRAM column fixes the
outline. A compact outline derived from the synthesized area (run c01)
reaches 52.0% and routes cleanly, but puts the logic east of the SRAM column
at about 83% local density, against the plan's rule that each region is held
to the target. Moving SRAM-side logic into the channels on that outline
(run c02) fails global routing. The top's die is set by the slices, and its
channels and band hold only tie cells and repeaters, so the top reads 37.6%
with its strip at 51.1%.

Known weaknesses, not yet covered: on the routed netlists the scan outputs
read unknown for a few cycles after reset, because the chains end on flops
that are cleared late (the four-state check passes on the RTL and the
synthesized netlists, and every functional output is known); `MACS = 2` is
in the RTL but no bench run covers it; the top's DRC and LVS treat the
slices and SRAMs as black boxes, the slice having its own passing run; and
the kit's stricter antenna deck was not run on the merged GDS.

The RTL was frozen at commit ca8fd2a. Two changes followed, each for a
failing test: 06e3bc9 (configuration held through a ring reset, bench run
`ring_hold`) and the clock gates opened during reset (top gate-level
simulation).

## Tests

The self-checking testbench (`tb/diveq_tb.sv`) runs twelve cases from
`tests/cases/`, which the reference model writes
(`python3 model/gen_cases.py`). The project's own checks (`make checks`)
cover what the sign-off command does not: the scan shift through every
chain, a four-state simulation in which no control output is unknown after
reset, the decision loop and branch latencies of all four slices on the
netlists, utilization as the plan defines it, and flat timing of both levels
with the clock's insertion delay and skew.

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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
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
| `python3 model/gen_cases.py` | regenerates the bench vectors |
