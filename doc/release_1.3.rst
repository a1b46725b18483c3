.. ==========================================================================
.. release_1.3.rst : release note of version 1.3
.. ==========================================================================

===================================
Diversity Equalizer: Release 1.3
===================================

1. Release
==========

Release 1.3 is release 1.2 with spare cells in the base layers of both
levels, so that a change after the base layers are fixed can be made in
metal only. The function, ports, port budgets, pin plan and outlines are
those of release 1.2; the RTL, bench and model are unchanged, and both
levels are built again from the sources and settings of release 1.2 with
the spares set after global placement.

The changes, each in a run record:

- Each level holds a grid of islands of 27 spare gates, with two scan
  flip-flops where the ungated clock tree reaches and eight tie cells
  low and one high, and one island of six ``ring_clk`` flip-flops beside
  the ring node: 598 spare cells in the slice and 578 in the top (run f02,
  Floorplan, section 11).
- The spare report (``make spare-report``) lists every spare with its
  kind, place, ties, clock and chain, and the nearest island of each kind
  by region, and fails on a floating input, a driving output, a flip-flop
  off its tree or chain, and a kind short of its count (run f02).
- The metal-only ECO steps (``eco/metal/``) map a changed cone onto the
  spares within reach, tie the freed gates again, buffer long changed nets
  with spare buffers, reroute only the changed nets and hold every cell.
  A trial on a copy of the routed top passed the frozen check with the
  base layers kept and the equivalence check, and missed setup by 1.59 ns
  (run f03).
- Global routing overflow, finding F3: the slice's gates that merge two
  SRAMs' read data join the multiplexers east of the column, and the top's
  strip keeps every third TopMetal1 strap pair and none in the two
  combiners' stretches (run f01).
- The review of release 1.2 found F1 to F3, and the review of the spare
  plan S-1 to S-8 (Design Review, section 7).

2. Closing run
==============

The closing run is m07, a clean ``make -k signoff`` of commit dddb5ec.
It rebuilt the levels of releases 1.0 and 1.2 and the ECO top of release
1.1 byte for byte as in run m06, built both levels of release 1.3, and gave
``SIGNOFF PASS`` for all seven configurations. The five earlier ones
compared their figures with those recorded before; the two of release 1.3
recorded theirs, which later runs compare with. The project's own checks
passed on every top, the spare report passed on both levels of 1.3 and
failed on each of its four faults, and ``make eco-bench``, ``make
bench-1_2`` and the lockstep check passed. CI passed in a clean clone of
dddb5ec, 13 steps in 28.0 minutes beside the closing run; it adds the lock
and design checks of both 1.3 configurations.

``signoff run --release`` on the databases of m07 gave ``SIGNOFF PASS``
with the release bars for both configurations of release 1.3 (31 and 32
checks, each record check compared with the rows that m07 recorded).
``make handoff`` wrote the 21 files of the hand-off of release 1.3 from
them; its manifest names release 1.3 and commit dddb5ec, with the one
change in the work tree that the run made itself, the 1.3 rows of
``runs/signoff.csv``, which were committed after the run.

The main figures of both levels are listed in the following table (run
m07).

===================================== ============ ============ ============ ============
Figure                                Slice 1.2    Slice 1.3    Top 1.2      Top 1.3
===================================== ============ ============ ============ ============
setup slack, slow (ns)                +0.238       +0.322       +0.431       +0.401
hold slack (ns)                       +0.096       +0.082       +0.085       +0.069
flat setup / hold (ns)                n/a          n/a          +0.237 /     +0.322 /
                                                                +0.085       +0.069
flat insertion, slow (ns)             n/a          n/a          3.19 to 3.56 3.22 to 3.71
flat skew, slow (ns)                  n/a          n/a          0.370        0.487
workload power (mW)                   35.47        35.42        161.30       161.09
static drop (%)                       0.10         0.12         0.12         0.46
starting utilization (%)              52.7         52.7         52.1         52.2
cells placed                          20,103       20,967       20,305       20,798
spare cells                           n/a          598          n/a          578
global route, edges over              9            1            245          116
===================================== ============ ============ ============ ============

The spares draw 0.09 mW in a slice and 0.18 mW in the top's own cells,
the clock power of their flip-flops; the power goals of release 1.2 (37.6
and 172.8 mW) still hold.

3. What changed for the integrator
==================================

Nothing changes at the ports: the outlines, pins, pin order, ports and
port budgets are those of release 1.2, as both sign-off configurations
check against the routed levels of 1.2. The views are new: the scan chains
are longer by the spare flip-flops (3,399, 3,403, 3,406, 3,400 and 872
shift cycles), the clock insertion delay and skew moved as the table
above gives, and the top's static drop is 0.46% of its 1.0% share
(Integration Notes, section 11). ``make handoff`` writes the views of
release 1.3; ``HANDOFF_RELEASE=1.2``, ``1.1`` and ``1.0`` write those of
the earlier releases.

4. Open items
=============

No item is pending. The items below are known and stay open.

* Global routing ends with gcell edges over the adjusted capacity, each
  with free tracks, in carrier 0's stretch of the top's strip: 116 edges
  by 123 tracks in the top (245 in release 1.2) and 1 edge in the slice (9).
  Detailed routing is clean (run f01).
* The metal-only trial of run f03 fit the spares and kept the base layers,
  but missed setup by 1.59 ns on paths of the switch controller.
* The top's DRC and LVS treat the slices and SRAMs as black boxes.
* The MACS = 2 build runs on the RTL only.
* Mutant survivors are argued in the verification plan (sections 8 to 10),
  none proved formally. Survivor 30 of the top escapes the bench; the
  reset probe of ``make bench-1_2`` catches it.
