.. ==========================================================================
.. integration.rst : notes for chip integration of the top
.. ==========================================================================

=========================================
Diversity Equalizer: Integration Notes
=========================================

1. Design
=========

``diveq_top`` is delivered as one hard block of 3,059.52 x 1,459.08 um in
IHP SG13G2. It holds four instances of the hardened slice ``eq_slice`` and
four FIFO SRAMs. The block routes its signals on Metal1 to TopMetal1 and
uses TopMetal2 for its supply straps only. The signal pins lie on the die
edge, on Metal3 at the west and east edges and on Metal2 at the north and
south edges, in the ranges given in the Top-Level Floorplan, section 5. The
exact pin shapes are those of the routed DEF.

The block has two asynchronous clocks, ``core_clk`` at 7.5 ns and
``ring_clk`` at 40 ns. The ports are described in the Interface, section 1.

The figures in these notes are those of run m03, which built both levels
from a clean checkout of commit 8a2c636 (routed DEF sha256
2af113bca8a5cd39) and signed them off, unless a section names another run.

2. Hand-off views
=================

2.1 Views
---------

The block is handed to chip integration as the files that ``make handoff``
writes into ``build/handoff``. They are taken or written from the layouts,
the exported netlists and the extracted parasitics of a ``make signoff``
run in which both levels passed. The target runs no layout step and no
sign-off. It stops if an input is missing, if either sign-off did not pass
whole, or if a file that a sign-off read has changed since. It also stops
unless the slice GDS and views that the top's sign-off read come from the
signed-off slice layout. None of these files is committed.

The views are listed in the following table. A corner or mode of "all"
means that one file serves every corner or mode.

=========================== ===== =============================== =============== =========== ==========================================
File                        Level View                            Corner          Mode        Written by
=========================== ===== =============================== =============== =========== ==========================================
``eq_slice.gds``            slice GDS                             all             all         the layout flow, as the sign-off judged it
``eq_slice.lef``            slice LEF abstract                    all             all         the router, from the sign-off's DEF
``eq_slice_<corner>.lib``   slice Liberty timing model            slow, typ, fast all         the router, one session a corner
``eq_slice.v``              slice routed netlist                  all             all         the sign-off command
``eq_slice_<corner>.spef``  slice parasitics                      slow, typ, fast all         the sign-off command
``eq_slice_<mode>.sdc``     slice constraints                     all             func, shift the router, from the mode's constraints
``diveq_top.gds``           top   GDS, merged with the slice,     all             all         the layout flow, as the sign-off judged it
                                  FIFO and cell layouts
``diveq_top.lef``           top   LEF abstract of the whole top   all             all         the router, from the sign-off's DEF
``diveq_top.v``             top   routed netlist, slices as cells all             all         the sign-off command
``diveq_top_flat.v``        top   flat netlist, ``diveq_top.v``   all             all         ``make handoff``
                                  with the slice module
``diveq_top_<corner>.spef`` top   parasitics of the top's nets    slow, typ, fast all         the sign-off command
``diveq_top_<mode>.sdc``    top   constraints                     all             func, shift the router, from the mode's constraints
``manifest.txt``            both  sizes, checksums and commit     all             all         ``make handoff``
=========================== ===== =============================== =============== =========== ==========================================

The slice's Liberty models are written from its views' constraints
(``constraints/eq_slice_views.sdc``), which set the functional clocks, leave
``scan_en`` free and set no uncertainty, derate, driving cell or load. No
arc therefore counts the delay of a clock driver, and the session stops if a
clock port has a driving cell. Each model takes the clock insertion delay
into its arcs. The model leaves out the exceptions that have a ``-to``
(the feedthrough bound and the clock-crossing bounds), which act inside the
slice and are judged by its sign-off.

The scan order of each level (``build/eq_slice/scan_chains.tsv`` and
``build/diveq_top/scan_chains.txt``) and the routed DEF of each level stay
in the build and are not part of the hand-off. The chains are described in
section 7.

2.2 Corners and parasitics
--------------------------

The corners are listed in the following table. The parasitics of both
levels are those that the sign-off command extracted with OpenROAD's
``extract_parasitics`` and the kit's rule file ``IHP_rcx_patterns.rules``,
from its own export of each final layout. The three files of a level are
one extraction, whose slow and fast copies scale the capacitance unit in
the header. The slice's Liberty models are timed with these files.

====== ========== ============ =================== ============= ===============================
Corner Supply (V) Temperature  Sign-off name       Capacitance   Note
====== ========== ============ =================== ============= ===============================
slow   1.08       125 C        ``slow_1p08V_125C`` x 1.12
typ    1.20       25 C         ``typ_1p20V_25C``   x 1.00
fast   1.32       -40 C        ``fast_1p32V_m40C`` x 0.88        the SRAMs' fast view is at -55 C
====== ========== ============ =================== ============= ===============================

The top's own layout read other slice views (``build/eq_slice/abstract``),
whose parasitics the router extracted with the flow's rule file, scaled by
1.11 and 0.89 in resistance and capacitance. They are not handed off, and
the top must be laid out again whenever they change.
Entry by entry, the hand-off models differ from them by -98 to +51 ps. At
the fast corner, for example, the model's latest ``core_clk`` insertion
delay for a rising edge at zero slew is 0.796 ns, against 0.759 ns in the
view that the top read.

2.3 Constraints
---------------

Each SDC file is written by the router from the project's constraints of
its mode, read on the signed-off layout with all three corners and their
parasitics loaded, and with the clocks propagated. It needs none of the
sign-off command's helpers. Each port delay names as its
``-reference_pin`` the register whose clock arrival lies nearest the mean
arrival at all three corners, where the project's constraints compute the
mean when they are read. Timed at the slow and the fast corner, one corner
a session, the written files gave worst slacks equal to those of the
project's constraints or up to 4.3 ps larger (slice hold at the fast corner,
+0.0736 against +0.0693 ns).

2.4 Flat netlist
----------------

``diveq_top_flat.v`` holds the top's routed netlist and the slice's routed
module, which all four instances use. The slice's parasitics are read once
for each instance, with the instance as the path, as the project's flat
timing check does (``checks/flat_timing.tcl``). At the slow corner the
order is as follows.

.. code-block:: tcl

    read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_verilog diveq_top_flat.v
    link_design diveq_top
    read_spef diveq_top_slow.spef
    foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $instance eq_slice_slow.spef
    }
    read_sdc diveq_top_func.sdc

``make handoff`` reads the flat netlist in this way in both modes at the
slow corner. It stops if an instance has no cells or if a pin that the SDC
names is missing from the flat design. The worst slacks of the hand-off
from run m01 are listed in the following table.

====== ================ ===============
Mode   Setup slack (ns) Hold slack (ns)
====== ================ ===============
func   +0.057           +0.197
shift  +4.240           +0.197
====== ================ ===============

2.5 Manifest
------------

``manifest.txt`` gives the commit that ``make handoff`` ran at, whether the
work tree was clean (with the changed paths if not), the verdict and
checksum of each sign-off record, and the size in bytes and the sha256
checksum of every other file in the folder. The target stops if the folder
holds a file that it did not write.

3. Supplies
===========

The block has one supply pair, ``VDD`` at 1.2 V and ``VSS``. The FIFOs'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block. Each rail
is carried across the die by 23 horizontal TopMetal2 straps, which land on
the slices' TopMetal1 straps and on the top's own grid. The straps are listed
in the following table.

====== ========== ============= ============================= =========================
Rail   Width (um) Pitch (um)    Centres, y (um)               Pins
====== ========== ============= ============================= =========================
VDD    6.0        63.11         40.57 to 1,428.99             both ends of every strap
VSS    6.0        63.11         49.57 to 1,437.99             both ends of every strap
====== ========== ============= ============================= =========================

The pin shapes cover each strap over the whole die width, from x = 0 to
3,059.52 um. The chip must feed every strap at both ends. The top's share of
the static drop is derived for straps fed at both ends (Top-Level Floorplan,
section 7.2), and a strap fed at one end only drops four times as much at
its far end.

4. Clocks
=========

