.. ==========================================================================
.. c01_compact_outline.rst : slice outline derived for the starting utilization
.. ==========================================================================

========================================================
c01: Compact Slice Outline at the Starting Utilization
========================================================

1. Run
======

The slice was laid out with an outline derived from its synthesized cell
area, in a build folder of its own. The netlist equals that of run s07
(15,782 cells, 270,489 um2 of standard cells counted as LEF footprints).
All settings are those of ``config.mk`` except the outline and the
placement density, which ``flow/eq_slice/compact.mk`` sets. That file is
named as the slice configuration, so ``config.mk`` and the stamps of the
mainline build stay as they are:

.. code-block:: text

    make final-eq_slice SLICE_BUILD=build/eq_slice_compact \
        SLICE_CONFIG=flow/eq_slice/compact.mk SLICE_THREADS=6
    make signoff-files-eq_slice SLICE_BUILD=build/eq_slice_compact \
        SLICE_CONFIG=flow/eq_slice/compact.mk
    signoff run build/compact/eq_slice_compact.toml --only slack,electrical \
        --out build/compact/signoff_c01

The sign-off configuration is a copy of ``signoff/eq_slice.toml`` whose
files name the frozen copies in ``build/eq_slice_compact/signoff/``. The
repository was at ``fd67fb0`` with the two new flow files uncommitted. The
layout ran on 6 threads, where the mainline runs on 8.

2. Outline
==========

``flow/eq_slice/outline.py`` derives the outline whenever the floorplan is
made. The core holds the synthesized cells at 52% over the core less the
SRAMs and their halos, with the channels counted as placeable, as the
starting utilization check counts it. The height is the SRAM column. The
script stacks the SRAMs as ``macros.tcl`` does, so each SRAM takes its
halos, its channel and three snaps down to the row grid, 34 rows in all.
The derivation is given in the following table.

======================================== ==============================
Quantity                                 Value
======================================== ==============================
standard cells after synthesis           270,489 um2
placeable area at 52%                    520,171 um2
four SRAMs with halos, within the core   268,089 um2
core area needed                         788,260 um2
SRAM column                              514.08 um (136 rows)
core                                     1,533.60 x 514.08 um
die (margins 4.80 and 7.56 um)           1,543.20 x 529.20 um
======================================== ==============================

Four SRAMs and four 40 um channels alone come to 417 um. The halos and the
snaps to the row grid bring the column to 514.08 um. Every row left under
the column would make the slice about 11 um narrower, which narrows the gap
between the top's FIFO pairs (section 5), so none is left.

3. Result
=========

The starting utilization check passes on the floorplan DEF:

.. code-block:: text

    core 1533.60 x 514.08 um                             0.7884 mm2
    macros with their halos                  4 macros    0.2681 mm2
    core less macros and halos                           0.5203 mm2
    utilization                                            52.0 %   (target 52 %, accepted 45 to 60 %)
    UTILIZATION PASS

The placement density is derived from the netlist with
``PLACE_DENSITY_LB_ADDON = 0.10`` and came out at 0.83. Global routing
started from fewer overflowing tracks than the mainline and ended with none:

.. code-block:: text

    [INFO GPL-1004] Minimum Feasible Density        0.7964 (cell_area / free_area)
    [INFO GRT-9038] Overflow of the first routes: 2245 tracks on 1539 gcell edges, 476 edges short of tracks.
    [INFO GRT-9011] Tightest area (820.8, 331.2) (849.6, 360.0) um: 101% of what detailed routing can fill; 0.1% of the die is above 100%.

The layout is compared with the mainline of run s07 in the following
table. Setup is at the slow corner and hold at the fast one. TNS is zero at
every stage of both layouts.

========================================== ===================== =====================
Figure                                     s07 mainline          c01 compact
========================================== ===================== =====================
die (um)                                   1,632.00 x 623.70     1,543.20 x 529.20
starting utilization                       37.6%                 52.0%
placement density                          0.56                  0.83
routing estimate of placement, top 1%      1.022                 1.105
global route overflow, first (tracks)      4,274                 2,245
global route overflow, final (tracks)      21                    0
global route wire (um)                     1,679,144             1,407,199
router violations, first and last pass     182, 0                170, 0
routed signal wire (um)                    1,295,895             1,058,906
setup WNS, flow, placed                    +0.636 ns             +0.565 ns
setup WNS, flow, clock tree                +0.252 ns             +0.368 ns
setup WNS, flow, global route              +0.300 ns             +0.613 ns
setup WNS, flow, routed                    +0.309 ns             +0.591 ns
hold WNS, flow, routed                     +0.084 ns             +0.068 ns
setup slack, sign-off slack check          +0.249 ns             +0.500 ns
hold slack, sign-off slack check           +0.078 ns             +0.090 ns
cells after routing                        20,078                19,554
cell area after routing (um2)              354,496               350,970
========================================== ===================== =====================

