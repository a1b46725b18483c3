.. ==========================================================================
.. release_1.4.rst : release note of version 1.4
.. ==========================================================================

===================================
Diversity Equalizer: Release 1.4
===================================

1. Release
==========

Release 1.4 adds revertive switching and lockout of automatic switching for
each carrier, set by ``CTRL`` bits 2 to 5, and reads ``ID`` as 0xD1E1
(Specification, section 7.6; Interface, section 4.4). With bits 2 to 5 at
0, their reset value, the block behaves as release 1.3. The change is made
in metal only on the routed top of release 1.3, on its spare cells. Every
cell keeps its master and place, and the base layers, TopVia2 and TopMetal2
are unchanged. The slice, its views and its GDS are those of release 1.3.

The changes, each in a run record:

- The RTL change is written as new functions at seven existing nets of the
  routed 1.3 top, the start of each carrier and five read-data bits of the
  ring node, each found by the function that it carries and proved equal to
  it. The new functions are synthesized in the spare kinds within a budget
  taken from the routed top's arrival times, mapped onto spares chosen by
  slack, and timed before any route (``make metal-plan``, run e02).
- Of four attempts, the fourth met timing and passed the equivalence check.
  It takes 44 spares of the top (34 gates, 8 flip-flops and 2 buffers),
  frees no gate, changes 110 nets (58 rewired, 44 new and 8 spare outputs
  renamed after their registers) and leaves every other net's wires as
  they were, clock nets and the power grid included (run e03).
- The bench and model add the runs ``revert``, ``lockout`` and ``ident``.
  The cases of every run of release 1.4 are in ``tests/cases_1_4``, which
  differ from the earlier ones in the expected ``ID`` and in the
  ``CTRL`` write of ``limits`` (Verification Plan, section 12).
- New checks: the held-wire check of the routed DEF and the mask list of
  the GDS, each seen to fail on a fault of its own, the spare report with
  the change, and the lockstep check of the 1.4 RTL against the 1.3 RTL on
  the earlier runs, seen to fail on a mutant.
- ``make signoff`` now signs off the current release only, and ``make
  signoff-all`` every configuration. CI runs the lock and design checks of
  every configuration and the full checks of the current release.
- The review of release 1.3 found F4 to F8, and the review of the change
  V-1 to V-10. Each is fixed in the specification, the interface, the flow
  or the bench, except V-10, whose larger timeout figure is kept (Design
  Review, section 8).

2. Closing run
==============

The closing run is m08.

Run m08 is a clean ``make -k signoff-all`` of commit f25398b, whose
sources are those of ff87bc8, in a work tree with an empty build folder.
It took 112 minutes and gave ``SIGNOFF PASS`` for all eight
configurations, each comparing its figures with the rows recorded before:
the 1.0 slice and top, the ECO top of 1.1, the slices and tops of 1.2 and
1.3, and the 1.4 top (32 checks, 22 of 22 figures compared with the
development run of run e03). Every routed DEF came out byte for byte as
before, the 1.4 top's included. The own checks passed on every top, as did
the spare reports, the mask list, the held-wire check (each also seen to
fail on its fault), ``make eco-bench``, ``make bench-1_2``, ``make
bench-1_4`` and both lockstep checks, whose mutant was caught. ``signoff
run --release`` of ``diveq_top_1_4`` on m08's databases gave ``SIGNOFF
PASS``, and ``make handoff`` wrote the views of release 1.4 with a
manifest that names commit f25398b and a clean work tree. CI of f25398b
passed in a clean clone, 14 steps in 11.7 minutes. The record is
``runs/m08_closing_run_1_4.rst``.

The main figures of the 1.4 top in run m08 are listed in the following
table beside those of the 1.3 top in run m07; the development run of run
e03 gave the same figures.

===================================== ================= =================
Figure                                Top 1.3 (m07)     Top 1.4 (m08)
===================================== ================= =================
setup slack, slow (ns)                +0.401            +0.083
hold slack (ns)                       +0.069            +0.069
clock skew, sign-off (ns)             0.225             0.225
workload power (mW)                   161.09            161.09
static drop (%)                       0.46              0.46
cells placed                          20,798            20,798
cells added, removed, moved, resized  n/a               0
nets rerouted                         n/a               110
mutants, all / control (%)            90 / 80           93.3 / 85
===================================== ================= =================

The worst setup path of the 1.4 top is the start path of carrier 1, which
passes two spares of island 08 on its way to the crossfade counter. The
development run failed one goal, 110 nets rerouted against at most 102:
the goal had left out the eight spare outputs that take their registers'
names, which the comparison counts under their new names. The goal is now
the change's own count of 110, and the development run's figures were
recorded for the closing run to compare.

Up to release 1.3, ``make signoff`` signed off every configuration, and
each release was closed by one clean ``make -k signoff``. From release 1.4,
``make signoff`` signs off the current release (the 1.3 slice, the 1.4 top
and the checks of release 1.4), and ``make signoff-all`` runs every
configuration of every release with their own checks. Release 1.4 is closed
by one clean ``make -k signoff-all``.

3. What changed for the integrator
==================================

``CTRL`` has four more bits and ``ID`` reads 0xD1E1. Software written for
release 1.3 leaves bits 2 to 5 at 0 and runs unchanged. The outline, pins,
pin order, ports, port budgets and the top's LEF abstract are those of
release 1.3, and so are the slice's views. The top's GDS, netlists,
parasitics and constraints are new, and eleven masks change: Metal1 to
Metal5, Via1 to Via4, TopVia1 and TopMetal1. The scan chains keep their
lengths, but the eight spare flip-flops that the change takes now capture
data, so scan patterns must be generated again. ``make handoff`` writes the
views of release 1.4 with the change list and the mask list;
``HANDOFF_RELEASE=1.3``, ``1.2``, ``1.1`` and ``1.0`` write those of the
earlier releases (Integration Notes, section 12).

4. Open items
=============

No item is pending. The items below are known and stay open.

* Global routing ends with gcell edges over the adjusted capacity, each
  with free tracks, in carrier 0's stretch of the top's strip. The top has
  116 edges by 123 tracks and the slice 1 edge, as in release 1.3, since
  the change leaves the base layers and the other routes alone. Detailed
  routing is clean (run f01).
* The change's routes touch every layer from Metal1 to TopMetal1, so
  eleven masks change. A route on Metal2 to Metal4 only moved held nets
  (run e03).
* The top's static drop stays at 0.46% of its 1.0% share, with every
  third TopMetal1 strap pair in the strip (run f01).
* A second change of this size would be short of ``ring_clk`` spare
  flip-flops, of which 2 of 6 are left.
* The stimulus of the earlier run ``limits`` changes with release 1.4, not
  only its expected ``ID``.
* The top's DRC and LVS treat the slices and SRAMs as black boxes.
* The lockstep check of 1.4 against 1.3 shows equality on the inputs of
  the earlier bench runs only, with ``CTRL`` bits 2 to 5 at 0.
* Mutant survivors are argued in the verification plan (sections 8 to 12),
  none proved formally. Survivor 30 of the top escapes the bench; the
  reset probe of ``make bench-1_2`` and ``make bench-1_4`` catches it.
* The MACS = 2 build runs on the RTL of release 1.2 only, and the runs of
  releases 1.1 and 1.4 have no MACS = 2 version.