``core_clk`` enters on the west edge in the southwest corner, and
``ring_clk`` on the north edge over the vertical channel. Each is assumed to
be driven by an ``sg13g2_buf_8``. In the shift mode ``core_clk`` runs at
40 ns. The trees are described in the Bus Plan, section 7.

The port budgets of section 5 count from the mean clock arrival at the
top's registers, as the sign-off defines it. The chip's clock must therefore
reach the registers that face the block's ports about that much later than
it reaches the block's clock pin. The mean arrivals of the sign-off of run
m03 are listed in the following table.

========== ============= ============= =============
Clock      Slow (ns)     Typ (ns)      Fast (ns)
========== ============= ============= =============
core_clk   3.114         1.931         1.276
ring_clk   1.088         0.681         0.449
========== ============= ============= =============

The registers that face the ports lie within 0.124 ns of the mean for
``core_clk`` and within 0.022 ns for ``ring_clk`` (port skew at the slow
corner).

The insertion delay and skew over all sinks, the slices' included, and
their limits are given in the Top-Level Floorplan, section 8.1.

5. Port timing
==============

The budgets of the locked limits are listed in the following table. A budget
is the time outside the block, counted from the reference edge, which is the
clock edge at the block's clock pin delayed by the mean arrival of section 4.
Every minimum is 0 ns, so an input must not change, and an output does not
change, before its reference edge.

==================================== ========== ======== ============= ==============
Ports                                Clock      Mode     Input (ns)    Output (ns)
==================================== ========== ======== ============= ==============
``smp<b>_data``, ``smp<b>_valid``    core_clk   func     3.0
``sym<c>_data``, ``sym<c>_valid``    core_clk   func                   3.4
``ring_in_*``, ``ring_out_*``        ring_clk   func     20.0          20.0
``scan_in[3:0]``, ``scan_out[3:0]``, core_clk   func     3.75          3.75
``scan_en``, ``test_mode``
``scan_in[4]``, ``scan_out[4]``      ring_clk   func     20.0          20.0
every port                           own clock  shift    20.0          20.0
==================================== ========== ======== ============= ==============

Every input is assumed to be driven by an ``sg13g2_buf_4``, and every
output drives 10 fF. At the slow corner, for example, a sample must be at
the west pins within 6.11 ns of the ``core_clk`` edge at the clock pin and
must hold until 3.11 ns after it. A soft symbol is at the east pins within
7.21 ns of the edge that launched it and holds until 3.11 ns after the next
edge.

``core_rst_n`` and ``ring_rst_n`` are asynchronous. They have no hold
relation with any clock, and their assertion needs no clock.

6. Resets
=========

6.1 Sequence
------------

Both resets are active low, asserted asynchronously and released through a
synchronizer of the block in their own clock domain. The logic of a domain
leaves reset at the fourth rising edge of its clock after the port is
released, and the first sample or ring word taken is the one at the fifth
edge (Specification, section 4.2). A release takes effect only while the
domain's clock runs.

The core takes its configuration from the ring, and its feeders start only
after the core has taken it once. CTRL acts at a core reset. The following
order therefore brings the block up with its configuration in place:

1. Hold both resets low with both clocks running.
2. Release ``ring_rst_n`` and write the configuration over the ring,
   CTRL included.
3. Release ``core_rst_n``. Samples may follow from the fifth ``core_clk``
   edge. Delays written before the first symbol are taken as the initial
   ones, and the feeders start no earlier than FEED_START cycles after the
   release (Specification, section 2).

6.2 Each reset alone
--------------------

A reset of one domain clears that domain only, as the following table
shows.

=============== ========================================== ==========================================
Reset           Core domain                                Ring domain
=============== ========================================== ==========================================
``core_rst_n``  The data path, FIFO counters, feeders,     Ring registers keep their values. Reads of
                filters, LMS, MSE monitors and switch      core values return 0 while the core is in
                controller return to their reset state.    reset. Commands written then, or in the
                Samples presented meanwhile are dropped.   first four core cycles after, are
                The slices write their default taps.       discarded.
``ring_rst_n``  The core keeps running. It takes the       Ring registers return to their reset
                reset values of the configuration once     values, and ring words presented meanwhile
                the ring is out of reset.                  are dropped.
=============== ========================================== ==========================================

In ``test_mode`` the synchronizers are bypassed, and the reset ports drive
the flip-flops directly.

7. Scan
=======

The block has five scan chains, with their ports on the south edge between
the FIFO pairs. Chains 0 to 3 shift on ``core_clk`` and chain 4 on
``ring_clk``, and no chain mixes the two clocks. The chains, their order
through the slices and their lengths are given in the Bus Plan, section 6.
The modes are listed in the following table.

====== =========== ============= ========== ========== ===================================
Mode   ``scan_en`` ``test_mode`` core_clk   ring_clk   Constraints
====== =========== ============= ========== ========== ===================================
func   0           0             7.5 ns     40 ns      ``constraints/diveq_top_func.sdc``
shift  1           1             40 ns      40 ns      ``constraints/diveq_top_shift.sdc``
====== =========== ============= ========== ========== ===================================

Both reset ports must be held high while the chains shift, because in
``test_mode`` they clear the flip-flops directly. To return to the
functional mode, both resets are asserted and then released with both
clocks running and ``scan_en`` and ``test_mode`` at 0. The resets may be
asserted before or after ``test_mode`` falls. Only these two modes are
constrained, so a capture cycle at the functional clock is not timed.

Each chain leaves the block from the end of chain i of ``u_slice3``. Every
slice chain ends on a flip-flop that a reset input clears directly and whose
data and clock are known from reset on (Top-Level Floorplan, section 9), so
``scan_out`` holds a known value from the moment reset is asserted. In run
m03 the scan shift simulation shifted all five chains through from end to
end, in 3,371, 3,375, 3,371, 3,368 and 841 cycles, and the four-state check
found no unknown value after reset on the routed netlists of both levels.

8. Ring access
==============

The ring is the only register access. A frame is four valid words (header,
address, data high, data low) on ``ring_in``, and the header's hop field
selects the node, 0 for the top and b + 1 for ``u_slice<b>`` (Specification,
section 8.1). Each node is one register stage, so a word leaves on
``ring_out`` five ring cycles after it entered. A read frame returns the
register's value in its words 2 and 3, and a frame that a node took leaves
with its done bit set. The registers are listed in the Interface, section 4.

A node counts a frame from the first valid word after an idle cycle. After
a ring reset the first word taken is the one at the fifth ``ring_clk`` edge
after the release, and a frame that started earlier is dropped up to the
next idle cycle. A frame must therefore start at the fifth edge or later,
after at least one idle cycle.

9. Release 1.1
==============

Release 1.1 changes the behaviour of two ring registers and nothing else
that the integrator sees. Each count of ``SWITCHES`` stops at 255, and
``CLEAR`` bit 1 clears both counts (Interface, section 4.3). Both releases
read ``ID`` as 0xD1E0. Software can tell them apart by writing ``CLEAR``
with 0x2 and reading ``SWITCHES`` more than 2 us later: release 1.0 ignores
the bit and keeps its counts.

The change is an ECO on the routed top of release 1.0. The slices, their
views and their GDS are those of release 1.0. The top keeps its outline,
ports, pin shapes, pin order, the place of every cell and its clock tree,
which the sign-off of the ECO checks against the routed top of release 1.0.
Its LEF abstract is the same file as that of release 1.0, and its port
timing passes the same budgets from the same constraint files. The SDC
that ``make handoff`` writes differs only in the register that stands for
the mean clock arrival, which the port delays take as their reference
(section 2.3): the six new sinks moved the mean, so the core and ring
references are other registers of the same clock (run m05). The ECO adds 77 cells and removes
30 (run e01). The following table gives the scan chains of the top, which
grow by the six new flip-flops, with the shift length of each chain
through the top and the four slices.

===== ========== ========================== ==========================
Chain Clock      Shift cycles, release 1.0  Shift cycles, release 1.1
===== ========== ========================== ==========================
0     core_clk   3,371                      3,371
1     core_clk   3,375                      3,376
2     core_clk   3,371                      3,375
3     core_clk   3,368                      3,368
4     ring_clk   841                        842
===== ========== ========================== ==========================

