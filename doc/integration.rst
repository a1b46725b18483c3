.. ==========================================================================
.. integration.rst : notes for chip integration of the top
.. ==========================================================================

=========================================
Diversity Equalizer: Integration Notes
=========================================

1. Design
=========

``diveq_top`` is delivered as one hard block of 3,329.76 x 1,598.94 um in
IHP SG13G2. It holds four instances of the hardened slice ``eq_slice`` and
four FIFO SRAMs. The block routes its signals on Metal1 to TopMetal1 and
uses TopMetal2 for its supply straps only. The signal pins lie on the die
edge, on Metal3 at the west and east edges and on Metal2 at the north and
south edges, in the ranges given in the Top-Level Floorplan, section 5. The
exact pin shapes are those of the routed DEF.

The block has two asynchronous clocks, ``core_clk`` at 7.5 ns and
``ring_clk`` at 40 ns. The ports are described in the Interface, section 1.

The figures in these notes are those of the routed top of commit e7fdce6
(routed DEF sha256 4e81640d6a6d4bc4) unless a section names another run.

2. Hand-off views
=================

The views and the make targets that write them are listed in the following
table. A target rebuilds what its view depends on.

============================ ====== ==================================================== ========================
View                         Level  File                                                 Target
============================ ====== ==================================================== ========================
GDS, merged with the slice,  top    ``build/diveq_top/diveq_top.gds``                    ``make gds-diveq_top``
FIFO and cell layouts
DEF                          top    ``build/diveq_top/routed.def``                       ``make route-diveq_top``
netlist                      top    ``build/diveq_top/routed.v``                         ``make route-diveq_top``
SPEF                         top    ``build/diveq_top/routed.spef``                      ``make route-diveq_top``
scan order                   top    ``build/diveq_top/scan_chains.txt``                  ``make place-diveq_top``
SDC, functional mode         top    ``constraints/diveq_top_func.sdc``                   in the repository
SDC, shift mode              top    ``constraints/diveq_top_shift.sdc``                  in the repository
GDS                          slice  ``build/eq_slice/eq_slice.gds``                      ``make final-eq_slice``
LEF                          slice  ``build/eq_slice/abstract/eq_slice.lef``             ``make views-eq_slice``
Liberty, slow, typ and fast  slice  ``build/eq_slice/abstract/eq_slice_<corner>.lib``    ``make views-eq_slice``
netlist                      slice  ``build/eq_slice/abstract/eq_slice.v``               ``make views-eq_slice``
SPEF, slow, typ and fast     slice  ``build/eq_slice/abstract/eq_slice_<corner>.spef``   ``make views-eq_slice``
scan order                   slice  ``build/eq_slice/scan_chains.tsv``                   ``make place-eq_slice``
============================ ====== ==================================================== ========================

The corners are listed in the following table. The top's own layout flow
times the slow and fast corners, and the slice views and the sign-off cover
all three.

====== ========== ============ ===================================
Corner Supply (V) Temperature  Note
====== ========== ============ ===================================
slow   1.08       125 C
typ    1.20       25 C
fast   1.32       -40 C        the FIFO's fast view is at -55 C
====== ========== ============ ===================================

The slice views must come from the same slice layout as the slice GDS.
``build/eq_slice/views.stamp`` holds the hash of the slice's final DEF that
the views were written from. The top must be laid out again whenever the
slice views change.

The constraints take the mean clock arrival from a helper of the sign-off
command (``at_mean_arrival``). Outside the project that helper must be
present, or a clock latency equal to the mean arrival of section 4 must take
its place.

3. Supplies
===========

The block has one supply pair, ``VDD`` at 1.2 V and ``VSS``. The FIFOs'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block. Each rail
is carried across the die by 27 horizontal TopMetal2 straps, which land on
the slices' TopMetal1 straps and on the top's own grid. The straps are listed
in the following table.

====== ========== ============= ============================= =========================
Rail   Width (um) Pitch (um)    Centres, y (um)               Pins
====== ========== ============= ============================= =========================
VDD    6.0        58.85         38.73 to 1,568.83             both ends of every strap
VSS    6.0        58.85         47.73 to 1,577.83             both ends of every strap
====== ========== ============= ============================= =========================

The pin shapes cover each strap over the whole die width, from x = 0 to
3,329.76 um. The chip must feed every strap at both ends. The top's share of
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
it reaches the block's clock pin. The mean arrivals of the partial sign-off
of this layout are listed in the following table.

========== ============= ============= =============
Clock      Slow (ns)     Typ (ns)      Fast (ns)
========== ============= ============= =============
core_clk   3.245         2.011         1.321
ring_clk   1.239         0.781         0.524
========== ============= ============= =============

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
the west pins within 6.25 ns of the ``core_clk`` edge at the clock pin and
must hold until 3.25 ns after it. A soft symbol is at the east pins within
7.35 ns of the edge that launched it and holds until 3.25 ns after the next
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
``test_mode`` they clear the flip-flops directly. Only these two modes are
constrained, so a capture cycle at the functional clock is not timed. The
scan shift simulation of this layout shifted all five chains through from
end to end.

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

9. Open items
=============

Nothing at the top level is signed off. The project keeps no pending list
yet, so no failing check is recorded as open. The state of this layout is
as follows.

1. A partial sign-off of this layout passed its structure, crossings,
   placement, macro, grid, antenna, parasitics, timing, electrical and
   constraint checks. The setup slack was +0.569 ns and the hold slack
   +0.087 ns, with a register skew of 0.168 ns and a port skew of 0.086 ns.
2. DRC, LVS, power, static drop and the gate-level simulation have not been
   run on the top.
3. The slice's last recorded sign-off (run s06) passed on an earlier build
   of the slice. The slice in the merged GDS has no recorded sign-off.
4. The flow writes no LEF abstract and no Liberty view of the top.
5. The top's SPEF is extracted at one RC corner, the flow's nominal rules.
6. The port registers of ``smp3`` and ``sym0`` are placed 2.5 mm and 2.1 mm
   from their pins, and their port paths carry the long run (Bus Plan,
   section 8). Their budgets are met in the partial sign-off.
7. The run table does not list this layout yet.
