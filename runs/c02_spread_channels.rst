.. ==========================================================================
.. c02_spread_channels.rst : compact slice with logic in the SRAM channels
.. ==========================================================================

=====================================================
c02: Compact Slice with Logic in the SRAM Channels
=====================================================

1. Run
======

The slice was laid out on the compact outline of run c01 with part of the
LMS logic assigned to the SRAM channels, so that the channels would take
their share of the starting utilization. ``flow/eq_slice/compact_spread.mk``
includes ``compact.mk`` and names ``flow/eq_slice/spread.tcl`` as the macro
placement script. That script runs ``macros.tcl`` and then adds to each
channel group the registers whose names start with the given prefixes,
together with every gate whose loads all lie in that group. The variant is
selected by make variables alone, so the mainline and its stamps stay as
they are:

.. code-block:: text

    make grt-eq_slice SLICE_BUILD=build/eq_slice_spread \
        SLICE_CONFIG=flow/eq_slice/compact_spread.mk SLICE_THREADS=6

The repository was at ``8fdc8b3`` with the two new flow files uncommitted.
The netlist is that of the final RTL (run s08), synthesized again in the
variant's build folder: 15,907 cells and 270,700 um2. It is 200 um2 larger
than the netlist of c01, so the derived die is 1,543.68 x 529.20 um, one
site wider. The floorplan check was run by hand on a copy of ``config.mk``
that holds this outline (``build/spread/config_c02.mk``).

2. Logic in the channels
========================

The synthesized netlist is flat, and only the registers keep the names of
their modules. Each register array was given the area of its flip-flops
and of the gates that feed it alone. The largest arrays that talk mostly
to the taps are the LMS gradient accumulators, six rings per lane of
``acc_i`` and ``acc_q`` (25,400 um2 each over three lanes), the scaled
gradients ``scaled_i`` and ``scaled_q`` (7,000 um2 each) and the old taps
``tap_old`` (3,600 um2). The two layouts assigned the following cells, with
the areas of the floorplan, where every flip-flop is already a scan
flip-flop.

=================== ================================= ================================
Channel             First layout                      Second layout
=================== ================================= ================================
``u_bank0_a``       ``acc_i[0]``, 10,558 um2          ``scaled_i[0]``, 2,449 um2
``u_bank1_a``       ``acc_q[0]``, 10,553 um2          ``scaled_q[0]``, ``tap_old[0]``, 3,936 um2
``u_bank0_b``       ``acc_i[2]``, 10,534 um2          ``scaled_i[2]``, ``tap_old[2]``, 3,975 um2
``u_bank1_b``       ``acc_q[2]``, 10,571 um2          ``scaled_q[2]``, 2,457 um2
moved in all        42,216 um2                        12,817 um2
channel regions     whole channel, no floor           top 22.7 to 30.2 um, soft floor below
=================== ================================= ================================

The first layout sized the moves to bring the channels near the density
of the open area. The A channels already hold 8,270 um2 of SRAM pin cells
and the B channels 5,396 um2, and the floorplan holds 320,546 um2 of cells
over 520,700 um2 of placeable core (61.6%).

3. Result
=========

Neither layout routes. The following table compares them with the mainline
(s08) and the compact slice without moved logic (c01). The floorplan check
figures are those of the placed DEF. Slack is at the slow corner for setup
and the fast corner for hold, from the global route stage. TNS is zero in
every column.

========================================== ============= ============= ============= =============
Figure                                     s08 mainline  c01 compact   c02 first     c02 second
========================================== ============= ============= ============= =============
die (um)                                   1,632.00 x    1,543.20 x    1,543.68 x    1,543.68 x
                                           623.70        529.20        529.20        529.20