``make handoff HANDOFF_RELEASE=1.1`` writes the views of release 1.1, and
``HANDOFF_RELEASE=1.0`` those of release 1.0 from the same run, whose
sign-off of the unpatched top passes as well.

10. Release 1.2
===============

Release 1.2 draws less power at the function, port timing and pin plan of
release 1.1. Every output of both levels carries the value of release 1.1 in
every cycle, in functional mode, and ``ID`` still reads 0xD1E0; software
cannot tell the releases apart. The workload power of the top falls from
192.1 to 161.3 mW and that of a slice from 41.8 to 35.5 mW (Specification,
section 10).

Both levels are built again from their sources, so every view is new: GDS,
netlists, parasitics, Liberty views of the slice and the constraints
written for each mode. What differs for the integrator is listed in the
following table.

=============================== ==========================================================
Item                            Release 1.2 against release 1.1
=============================== ==========================================================
slice outline, pins, pin order  unchanged; the LEF abstract differs only in the antenna
                                values of its pins
top outline                     one row (3.78 um) lower: 3,059.52 x 1,455.30 um, since the
                                smaller netlist is held at 52% starting utilization
top pins                        164 unchanged; the 20 pins of the north edge (``ring_*``)
                                keep layer, shape, x and order and stand 3.78 um lower
ports and port budgets          unchanged, from the same constraint files
core clock, flat (slow)         insertion 3.19 to 3.56 ns, skew 0.370 ns (3.02 to 3.40 ns
                                and 0.378 ns in 1.1)
slack at sign-off               slice setup +0.238 ns, hold +0.096 ns; top setup
                                +0.431 ns, hold +0.085 ns; flat setup +0.237 ns,
                                hold +0.085 ns
static drop                     slice 0.10%, top 0.12%
scan chains                     3,381, 3,386, 3,381, 3,374 and 842 shift cycles through
                                the top and the slices (3,371, 3,376, 3,375, 3,368 and 842
                                in 1.1)
clock gates                     19 in each slice (7 in 1.1), 31 in the top (none in
                                1.1), each open in scan shift
=============================== ==========================================================

The figures are those of run m06. ``make handoff HANDOFF_RELEASE=1.2``
writes the views of release 1.2, and ``1.1`` and ``1.0`` those of the
earlier releases from the same run.

11. Release 1.3
===============

Release 1.3 adds spare cells for metal-only changes to both levels and
keeps the function, ports, port budgets, outlines, pins and pin order of
release 1.2; its sign-off checks the ports, pins, pin order and outline of
each level against the routed level of 1.2, and proves each routed level
equal to the synthesized netlist of 1.2. Both levels are built again, so
every view is new. What differs for the integrator is listed in the
following table.

=============================== ==========================================================
Item                            Release 1.3 against release 1.2
=============================== ==========================================================
ports, pins, pin order,         unchanged
outlines
port budgets and constraints    unchanged, from the same constraint files
spare cells                     598 in each slice, 578 in the top (Floorplan, section 11);
                                they drive nothing and draw 0.55 mW in all
core clock, flat (slow)         insertion 3.22 to 3.71 ns, skew 0.487 ns (3.19 to 3.56 ns
                                and 0.370 ns in 1.2)
slack at sign-off               slice setup +0.322 ns, hold +0.082 ns; top setup
                                +0.401 ns, hold +0.069 ns; flat setup +0.322 ns, hold
                                +0.069 ns
static drop                     slice 0.12%, top 0.46% of its 1.0% share (0.12% in 1.2),
                                since the strip keeps fewer TopMetal1 straps
scan chains                     3,399, 3,403, 3,406, 3,400 and 872 shift cycles through
                                the top and the slices (3,381, 3,386, 3,381, 3,374 and 842
                                in 1.2); each slice chain holds 722, 722, 722, 722 and 154
                                flip-flops, the spare flip-flops included
