.. ==========================================================================
.. release_1.2.rst : release note of version 1.2
.. ==========================================================================

===================================
Diversity Equalizer: Release 1.2
===================================

1. Release
==========

Release 1.2 is release 1.1 implemented again for power. On the sign-off's
workload a slice draws 35.47 mW instead of 41.84 mW (-15.2%) and the top
161.30 mW instead of 192.05 mW (-16.0%), against goals of 37.6 and
172.8 mW. The function is that of release 1.1: every output of both levels
carries the value of release 1.1 in every cycle, in functional mode, and
the ports, port budgets, latencies and registers are unchanged.

The RTL of release 1.0 stays in ``rtl/``, and the bench and model of
release 1.1 stay as they are. The power changes are a patch,
``recovery/rtl.patch``, which make applies to a copy of the sources of
release 1.1. Both levels are built from that copy through the whole flow,
each with its own clock tree, in folders of their own; the builds of
releases 1.0 and 1.1 are unchanged.

The changes, each in a run record:

- The slice's 864 gradient accumulator bits shifted through a six-deep
  register in every cycle of a round. They now stay in three banks of every
  third step, each clocked only in its steps (runs p02 and p03).
- Registers that load on a condition load behind clock gates on that
  condition, and the SRAM read registers only after an access of their
  macro, in the slice and in the top (run p02).
- The slice's clock tree aims its leaves at 0.18 ns instead of 84 ps, which
  takes 130 buffers and several levels off it (run p04).
- The slice is mapped with a longer synthesis search, to keep it at 52.7%
  starting utilization in the outline of 1.1 (run p03).
- The top's pins are placed from the top of release 1.1, its gated clock
  nets get trees, and its scan chains take the flip-flops behind the gates
  (run p05).

2. Closing run
==============

The closing run is m06, a clean ``make -k signoff`` of commit 821c23c. It
rebuilt the slice and top of release 1.0 and the ECO top of release 1.1,
built both levels of release 1.2, and gave ``SIGNOFF PASS`` for all five,
each record check compared with the figures recorded before. The project's
own checks passed on every top, as did ``make eco-bench``, ``make
bench-1_2`` and the lockstep check of 1.2 against 1.1. CI passed in a clean
clone of commit 821c23c, 11 steps in 23.4 minutes, run while the closing
run was going; it adds the lock, design, bench and mutants of both 1.2
configurations.

``signoff run --release`` on the databases of m06 gave ``SIGNOFF PASS``
for both levels of release 1.2 (31 and 32 checks). ``make handoff`` wrote
the 21 files of the hand-off of release 1.2 from them; its manifest names
release 1.2, commit 821c23c and a clean work tree.

The power of both releases by class is listed in the following table (runs
m05 and m06).

=============================== ============ ============ ============ ============
Class (mW)                      Slice 1.1    Slice 1.2    Top 1.1      Top 1.2
=============================== ============ ============ ============ ============
Flip-flops                      18.34        12.98        12.92        8.88
Clock network and gates         5.09         3.23         5.54         4.91
Combinational                   7.63         8.47         2.76         2.19
SRAM macros                     10.78        10.78        3.45         3.45
Slices (4 x)                    n/a          n/a          167.38       141.87
Total                           41.84        35.47        192.05       161.30
=============================== ============ ============ ============ ============

The main figures of both levels are listed in the following table.

===================================== ============ ============ ============ ============
Figure                                Slice 1.1    Slice 1.2    Top 1.1      Top 1.2
===================================== ============ ============ ============ ============
setup slack, slow (ns)                +0.424       +0.238       +0.704       +0.431
hold slack (ns)                       +0.083       +0.096       +0.052       +0.085
flat setup / hold (ns)                n/a          n/a          +0.429 /     +0.237 /
                                                                +0.073       +0.085
flat insertion, slow (ns)             n/a          n/a          3.02 to 3.40 3.19 to 3.56
flat skew, slow (ns)                  n/a          n/a          0.378        0.370
static drop (%)                       0.14         0.10         0.15         0.12
starting utilization (%)              52.0         52.7         52.0         52.1
cells synthesized                     15,830       16,187       15,128       14,428
cells placed                          19,779       20,103       20,556       20,305
===================================== ============ ============ ============ ============

3. What changed for the integrator
==================================

The slice keeps its outline, pins and pin order, which its sign-off checks
against the slice of release 1.1; its LEF differs only in antenna values.
The top's netlist is smaller, and would start at 50.7% in the outline of
1.1, so its outline is derived again at 52%: the die is 3,059.52 x
1,455.30 um, one row lower, and the 20 pins of the north edge stand 3.78 um
lower with that edge. Every other pin, the pin order and the ports are
those of release 1.1, as the top's sign-off checks. The timing views, the
scan chain lengths and the clock insertion delays are new (Integration
Notes, section 10). ``make handoff`` writes the views of release 1.2;
``HANDOFF_RELEASE=1.1`` and ``1.0`` write those of the earlier releases.

4. Open items
=============

No item is pending. The items below are known and stay open.

* Global routing ends with gcell edges over the adjusted capacity, each
  with free tracks; detailed routing is clean. In the slice they are 9
  edges by one track (2 in release 1.1), in the top 245 edges by 278
  tracks (107 by 118).
* The top's DRC and LVS treat the slices and SRAMs as black boxes.
* The MACS = 2 build runs on the RTL only.
* The lockstep check shows equality on the inputs of the 13 bench runs,
  not for every input, and leaves scan mode out.
* Mutant survivors are argued in the verification plan (sections 8 to 10),
  none proved formally. Survivor 30 of the 1.2 top escapes the bench; the
  reset probe of ``make bench-1_2`` catches it.