starting utilization                       37.6%         52.0%         52.0%         52.0%
placement target density                   0.56          0.83          0.72          0.79
floorplan check, utilization               52.0%         74.4%         65.2%         71.0%
floorplan check, channel regions           40.5 to 40.8% 40.5 to 41.0% 47.3 to 55.0% 41.0 to 47.2%
floorplan check, open area                 52.3%         80.4%         70.9%         76.2%
floorplan check                            PASS          FAIL          FAIL          FAIL
cells outside groups in the channels       not counted   1,175         0             1,323
nets leaving the channels at x = 760 um    not counted   356           1,212         711
global route overflow, first (tracks)      2,694         2,245         51,838        7,313
global route overflow, final (tracks)      20            0             40,046        1,200
tightest area of the global route          97%           101%          335%          121%
setup WNS, global route                    +0.421 ns     +0.613 ns     not reached   +0.432 ns
hold WNS, global route                     +0.099 ns     +0.102 ns     not reached   +0.099 ns
cells / cell area after global route       20,422 /      19,554 /      19,887 /      19,920 /
                                           355,258 um2   350,970 um2   354,211 um2   352,630 um2
========================================== ============= ============= ============= =============

The first layout failed global routing, so its cell count is that of the
clock tree stage. The second finished it with the
overflow above and was not routed in detail. Its congestion report ends as
follows:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal3           94373         41562           44.04%             8 /  0 / 1038
    Metal5          183998         60736           33.01%             3 /  0 / 258
    Total           487272        169470           34.78%            11 /  4 / 1476

The floorplan check of the second layout reads, at placement:

.. code-block:: text

    channel_u_taps.u_bank0_a.u_macro %                  46.9
    channel_u_taps.u_bank1_b.u_macro %                  41.0
    open area %                                         76.2
    FAIL utilization 71.0% is more than 5 points from the target 52%
    FAIL the area outside the channels is 76.2% full, over the target 52%

4. Cause
========

In the first layout the congestion map (``build/spread/run1/c02_congestion.png``)
is red along the east 500 um of every channel and over the SRAMs beside
them. The placed layout shows the cause. Legalization keeps every cell that
is not in a group out of all regions, whatever their type, so no cell
outside a group was left in the channels once the regions covered them
whole. In c01, 1,175 such cells sat in the soft-blocked channel floors: the
clock, reset and scan enable buffers of the channel registers, their hold
delay cells and tie cells. Placed east of the column
instead, each of them pulls one more net through the end of a channel, and
the nets leaving the channels rose from 356 to 1,212. The router found
1,852 nets that had to leave the area from (0, 0) to (777.6, 446.4) um,
across 882 tracks.

The second layout returns the floors. Each channel region is sized for its
members at the utilization target, and the rest of the channel stays a soft
blockage. With three rows of floor kept, an A channel can take about
4,000 um2 more and a B channel about 6,900 um2, so the accumulators no
longer fit and the scaled gradients and old taps of lanes 0 and 2 were
moved instead. The cells outside groups returned to the floors (1,323), but
the nets leaving the channels still doubled to 711. The taps are updated by
a saturating adder that both banks of a pair share, so it stays east of
the column. Most bits of the moved registers therefore cross the channel
end twice, once from ``acc`` or ``tap_stream`` and once back to the data
registers. The overflow collects at the east end of the ``u_bank1_a``
channel, which took the most (121% at 749 to 778 um, 259 to 288 um).

The end of the channels was already at 101% in c01 with the SRAM pin cells
alone, so any logic moved into them must add almost no nets across that
end, and no register array of the LMS does.

5. Judgement
============

The starting utilization of 52.0% is met and the regional rule is not, and
no assignment of logic to the channels can meet it on this outline. The
floorplan check measures the placed cells, which are 24% larger than the
synthesized ones after the scan swap, tie cells and repair. Over the
520,700 um2 of placeable core they come to 65% on average, above the check's
ceiling of 57% in every region at once. The moved logic lowers the open
area from 80.4% to 70.9% at best, and that layout does not route.

The following failed or was not checked:

* Neither layout was routed in detail, so no router violations, routed
  slack or sign-off checks exist for them.
* The figures of c01 and c02 come from different netlists (s07 and s08),
  which differ by 125 cells.
* The stamps of the slice stages hash ``macros.tcl`` but not
  ``spread.tcl``, so an edit of the latter does not rerun the floorplan.
* ``make grt-eq_slice`` stopped on the first layout without a congestion
  map. The map was drawn from a DEF of the failed database.