timing views of the slice       new, written in one session a corner as before; the
                                slice's clock reaches its registers at 1.58 to 1.89 ns
                                (slow, the flow's tree report)
=============================== ==========================================================

A spare flip-flop holds 0 after the first clock edge in functional mode,
and shifts as any other flip-flop in scan mode, so the patterns of the
chains grow by the spare flip-flops and nothing else changes for test. The
figures are those of run m07. ``make handoff HANDOFF_RELEASE=1.3`` writes
the views of release 1.3, and ``1.2``, ``1.1`` and ``1.0`` those of the
earlier releases from the same run.

12. Release 1.4
===============

12.1 Register map
-----------------

Release 1.4 adds revertive switching and lockout of automatic switching for
each carrier. Four bits of ``CTRL`` control them, and ``ID`` reads 0xD1E1
(Interface, sections 4.1 and 4.4). The new bits are listed in the following
table.

======== ========== =====================================================
Register Bits       Function
======== ========== =====================================================
CTRL     0, 1       active branch of carrier 0 and 1 at core reset, and
                    from release 1.4 the preferred branch
CTRL     2, 3       revertive switching of carrier 0 and 1
CTRL     4, 5       lockout of carrier 0 and 1
ID       15:0       0xD1E1 (0xD1E0 in releases 1.0 to 1.3)
======== ========== =====================================================

Bits 2 to 5 reset to 0 on a ring reset and keep their values through a core
reset. With them at 0 the block behaves as release 1.3, so software written
for release 1.3 runs unchanged. Earlier releases ignore bits 2 to 5 on
write and read them as 0, and software can tell the releases apart by
``ID``.

12.2 Views
----------

Release 1.4 is a metal-only change of the routed top of release 1.3, made on
its spare cells. Every cell of the 1.3 top keeps its master and place, the
clock tree keeps its cells, sinks and wires, and TopVia2 and TopMetal2,
which carry only the supply straps, keep every shape. The sign-off's frozen
check compares all of these, and the outline, ports, pins and pin order,
with the routed 1.3 top. The LEF abstract of the top and the port budgets
are therefore those of release 1.3. The top's GDS, netlists, parasitics and
constraints are new, as is its routed DEF. The slice and its views are
those of release 1.3, unchanged.

The change takes 44 spares of the top: 34 gates, 8 flip-flops and 2 buffers.
It frees no gate, since the old driver of each rewired net feeds the new
function. The eight spare flip-flops that now hold ``CTRL`` bits 2 to 5 and
their core copies keep their places in chains 1, 2 and 4, so every chain
has the length that it had in release 1.3 (3,399, 3,403, 3,406,
3,400 and 872 shift cycles). They now capture the registers' data, so
scan patterns must be generated again from the 1.4 netlist.

12.3 Masks
----------

The change's routes touch every layer from Metal1 to TopMetal1, so eleven
masks are made again.
The layers that differ between the GDS of the 1.3 top and that of the 1.4
top are listed in the following table (``make mask-list`` on the layout of
the closing run m08, which gave the same list as the development run of
run e03).

========== ===== =============== ================ ==============
Mask       Layer Polygons added  Polygons removed XOR area (um2)
========== ===== =============== ================ ==============
Metal1     8/0   69              34               5.29
Via1       19/0  67              32               3.17
Metal2     10/0  351             293              245.56
Via2       29/0  249             172              15.19
Metal3     30/0  254             137              1,243.81
Via3       49/0  201             55               9.24
Metal4     50/0  184             56               757.12
Via4       66/0  145             38               6.61
Metal5     67/0  76              20               1,380.95
TopVia1    125/0 6               0                1.06
TopMetal1  126/0 3               0                162.36
========== ===== =============== ================ ==============

TopVia2, TopMetal2 and every base layer are unchanged. The list fails on
any difference outside the metal and via layers. The slice's GDS is that
of release 1.3, so no mask of the slices changes.

12.4 Hand-off
-------------

``make handoff HANDOFF_RELEASE=1.4`` writes release 1.4 (the default is
release 2.0, section 13). It takes the views of the 1.3 slice and of the 1.4
top from a ``make signoff-1_4`` or ``make signoff-all`` run, and adds two
files to those of section 2.1, which are listed in the following table.

=========================== ===== ================================================
File                        Level Contents
=========================== ===== ================================================
``diveq_top_change.txt``    top   the change list: the nets rewired to a new
                                  function, the spares used with their role, the
                                  gates freed and the nets whose pins changed
``diveq_top_masks.txt``     top   the mask list of section 12.3
=========================== ===== ================================================

``make handoff HANDOFF_RELEASE=1.3`` writes the views of release 1.3, and
``1.2``, ``1.1`` and ``1.0`` those of the earlier releases. They need the
sign-off of their own configurations, which ``make signoff-all`` runs.

12.5 Figures
------------

What differs for the integrator is listed in the following table.

=============================== ==========================================================
Item                            Release 1.4 against release 1.3
=============================== ==========================================================
register map                    ``CTRL`` bits 2 to 5 and ``ID`` 0xD1E1 (section 12.1)
ports, pins, pin order,         unchanged, and so is the top's LEF abstract
outline
port budgets and constraints    unchanged, from the same constraint files
cells                           every cell in place; 44 spares take a function (34 gates,
                                8 flip-flops, 2 buffers); 0 cells added, removed, moved
                                or resized
nets                            110 rerouted, the 102 whose pins changed and 8 removed;
                                every other net keeps its wires, clock nets and supply
                                grid included
slack at sign-off               setup +0.083 ns (slow), on the start path of carrier 1,
                                which passes two spares of island 08 on its way to the
                                crossfade counter (+0.401 ns in 1.3); hold +0.069 ns
                                (+0.069 ns)
clock skew at sign-off          0.225 ns (0.225 ns); the clock tree is unchanged
workload power                  161.09 mW (161.09 mW)
static drop                     0.46% of its 1.0% share (0.46%)
scan chains                     unchanged lengths; 8 spare flip-flops now capture data
masks                           eleven made again (section 12.3)
slice                           release 1.3's views and GDS, unchanged
=============================== ==========================================================

The figures of release 1.4 are those of the closing run m08, which
reproduced those of the development run of run e03, and those of release
1.3 are from run m07. The development run passed every check but one goal.
That goal allowed 102 nets rerouted and the run counted 110, the 102 nets
whose pins changed and the 8 that the change removed; the goal is now the
change's own count of 110, which m08 met. Flat timing of the 1.4 top with
the 1.3 slice comes from ``make checks-1_4``, which m08 ran.

13. Release 2.0
===============

13.1 Design
-----------

Release 2.0 is the 25 Mbaud speed grade of the block. ``core_clk`` runs at
6.666 ns in the functional mode, and ``ring_clk`` stays at 40 ns. The ports,
the modes and the ring registers are those of release 1.4, except that
``DESKEW<b>`` is 9 bits wide, ``ID`` reads 0xD200 and the shortest
``EPOCH`` that the ring accepts is 10 symbols (Specification, sections 12.1
and 12.4). Both levels are built from the sources of release 2.0, so every
view is new.

Release 2.0 is signed off. Its closing run, m09, signs off commit 2fbdccc
in a clean clone and compares the figures of both 2.0 levels with those of
the development run g10 within the record's tolerance. The figures of this
section are those of run g10, or of the hand-off written from its outputs,
and each table names its run. What differs for the integrator is listed in
the following table.

=============================== ==========================================================
Item                            Release 2.0 against release 1.4
=============================== ==========================================================
``core_clk``, functional        6.666 ns (7.5 ns)
ports, pin edges and layers     unchanged, 184 signal pins
top outline                     3,202.56 x 1,568.70 um (3,059.52 x 1,455.30 um), since
                                the 512x32 FIFOs are taller (run g10)
port budgets                    unchanged in nanoseconds, except the ``core_clk`` scan
                                ports, which keep half the period (section 13.3)
crossings                       bounded by 6.666 ns (section 13.4)
ring writes                     ``core_clk`` must keep running (section 13.7)
FIFO read                       two cycles, with one multicycle exception (section 13.7)
scan chains                     longer, 3,974 to 3,983 and 880 shift cycles (section
                                13.5)
timing views                    Liberty views of the top as well (section 13.8)
=============================== ==========================================================

13.2 Pins
---------

The pins keep the plan of section 1 by interface, edge and layer, on the
larger die. Their ranges in the top's LEF abstract, as the hand-off wrote
it from the outputs of run g10, are listed in the following table, as the
centres of the pin shapes.

=============== ================================= ===========================================
Edge            Range (run g10)                   Ports
=============== ================================= ===========================================
west            y = 28.14 um                      ``core_clk``
west            y = 261.66 to 402.78 um           ``core_rst_n``, ``smp0_data`` to
                                                  ``smp3_data``, ``smp0_valid`` to
                                                  ``smp3_valid``
east            y = 256.62 to 350.70 um           ``sym0_data``, ``sym1_data``,
                                                  ``sym0_valid``, ``sym1_valid``
north           x = 1,588.32 to 1,615.20 um       ``ring_clk``, ``ring_rst_n``,
                                                  ``ring_in_*``, ``ring_out_*``
south           x = 1,552.80 to 1,606.56 um       ``scan_en``, ``test_mode``, ``scan_in``,
                                                  ``scan_out``
=============== ================================= ===========================================

The supplies keep the scheme of section 3 with 25 TopMetal2 straps a rail,
6.0 um wide at a pitch of 63.11 um, ``VDD`` centred from 23.97 to
1,538.61 um and ``VSS`` from 32.97 to 1,547.61 um. Each pin shape covers its
strap over the whole die width.

13.3 Port timing
----------------

The data buses keep their budgets of release 1.x in nanoseconds, so the
chip's side of each bus keeps its time and the block takes the shorter
period (Budgets, section 5). The budgets of the locked limits are listed in
the following table, with the conventions of section 5.

==================================== ========== ======== ============= ==============
Ports                                Clock      Mode     Input (ns)    Output (ns)
==================================== ========== ======== ============= ==============
``smp<b>_data``, ``smp<b>_valid``    core_clk   func     3.0
``sym<c>_data``, ``sym<c>_valid``    core_clk   func                   3.4
``ring_in_*``, ``ring_out_*``        ring_clk   func     20.0          20.0
``scan_in[3:0]``, ``scan_out[3:0]``, core_clk   func     3.333         3.333
``scan_en``, ``test_mode``
``scan_in[4]``, ``scan_out[4]``      ring_clk   func     20.0          20.0
every port                           own clock  shift    20.0          20.0
==================================== ========== ======== ============= ==============

The drivers and the load are those of section 5. The mean clock arrivals
of the top's sign-off in run g10 are listed in the following table.

========== ============= ============= =============
Clock      Slow (ns)     Typ (ns)      Fast (ns)
========== ============= ============= =============
core_clk   3.253         2.027         1.343
ring_clk   1.089         0.679         0.452
========== ============= ============= =============

The registers that face the ports lie within 0.089 ns of the mean for
``core_clk`` and within 0.028 ns for ``ring_clk`` (port skew at the slow
corner). At the slow corner, for example, a sample must be at the west
pins within 6.25 ns of the ``core_clk`` edge at the clock pin and must hold
until 3.25 ns after it. A soft symbol is at the east pins within 6.52 ns of
the edge that launched it and holds until 3.25 ns after the next edge.

13.4 Clocks and crossings
-------------------------

The clock figures of run g10 are listed in the following table. The flat
figures come from the own flat timing check on the sign-off's parasitics,
the skews of each level alone from its sign-off, and the insertion delays
of the views from the timing models of section 13.8 at zero input slew,
taking the later of the two edges.

========================================= ================= =================
Figure (run g10)                          Slow (ns)         Fast (ns)
========================================= ================= =================
``core_clk`` insertion, flat              3.157 to 3.613    1.328 to 1.479
``core_clk`` skew, flat                   0.456             0.151
``core_clk`` skew, top's own registers    0.176
``core_clk`` skew, slice alone            0.233
``core_clk`` insertion in the top's view  3.388             1.404
``core_clk`` insertion in the slice view  1.967             0.798
========================================= ================= =================

The two clocks remain asynchronous. Every path between them is bounded by
the functional ``core_clk`` period, 6.666 ns, with the clock latencies left
out, in both modes, and has no hold check. The constraints of the hand-off
carry these bounds, and chip-level timing of the block's inside must keep
them. A value written over the ring reaches the core's copy 93.3 to
106.7 ns after the ring edge that takes word 3 (Specification, section
12.6), provided the clocks meet item 3 of section 13.7. The sign-off's
crossing check passed on 221 crossings in the top and 107 in the slice (run
g10).

13.5 Scan
---------

The five chains keep their ports, clocks and order through the slices
(section 7). Each chain holds spare flip-flops of both levels, which hold 0
after the first clock edge in functional mode and shift as any other
flip-flop. The chains of run g10 are listed in the following table. The
shift length is the top's share and four times the slice's.

===== ========== ====================== ====================== =============
Chain Clock      Top flip-flops         Slice flip-flops       Shift cycles
                 (spares)               (spares)
===== ========== ====================== ====================== =============
0     core_clk   805 (8)                793 (4)                3,977
1     core_clk   807 (6)                793 (4)                3,979
2     core_clk   811 (8)                793 (4)                3,983
3     core_clk   802 (6)                793 (2)                3,974
4     ring_clk   264 (6)                154 (6)                880
===== ========== ====================== ====================== =============

In release 1.4 the chains took 3,399, 3,403, 3,406, 3,400 and 872 shift
cycles. In run g10 the scan shift simulation shifted all five chains
through from end to end on the final netlists. In the shift mode
``core_clk`` runs at 40 ns, as before.

13.6 Power and static drop
--------------------------

The workload power and the static drop of each level in run g10 are listed
in the following table. The top's figure counts each slice with the
41.65 mW of its own run.

================== =============== ========== =============================== ========
Level              Power (mW)      Goal (mW)  Static drop                     Share
================== =============== ========== =============================== ========
slice              41.65           42.3       0.13% (1.60 mV on ``VDD``)      2.0%
top, four slices   192.88          194.4      0.51% (6.16 mV on ``VSS``)      1.0%
================== =============== ========== =============================== ========

Both levels meet their goals, the top by 1.52 mW. The top's own logic and
FIFOs take 26.3 mW, 4.2 mW less than in the first full pass (run g06),
because the power change of run g08 gates the clocks of the top's
registers that hold their value. The sign-off holds every pin shape at the
supply, and each shape covers its whole strap, so these figures leave out
the drop along the straps. The chip must feed every strap at both ends, as
section 3 requires.

13.7 Two-cycle FIFO read
------------------------

Each deskew FIFO is a RM_IHPSG13_2P_512x32_c2_bm_bist, whose read data
come 6.56 ns after ``B_CLK`` at the slow corner, or 6.89 ns with the late
derate, more than one period. The read is therefore a two-cycle path. Port
B never reads in two cycles running, and the read register loads the data
at the second edge after the read and at no other (Specification, section
12.2). The bench asserts both rules on every FIFO in every run
(Verification Plan, section 13.3). The constraints time the read paths over
two cycles for setup, with hold at the launch edge. This is the block's only
multicycle exception, and the constraints of the hand-off keep it with its
reason (section 13.8).

A user of the block must keep the following:

1. The exception, in any timing of the block's inside, flat or with the
   netlists and SDF. In flat timing at the slow corner on the hand-off
   files written from the outputs of run g10, the 80 read register inputs
   pass by 5.028 ns with the exception and miss by 1.638 ns without it.
   The Liberty views hold no internal path and need nothing for it.
2. The deskew range. The delay set in ``DESKEW<b>`` and the arrival skew
   between the two branches of a carrier must together stay at or below
   509 samples, one less than 512 words allow, since a word must not be
   written while its read is in flight. A value above 509 written to
   ``DESKEW<b>`` is written as 509.
3. The clocks during ring writes. ``core_clk`` must run while the ring
   writes the configuration, and three ``core_clk`` periods must be
   shorter than one ``ring_clk`` period (20 ns against 40 ns at the
   functional clocks). The core loads its copy of the configuration only
   in the first core cycle after the synchronized busy flag falls, so a
   ``core_clk`` that stops during a ring write, or a core period above
   13.3 ns, can leave the copy at its value from before the write
   (Specification, section 12.6).

13.8 Hand-off
-------------

``make handoff`` writes release 2.0 by default, from a ``make signoff`` run,
into the files of section 2.1 and the Liberty views of the top, which are
listed in the following table. Release 2.0 has no change list and no mask
list.

=========================== ===== =============================== =============== =========== ==========================================
File                        Level View                            Corner          Mode        Written by
=========================== ===== =============================== =============== =========== ==========================================
``diveq_top_<corner>.lib``  top   Liberty timing model            slow, typ, fast all         the router, one session a corner
=========================== ===== =============================== =============== =========== ==========================================

The top's models are written from its views' constraints
(``constraints/diveq_top_2_0_views.sdc``), which read the top's
constraints with the functional clocks, leave ``scan_en`` and
``test_mode`` free and set no uncertainty, derate, driving cell or load,
as the slice's do. Each session loads one corner, with the slice's model of
the hand-off at that corner, and stops if its constraints hold a driving
cell. The three models of each level are then compared, and the target
stops unless every clock-to-output arc and insertion delay falls from the
slow to the typical to the fast corner. A model written with several
corners loaded fails there, since its fast arcs take slow delays. On the
files written from the outputs of run g10 the comparison gave the following
figures.

====== ================ ==================================== ==========================
Level  Entries          Example (slow, typ, fast), run g10   Largest fast/slow ratio
====== ================ ==================================== ==========================
slice  188 arcs,        ``eq_valid`` from ``core_clk``,      0.43 for an arc,
       8 insertions     2.412, 1.497 and 0.994 ns            0.51 for an insertion
top    320 arcs,        ``sym0_valid`` from ``core_clk``,    0.41 for an arc,
       8 insertions     4.314, 2.666 and 1.760 ns            0.43 for an insertion
====== ================ ==================================== ==========================

The constraints of each mode are written as in section 2.3. The writer
drops comments, so the reason of the FIFO's multicycle exception is taken
over from the project's constraints, and the target stops if a mode sets a
multicycle path that the written file lost or that has no reason above it.

The target hands off release 2.0 only from a clean commit. It stops before
its first session, and again before the manifest, if the work tree holds
a changed or untracked file, so the manifest names a commit that holds
every source of the views.

The outputs of run g10 were handed off from a clean clone of commit
2fbdccc. ``make handoff`` found both sign-off records passed with their
inputs unchanged, and wrote the 23 files of the set and a manifest that
names both records and the clean commit. The flat netlist, read as in
section 2.4 with the RM_IHPSG13_2P_512x32_c2_bm_bist views, gave the worst
slacks of the following table at the slow corner.

============ ================ ===============
Mode, g10    Setup slack (ns) Hold slack (ns)
============ ================ ===============
func         +0.141           +0.200
shift        +3.141           +0.200
============ ================ ===============

The functional setup figure is the path from the last flip-flop of chain 3
in ``u_slice3`` (``u_lms.acc_select[2]``) through the feedthrough of
``u_slice2`` to ``scan_out[3]``. The top's sign-off, which reads the slice
through its flow's views, gave that output +0.439 ns. The shift figure is
the crossing from the ring's reset synchronizer into the core bridge,
timed against its bound of 6.666 ns.

14. Open items
==============

This section is kept to release 1.4. The open items of release 2.0 are in
its release note (Release 2.0, section 4), and the results of earlier
releases in their own release notes (Release 1.0 to Release 1.3, section 2
of each). The closing run of release 1.4 is run m08
(Release 1.4, section 2).

The following items are known and stay open in release 1.4.

1. Global routing ends with gcell edges over the adjusted capacity, each
   with free tracks: 1 edge in the slice and 116 edges, 123 tracks over, in
   the top, in carrier 0's stretch of the strip (runs f01 and m07). The
   change of release 1.4 reroutes only its own nets and leaves the base
   layers and the rest of the routing as they were, so these figures stand.
   Detailed routing is clean, but neither level meets the specification's
   rule of global routing without overflow.
2. The change's own routes touch every layer from Metal1 to TopMetal1, so
   eleven masks change. A route on Metal2 to Metal4 only, which would
   change seven masks, moved two held nets and was not taken (run e03).
   Seven changed nets have edges slower than 30% of the Liberty slew
   limit, the margin that repair works to in the slice, and were left
   without a spare buffer since none gained 50 ps (run e03, the layout
   step's summary). They pass the sign-off's electrical check.
3. The top's static drop stays at 0.46% of its 1.0% share (5.51 mV on
   VDD), since the strip keeps every third TopMetal1 strap pair (run f01).
   The change leaves the supply grid as it was.
4. A second change of the size of release 1.4 would be short of ``ring_clk``
   spare flip-flops. The change took 4 of the 6 in the ring island and 2
   are left (``make spare-report-1_4``). Every gate kind and the
   ``core_clk`` flip-flops are left in numbers enough for a second change.
5. The bench of release 1.4 changes the stimulus of the earlier run
   ``limits``: its ``CTRL`` write-rule test writes 0xFFC3 in place of
   0xFFFF, and the write of 0xFFFF is tested in ``ident`` (Verification
   Plan, section 12).
6. The top's outline is one row (3.78 um) lower than in release 1.1, at
   3,059.52 x 1,455.30 um, with the 20 pins of the north edge (``ring_*``)
   3.78 um lower (section 10).
7. The top's DRC and LVS treat the slices and the FIFO SRAMs as black
   boxes. The slice's own sign-off checks its inside, and the SRAMs are the
   kit's.
8. Runs t04 and t05 record that the top's DRC deck did not check metal
   density, and no later run record states that it does.
9. The hand-off holds a LEF abstract of the top but no Liberty view of the
   top (section 2.1). Release 2.0 adds them (section 13.8).
10. The parasitics of each level are one extraction with the kit's rule
    file, whose slow and fast copies scale the capacitance (section 2.2).
    The slice views that the top's layout reads were extracted by the
    router with the flow's rule file and differ from the hand-off models,
    so flat timing on the sign-off's parasitics is the figure that counts.
11. The lockstep check of release 1.4 against release 1.3 shows equality on
    the inputs of the 13 earlier bench runs only, with ``CTRL`` bits 2 to 5
    at 0, and leaves scan mode out. The same holds for the check of release
    1.2 against release 1.1.
12. Survivor 30 of the mutant check of the tops of releases 1.2 to 1.4,
    an accumulator bank of ``u_slice1`` without reset, escapes the bench;
    only the reset probe of ``make bench-1_2`` and ``make bench-1_4``
    catches it. The other survivors are argued from the RTL, and none is
    proved formally (Verification Plan, sections 8 to 12).
13. The MACS = 2 build runs on the RTL of release 1.2 only (``make
    bench-macs2-1_2``), and ``switch_counts``, ``revert``, ``lockout`` and
    ``ident`` have no MACS = 2 version.
14. The sign-off bench takes twelve runs, so the 1.4 top runs ``qam``,
    ``deskew``, ``ring_hold`` and ``dead_branch`` only as an extra bench for
    coverage and mutants; ``make bench-1_4`` runs them on the 1.4 RTL and
    netlists.
15. At the ports a count clear that wins over a swap in its own cycle looks
    like a clear one edge later; only the count probe of ``make eco-bench``
    checks that rule, on the RTL of release 1.1 (Verification Plan, section
    9).
16. The bus figures of the Bus Plan, section 8, were measured on the top of
    release 1.0 (run m03). The tops of releases 1.2 and 1.3 were placed
    again from their sources, and the top of release 1.4 keeps the
    placement of 1.3.

15. Release 2.1
===============

15.1 Design
-----------

Release 2.1 is a metal-only change of the routed 2.0 top on its spare
cells. It lets the chip program the block over the ring while ``core_clk``
is stopped and start the core clock afterwards (Specification, section 13).
The slice is that of release 2.0, with its views unchanged. The figures of
this section are those of the development run h02, from commit 444e13b.
What differs for the integrator is listed in the following table.

=============================== ==========================================================
Item                            Release 2.1 against release 2.0
=============================== ==========================================================
``ID`` (top)                    0xD201 (0xD200); a part that reads 0xD201 takes
                                configuration written with ``core_clk`` stopped
``core_clk`` during ring writes may be stopped; the rule of section 13.7, item 3, is
                                dropped for a part that reads 0xD201
core period during ring writes  at most 13.3 ns while ``core_clk`` runs, for the top and
                                the slices (kept)
commands and ring resets        written and applied with ``core_clk`` running
starting ``core_clk``           not during a ring write or ring reset
ports, pins, outline, grid      unchanged
placement and clock tree        unchanged; 8 spare gates wired, 22 nets routed
masks                           9 made again: Metal1 to Metal5 and Via1 to Via4
scan patterns                   generated again; the chains are unchanged
=============================== ==========================================================

15.2 Clocks during ring writes
------------------------------

For a part that reads 0xD201, the rules on the clocks during ring writes
are the following.

1. ``core_clk`` may be stopped while the ring writes the configuration.
   What was written is in the core's copy by the 64th ``core_clk`` edge
   after the clock starts, 420 ns after the first at 6.666 ns, and before
   any command written after it acts (Specification, section 13.3).
2. ``core_clk`` must not start while a ring write or a ring reset is in
   progress, from the ring edge that takes word 2 of a write to the second
   ring edge after its busy flag falls.
3. While ``core_clk`` runs during ring writes or resets, three core periods
   must be shorter than one ring period, 13.3 ns at most, in the top and in
   the slices.
4. Commands (``FORCE``, ``SLIP``, ``CLEAR``, ``SNAP``, ``TAP_SEL``) are
   written, and ring resets applied, with ``core_clk`` running. Interface,
   section 7.2, gives the outcomes with it stopped.

A part that reads 0xD200 keeps the rule of section 13.7, item 3.

15.3 Timing
-----------

The top's sign-off reads the slice through views written one corner a
session from the slice's signed-off layout and parasitics, which equal the
slice's Liberty views of the 2.0 hand-off byte for byte. The views of the
2.0 configuration came from the router's RC file and read the slice's
outputs early. The worst setup path of both analyses is ``scan_out[3]``,
from the last flip-flop of chain 3 in ``u_slice3`` through the feedthrough
of ``u_slice2``, and the figures of run h02 are listed in the following
table.

======================================= ========== ========== ================
Analysis (run h02)                      Setup (ns) Hold (ns)  Release 2.0
======================================= ========== ========== ================
top's sign-off, slice views of 2.1      +0.356     +0.101     +0.439, +0.101
flat, hand-off files, slow              +0.141     +0.200     +0.141, +0.200
flat, hand-off files, fast              +1.951     +0.100     +1.951, +0.100
======================================= ========== ========== ================

The remaining difference between the top's analysis and the flat one is
the register that each port delay counts from: the top's sign-off chooses
it on the top with slice models, the flat analysis reads the hand-off's
constraints, which name the top's own register. The flat check of release
2.1 reads the hand-off's written constraints, netlist and parasitics, so
its figure is the integrator's. The project's constraints, read on the flat
design, gave +0.177 ns for release 2.0, because they pick a slice register
there. Insertion delay is 3.157 to 3.613 ns and skew 0.456 ns at the slow
corner, as in release 2.0. The change's own paths are not near the worst:
the copy's gate enable has 1.840 ns of setup slack on placement wires (run
h01).

