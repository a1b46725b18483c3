.. ==========================================================================
.. release_1.1.rst : release note of version 1.1
.. ==========================================================================

===================================
Diversity Equalizer: Release 1.1
===================================

1. Release
==========

Release 1.1 is the first that has saturating switch counts. Each 8-bit
count of ``SWITCHES`` stops at 255 instead of wrapping, and ``CLEAR``
bit 1 clears both counts, while bit 0 keeps its meaning (Interface,
section 4.3). Nothing else changes at the ports: pins, port timing,
latency, throughput and the other registers are those of release 1.0.

The change is a functional ECO on the routed top of release 1.0. The RTL of
release 1.0 stays in ``rtl/``, frozen, and its scripts still rebuild its
databases. The RTL, model and bench changes are patches in
``eco/switch_counts/``, which make applies to a copy; the ECO scripts patch
the routed top of release 1.0 and leave the slices as they are.

2. Closing run
==============

The closing run is m05, a clean ``make -k signoff`` of commit b0f0ce7. It
rebuilt the slice and the top of release 1.0 from the frozen RTL, patched
the routed top with the ECO, and gave ``SIGNOFF PASS`` for ``eq_slice``
(30 checks), for ``diveq_top`` as released in 1.0 (31 checks) and for the
ECO top ``diveq_top_switch_counts`` (32 checks). The record check of each
compared its figures with those recorded before, m03's for release 1.0 and
e01's for the ECO, and the routed DEFs equal those of m04 and e01. The
project's own checks passed on the top of each release, and ``make
eco-bench`` passed. After b0f0ce7 only documents, run records and a
comment of ``eco/cone_patch.py`` changed.

The main figures of the ECO top are listed in the following table, with
those of the top of release 1.0 from the same run.

===================================== ===================== =====================
Figure                                release 1.0 top       release 1.1 top
===================================== ===================== =====================
setup slack, slow (ns)                +0.704                +0.704
hold slack (ns)                       +0.052                +0.052
flat setup, slow (ns)                 +0.429                +0.429
flat hold, fast (ns)                  +0.074                +0.073
flat insertion, slow (ns)             3.022 to 3.400        3.023 to 3.400
flat skew, slow (ns)                  0.378                 0.378
static drop (%)                       0.15                  0.15
power (mW)                            192.0                 192.1
cells synthesized, placed             15,137, 20,509        15,128, 20,556
===================================== ===================== =====================

The ECO added 77 cells and removed 30; it resized and moved none and
rerouted 190 nets, against its goals of at most 100, 40, 10, 0 and 320,
which the record of run e01 derives from the size of the change. The new
bench run ``switch_counts`` passes on the patched RTL, on the resynthesized
netlist and on the routed ECO netlist.

``signoff run --release`` on the databases of m05 gave ``SIGNOFF PASS``
with the release bars applied, for ``eq_slice`` (30 checks) and for the ECO
top (32 checks). CI passed in a clean clone of commit 5dc4d29, nine steps
in 15.8 minutes, the ECO's lock, design, bench and mutants among them.

``make handoff`` then wrote the 21 files of the hand-off of release 1.1
from this run's databases; its manifest names release 1.1 and commit
b0f0ce7, with a clean work tree.

3. What changed for the integrator
==================================

The top keeps its outline, ports, pin shapes, pin order, cell places and
clock tree; the sign-off of the ECO checks each of them against the routed
top of release 1.0. Its LEF abstract is the same file as in release 1.0,
and its port budgets and constraint files are unchanged. The written SDC
names other registers as the references of the mean clock arrival
(Integration Notes, section 9). The scan chains 1, 2 and 4 of the top grow by 1, 4 and
1 flip-flops (Integration Notes, section 9). ``make handoff`` writes the
views of release 1.1, and ``make handoff HANDOFF_RELEASE=1.0`` those of
release 1.0.

4. Open items
=============

``signoff/pending`` is empty. The items below are known and stay open.

* The slice's global route ends with two gcell edges one track each over
  the derated Metal2 capacity at the end of one SRAM channel. Detailed
  routing is clean.
* The top's DRC and LVS treat the slices and SRAMs as black boxes. The
  slice has its own passing runs.
* The MACS = 2 build runs on the RTL only, and the generator cannot place
  ``switch_counts`` at nine steps a symbol, so that run has no MACS = 2
  version.
* The sign-off bench takes twelve runs, so the ECO's configuration runs
  ``qam`` only as an extra bench for coverage and mutants; ``make
  eco-bench`` runs it on the patched RTL and both ECO netlists.
* At the ports, a clear that wins over a swap in its own cycle cannot be
  told from a clear one edge later, so only the count probe on the RTL
  checks that rule. The sixth-edge case of the clear's crossing never occurs
  in a simulation without delays.
* Mutants that survive are argued in the verification plan (section 8),
  none proved formally.