The slack and electrical checks of the sign-off pass on both layouts. The
worst setup path of the compact slice is again a filter lane product, from
``u_taps.tap_stream[66]`` to ``u_filter.g_lane[2].u_lane.product_iq[20]``.
The congestion heat map of the clock tree DEF
(``build/compact/heat/eq_slice_compact.png``, from a separate global route
in OpenROAD) is hottest where the channels open east of the column and over
the filter, and shows no edge over capacity.

4. Local density
================

The channels count towards the starting utilization, but only the cells on
the SRAM pins are placed in them, about 27,000 um2 in all at the tops of
the channels, and their floors carry soft blockages. All other logic lies east
of the column, on the core less the column's footprint. That area is about
380,000 um2 whatever the shape of the outline, since both the core area
and the column are fixed. The floorplan check of the placed and routed
DEF, run with a copy of the settings that holds the compact outline, fails
on it:

.. code-block:: text

    channel_u_taps.u_bank0_a.u_macro %                  40.9
    joined_2 %                                          41.7
    open area %                                         82.8
    FAIL utilization 78.1% is more than 5 points from the target 52%
    FAIL the area outside the channels is 82.8% full, over the target 52%

The channel and joining regions stay at or below 42%, as in the mainline. In
bins of 50 um east of the column the routed cells cover 86.6% at the median
and 93.6% at the 90th percentile, against 60.3% and 67.7% in the mainline.

The open area's density follows from the starting utilization alone, as
the following table shows for the routed cell area of this run.

========================= ==================== ============================
Starting utilization      Core (mm2)           Area outside the channels
========================= ==================== ============================
39.1%                     0.959                57% (the check's ceiling)
45% (lowest accepted)     0.869                68%
48%                       0.832                74%
52%                       0.788                83%
========================= ==================== ============================

No outline meets both checks with this netlist and four 40 um channels.
The starting utilization needs at least 45%, and the floorplan check holds
the area outside the channels to 57%, which allows at most 39.1%.

5. Top level
============

The top takes its size from the slice. The following table applies the
rules of the top floorplan to the same top netlist for three slice
outlines. The third is a lower and wider core of 544.32 um, with eight
rows under the column and the same starting utilization.

================================= ===================== ===================== =====================
Figure                            s07 slice             c01 slice             core 544.32 um high
================================= ===================== ===================== =====================
slice die (um)                    1,632.00 x 623.70     1,543.20 x 529.20     1,457.76 x 559.44
top die (um)                      3,329.76 x 1,598.94   3,152.16 x 1,425.06   2,981.28 x 1,500.66
ratio                             2.08                  2.21                  1.99
top die area (mm2)                5.32                  4.49                  4.47
gap between the FIFO pairs (um)   362.9                 185.3                 14.4
================================= ===================== ===================== =====================

The lower and wider slice gives the top a ratio of 2:1 but leaves the FIFO
halos 5.6 um into each other, with no room for the scan pins that stand in
the gap. The c01 slice keeps a gap of 185 um and saves 16% of the top's
die area, at a ratio of 2.21.

6. Open
=======

The compact outline routes without violations and has twice the setup
slack of the mainline, but it cannot replace the mainline while the
floorplan check holds each region to the utilization target. One of the
two utilization rules must give way first. The following was not run or
does not work yet:

* The whole sign-off was not run, so DRC, LVS, antennas, the power grid
  and static IR drop of the compact slice are unchecked.
* ``make ci-eq_slice`` cannot take ``compact.mk`` as its configuration,
  because the floorplan check reads the variables from the file's text and
  does not follow its include. The check was run by hand with a copy of
  the settings in ``build/compact/``.
* ``make grt-eq_slice`` stops at the congestion map when the global route
  has no overflow, because the router then writes no congestion report.
* The stamps of the slice stages hash ``compact.mk`` but not
  ``outline.py``, so an edit of the script does not rerun the floorplan.
* The top was not rebuilt with the compact slice, and no views of the
  slice were written.