15.4 Change and masks
---------------------

The change wires 8 spare gates, 7 of island 07 and 1 of island 08, as the
new enable of the configuration copy's clock gate and bit 0 of the ``ID``
read. 14 nets change their pins and 8 are new, and every other net keeps
its wires, clock nets included (``make check-held-wires-2_1``). No cell is
added, removed, moved or resized. The masks that change, from a layer by
layer comparison of the 2.0 and 2.1 top streams (``make mask-list-2_1``),
are Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopVia2,
TopMetal2 and every base layer are kept. The spare report
(``make spare-report-2_1``) leaves 431 spares, and a second change of this
size finds every gate kind in reach.

15.5 Hand-off
-------------

``make handoff`` writes release 2.1 by default, from a ``make signoff``
run and a clean commit: the files of section 13.8 with the top of the
change, the slice's views of release 2.0 unchanged, the change list
(nets rewired, spares used and freed) and the mask list. The scan patterns
of release 2.0 must not be used on a 2.1 part, since a capture from a
pattern with the copy's gate opened by phase 24 or by a toggle differs
(Specification, section 13.7). ``HANDOFF_RELEASE=2.0`` and the earlier
releases write their own.

16. Release 2.2
===============

16.1 Design
-----------

Release 2.2 mends three faults of release 2.1 in the top and in the slice:
the feeder's start, the standby's training after a sudden loss of the
active branch, and the handling of a reset of one clock domain
(Specification, section 14). Both levels are laid out anew from the sources
of release 2.2, with the floorplan scripts, settings and spare plans of
release 2.0, so every view is new. The ports, modes, clocks and port
budgets are those of release 2.0 (sections 13.1 and 13.3). What differs for
the integrator is listed in the following table.

=============================== ==========================================================
Item                            Release 2.2 against release 2.1
=============================== ==========================================================
``ID``                          0xD202 at the top (0xD201) and 0xE202 at every slice
                                (0xE200)
slice layout                    new, with the outline, pins and pin order of release 2.0
top layout                      new, with a taller strip, so the outline and the pin
                                positions follow the new netlist (section 16.2)
ports, pin edges and layers     unchanged
feeder start                    on the newest complete pair, with a latency bound
                                (section 16.3)
switch time                     at most 38,889 cycles under three conditions on the
                                thresholds (section 16.4), except a loss of the
                                crossfade's target
resets of one domain            a core reset of any width is seen, with rules for
                                requests and reads (section 16.5)
clocks during ring writes       the rules of section 15.2 (section 16.6)
scan chains                     stitched anew, so the patterns of release 2.1 do not
                                apply
hand-off                        release 2.2 by default (section 16.8)
=============================== ==========================================================

16.2 Outline and pins
---------------------

The slice keeps the outline, pins and pin order of the routed 2.0 slice,
and its sign-off checks them against that layout. The top is laid out by
the floorplan scripts of release 2.0, which derive the strip from the cell
area at the starting utilization and place the pins by interface on the
edges and layers of section 13.2, in ranges set by the strip, the FIFOs and
the channel. The strip of the 2.2 top is taller, so its outline and its pin
positions follow the new netlist. Its sign-off checks only that the ports
equal those of release 2.0. The pin shapes and the supply straps are those
of the top's LEF abstract in the hand-off. The straps keep the scheme of
section 3, and the chip must feed each at both ends.

The 2.2 slice reads ``test_mode`` in its ring node, where in test mode the
reset port clears the request channel of section 16.5. The north slices
take ``test_mode`` through the feedthroughs of the slice below, and the
top's constraints hold those pins at the mode's value. The written
constraints of the hand-off carry this.

16.3 Feeder start and latency
-----------------------------

Each feeder starts on the newest pair complete on both branches of its
carrier, at power-up, after a core reset in traffic and after a start that
waited for the configuration. Older complete pairs are skipped and never
read (Specification, section 14.2). With the branches aligned at full rate,
a soft symbol leaves the east port at most 31 cycles after the west port
takes the sample that completes its pair. A delay of up to 509 with the
branches aligned sets no overrun flag, where in release 2.1 a delay change
of the standby could set one near 490.

Item 2 of section 13.7 still holds, with the arrival skew counted in whole
samples, rounded up. The feeder's pointers and counts are 12 bits wide, so
more than 2,047 samples on a branch before the start can hold the start off
until the count wraps, as in release 2.1. The sequence of section 6.1,
which writes the configuration before the core reset is released, keeps the
wait far below that.

16.4 Switch time and thresholds
-------------------------------

Each MSE monitor keeps a fast average beside its own, and the standby is
held while either average of the active branch exceeds ``FADE_THR``. After
a sudden loss of the active branch the standby trains on at most 20 wrong
decisions (Specification, section 14.3). A switch then ends within 38,889
cycles for every ``LEAK`` up to 11 and ``HOLDOFF`` up to 254, within the
requirement of 50,000 cycles, provided that the thresholds meet the
conditions listed in the following table. The one exception is a loss of
the branch that a running crossfade makes active: the active is not held
and trains on the blended decisions until the swap, and at ``LEAK`` 11 the
switch back can take more than 50,000 cycles (Specification, section
14.3).

=============================================== ==========================================
Condition                                       Reason
=============================================== ==========================================
``FADE_THR`` below half way between the         both averages of the active branch cross
converged and the faded figure of the active    it within one of their half-lives
branch
``FADE_THR`` at least ``CONV_THR`` + ``HYST``   the margin condition holds once the fade
                                                and converged conditions do
``CONV_THR`` at least 32 above the standby's    the standby converges again within the
figure against its own point once held          bound
=============================================== ==========================================

The fast figure is not read over the ring. ``STATUS`` bit 4 + c and the
fade condition of a fade-triggered start use the slow average alone, as in
release 2.1.

16.5 Resets of one domain
-------------------------

Each slice's ring node sees a core reset through a reset synchronizer on
``ring_clk``, and the top's node takes it from the ``core_rst_n`` port.
``TAP_STATUS`` bit 15 of each slice reads the resulting core-running flag.
For a part that reads 0xD202 the following rules apply (Specification,
section 14.4, and Interface, section 8).

1. A core reset of any width is seen by the ring. The flag falls at the
   second or third ``ring_clk`` edge after the reset is asserted and rises
   at the fourth or fifth after its release.
2. A ``SNAP`` or ``TAP_SEL`` written while the flag reads 0 stores its
   fields but makes no request. It must be written again once bit 15 reads
   1.
3. A ring reset disarms a waiting ``SNAP``, and ``TAP_STATUS.ready`` reads
   0 until a request written after the reset is served. ``SNAP`` and
   ``TAP_SEL`` requests must therefore be written again after a ring
   reset.
4. Core values (``MSE``, ``STATUS`` and ``SWITCHES`` at the top, and the
   slices' core values) read 0 from the flag's fall until the ring's first
   copy after the release, at most 400 ns after the core reset's release.
   A read whose word 2 is taken before the flag falls returns the values
   from before the reset. No read returns a mix of the two.
5. The top's commands (``FORCE``, ``SLIP``, ``CLEAR``) keep the rules of
   section 6.2. A command written in a core reset, or in the first four
   core cycles after it, is discarded.

16.6 Clocks during ring writes
------------------------------

Release 2.2 keeps the copy rule and the clock rules of release 2.1
(Specification, sections 13.2 to 13.6). The four rules of section 15.2
therefore hold for a part that reads 0xD202 as for one that reads 0xD201,
and so do items 1 and 2 of section 13.7. Commands are written, and ring
resets applied, with ``core_clk`` running. After a ring reset with
``core_clk`` stopped, a slice's ``SNAP`` or ``TAP_SEL`` written within the
stop acts once the clock starts, on the reset configuration, and its result
reads neither as a waiting ``SNAP`` nor as ready (Interface, section 8.2).

16.7 Figures
------------

The figures of release 2.2 come from its development run j03 and, for the
flat analysis, from its closing run m11. They are listed in the following
table beside those of release 2.0, on whose floorplan both
levels are laid out.

=============================================== ================== ================================
Figure                                          Release 2.2        Release 2.0 (run g10)
=============================================== ================== ================================
top outline                                     3,202.56 x 1,587.6 3,202.56 x 1,568.70 um
                                                um (j03)
``core_clk`` setup, flat on the hand-off, slow  +0.084 ns (m11)    +0.141 ns
``core_clk`` hold, flat on the hand-off, slow   +0.267 ns (m11)    +0.200 ns
``core_clk`` setup, top's sign-off, slow        +0.284 ns (j03)    +0.439 ns
``core_clk`` insertion delay, flat, slow        3.185 to 3.544 ns  3.157 to 3.613 ns
                                                (m11)
``core_clk`` skew, flat, slow                   0.359 ns (m11)     0.456 ns
workload power, slice (goal 42.3 mW)            41.92 mW (j03)     41.65 mW
workload power, top (goal 194.4 mW)             195.28 mW (j03,    192.88 mW
                                                open)
static drop, slice (share 2.0%)                 0.14% (j03)        0.13%
static drop, top (share 1.0%)                   0.46% (j03)        0.51%
=============================================== ================== ================================

16.8 Hand-off and build
-----------------------

``make handoff`` writes release 2.2 by default, from a ``make signoff`` run
and a clean commit. The files are those of section 2.1 with the Liberty
views of the top (section 13.8), and both levels are those of release 2.2.
Both layouts are new, so there is no change list and no mask list. Flat
timing of the 2.2 levels reads the hand-off's written netlist, parasitics
and constraints, as in release 2.1 (section 15.3). ``HANDOFF_RELEASE=2.0``
or ``1.0`` writes those releases.

``make signoff`` signs off release 2.2, and ``make signoff-all`` releases
1.0, 2.0 and 2.2. The ECO of release 1.1 and the metal-only changes of
releases 1.4 and 2.1 are outside the build, and so are the layouts of
releases 1.2 and 1.3, whose top keeps the pins of the 1.1 ECO. They are
built, signed off and handed off at commit 9ec6afd.

17. Release 2.3
===============

17.1 Design
-----------

Release 2.3 changes the top only. A branch is now held off its training
while the other branch of its carrier has weight in the blend and its slow
or fast figure exceeds ``FADE_THR``, so the loss of a crossfade's target no
longer reaches the active's taps. Every start needs the standby's fast
figure not above ``FADE_THR`` as well, and a standby delay waits out the edges
of an evaluation (Specification, section 15). The slice is the slice of
release 2.2, with its layout, views and sign-off. The top is laid out anew
with the floorplan, pins, constraints and spare plan of the 2.2 top and
smaller clock tree cells. What differs for the integrator is listed in the
following table.

=============================== ==========================================================
Item                            Release 2.3 against release 2.2
=============================== ==========================================================
``ID``                          0xD203 at the top (0xD202); 0xE202 at every slice, as
                                before
slice                           unchanged: the 2.2 GDS, LEF, Liberty views and netlist
top layout                      new, with the 2.2 outline, pins and pin order
ports, pin edges and layers     unchanged
switch time                     at most 38,889 cycles under the three conditions of
                                section 16.4, now for a loss of the crossfade's
                                target too
``FORCE``                       waits while the standby's fast figure exceeds
                                ``FADE_THR`` (Interface, section 9)
``DESKEW`` of the standby       waits out the two edges of an evaluation
workload power, top             192.39 mW against the goal of 194.4 mW, signed off
scan chains                     stitched anew, so the patterns of release 2.2 do not
                                apply to the top
hand-off                        release 2.3 by default (section 17.3)
=============================== ==========================================================

17.2 Figures
------------

The figures of release 2.3 come from its development run n03. They are
listed in the following table beside those of release 2.2.

=============================================== ================== ================================
Figure                                          Release 2.3 (n03)  Release 2.2 (j03, m11)
=============================================== ================== ================================
top outline                                     3,202.56 x 1,587.6 3,202.56 x 1,587.6 um
                                                um
``core_clk`` setup, flat on the hand-off, slow  +0.180 ns          +0.084 ns
``core_clk`` hold, flat on the hand-off, fast   +0.093 ns          +0.093 ns
``core_clk`` setup, top's sign-off, slow        +0.465 ns          +0.284 ns
``core_clk`` insertion delay, flat, slow        3.869 to 4.278 ns  3.185 to 3.544 ns
``core_clk`` skew, flat, slow                   0.409 ns           0.359 ns
workload power, slice (goal 42.3 mW)            41.92 mW           41.92 mW
workload power, top (goal 194.4 mW)             192.39 mW          195.28 mW (open)
static drop, top (share 1.0%)                   0.55%              0.46%
global route of the top, edges over capacity    2                  0
=============================================== ================== ================================

The insertion delay at the top's clock pin grows by about 0.7 ns with the
smaller tree cells. A design that balances its own clock against the
block's pin takes the new figure from the hand-off's Liberty views.

17.3 Hand-off and build
-----------------------

``make handoff`` writes release 2.3 by default, from a ``make signoff`` run
and a clean commit: the top of release 2.3 with the slice files of release
2.2, whose sign-off ``make signoff`` runs again first. ``HANDOFF_RELEASE=2.2``
or ``2.0`` writes those releases. ``make signoff`` signs off the 2.2 slice
and the 2.3 top with the own checks of 2.3, and ``make signoff-all``
releases 1.0, 2.0, 2.2 and 2.3.

18. Release 2.4
===============

18.1 Design
-----------

Release 2.4 changes the numbers that each slice's ring node gives to
``SNAP`` and ``TAP_SEL`` requests, so that a request never reads as done
before the core reports it, whatever number of requests the core leaves
unreported (Specification, section 16). Software that polls ``SNAP`` or
``TAP_STATUS`` needs no change. Both levels are laid out anew: the slice
with the floorplan, outline, pins, constraints and settings of the 2.2
slice, and the top with those of the 2.3 top. What differs for the
integrator is listed in the following table.

=============================== ==========================================================
Item                            Release 2.4 against release 2.3
=============================== ==========================================================
``ID``                          0xD204 at the top (0xD203), 0xE203 at every slice
                                (0xE202)
``SNAP``, ``TAP_STATUS``        wait for the core's report after any number of
                                unreported requests (Interface, section 10)
slice                           new layout, netlist, GDS, LEF and Liberty views, with the
                                2.2 outline, pins and pin order
top layout                      new, with the 2.3 outline; the pins are placed again by
                                connectivity, on the same edges and layers
supply straps                   ``VSS`` 11 um above ``VDD`` in every TopMetal2 pair (9 um),
                                so both rails' pin shapes move; width, pitch and count
                                unchanged
ports                           unchanged
scan chains                     stitched anew in both levels, so the patterns of release
                                2.3 do not apply
hand-off                        release 2.4 by default (section 18.3)
=============================== ==========================================================

The supplies keep the scheme of section 3 with 25 TopMetal2 straps a rail,
6.0 um wide at a pitch of 63.11 um, ``VDD`` centred from y = 41.87 to
1,556.51 um and ``VSS`` from 52.87 to 1,567.51 um. Each pin shape covers
its strap over the whole die width. The straps of a pair stand 5.0 um
apart, the space that the kit's recommended rule TM2.bR asks beside a
TopMetal2 line wider than 5.0 um (Floorplan, section 15); the tops of
releases 1.0 to 2.3 keep 3.0 um and break that rule once in every pair.

18.2 Figures
------------

The figures of release 2.4 come from its development run r02, made on the
top with TopMetal2 pairs 5.0 um apart. They are listed in the following
table beside those of release 2.3.

=============================================== ================== ================================
Figure                                          Release 2.4 (r02)  Release 2.3 (n03, m12)
=============================================== ================== ================================
top outline                                     3,202.56 x 1,587.6 3,202.56 x 1,587.6 um
                                                um
``core_clk`` setup, flat on the hand-off, slow  +0.386 ns          +0.180 ns
``core_clk`` hold, flat on the hand-off, fast   +0.091 ns          +0.093 ns
``core_clk`` setup, top's sign-off, slow        +0.501 ns          +0.465 ns
``core_clk`` insertion delay, flat, slow        3.595 to 4.094 ns  3.869 to 4.278 ns
``core_clk`` skew, flat, slow                   0.499 ns           0.409 ns
workload power, slice (goal 42.3 mW)            42.00 mW           41.92 mW
workload power, top (goal 194.4 mW)             193.07 mW          192.39 mW
static drop, top (share 1.0%)                   0.43%              0.55%
global route of the top, edges over capacity    0                  2
TM2.bR markers on the top                       0                  not measured
=============================================== ================== ================================

A design that balances its own clock against the block's pin takes the
new insertion delay from the hand-off's Liberty views.

18.3 Hand-off and build
-----------------------

``make handoff`` writes release 2.4 by default, from a ``make signoff`` run
and a clean commit: both levels of release 2.4. ``HANDOFF_RELEASE=2.3``,
``2.2`` or ``2.0`` writes those releases. ``make signoff`` signs off both
2.4 levels with the own checks of 2.4, and ``make signoff-all`` releases
1.0, 2.0, 2.2, 2.3 and 2.4.

A hand-off of release 2.4 written before closing run m14, such as that of
commit 735b4ff, holds the top with TopMetal2 pairs 3.0 um apart, which
breaks rule TM2.bR; the hand-off of the commit that m14 closed replaces
it. The slice's layout is the same in both.
