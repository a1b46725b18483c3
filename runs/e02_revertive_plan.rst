.. ==========================================================================
.. e02_revertive_plan.rst : timing plan of the release 1.4 change
.. ==========================================================================

=====================================================
e02: Timing Plan of the Release 1.4 Change on Spares
=====================================================

1. Where the change lands
=========================

Release 1.4 changes the start condition of both carriers in the switch
controller, the read data of ``CTRL`` and ``ID`` in the ring node, and adds
four ``CTRL`` bits and their four core copies. On the routed 1.3 top the
change is made at seven existing nets, each found by the function that it
carries in the released RTL and proved equal to it (``eco/metal/rectify.py``,
``eco/metal/revertive/points.json``). The following table lists them with
their timing on the routed 1.3 top, slow corner, functional mode
(``net_timing.tsv`` of ``make metal-timing``).

=========== ================================= ======== ======== ==========================
Net         Signal of the 1.2 RTL             Arrival  Slack    New function
=========== ================================= ======== ======== ==========================
net3939     start of carrier 0                7.542 ns 1.226 ns ``(old & (pending0 | ~lockout0)) | revert term``
_02231_     decide && start of carrier 1      7.507 ns 1.066 ns the same with decide
_06639_     read data bit 0 (``ID``)          4.436 ns 35.7 ns  ``old | address0``
_06670_ to  read data bits 2 to 5 (``CTRL``)  4.2 to   35.7 to  ``old | (address1 & ctrlN)``
_06707_                                       4.5 ns   35.9 ns
=========== ================================= ======== ======== ==========================

The start of carrier 1 has no net of its own in the 1.3 netlist, so the
change takes ``decide && start`` there. Carrier 0's ``decide && start`` is
built from ``start`` in the layout, so rewiring ``start`` covers both. The
two start nets have 1.1 to 1.2 ns of slack, which is what the change may
spend on two gates and their wires.

2. Budget and mapping
=====================

The new functions are synthesized in the spare kinds against a budget taken
from these figures: every input arrives as late as it does in the layout,
and each output is due when the rewired net's loads needed it. Synthesis
puts the late start and convergence terms into the last two gates and
builds the revertive term from the registers ahead of them (26 gates,
0.935 ns of slack without wires). The new registers' inputs are copied from
the spare-kind synthesis of the release RTL (9 gates). The mapping weights
each net by the time its late input has to its output, up to ten times for
less than 1 ns, so the gates on the start paths take spares of islands 06
and 08, 23 to 35 um from carrier 0's start net and 123 to 128 um from
carrier 1's (island 08 is the nearest to it), and the
ring-domain gates take what is left.

3. Plan before any route
========================

``make metal-plan`` applies the mapping to the routed 1.3 top and times it
with wires estimated from placement, beside the same estimate of the 1.3
top. The rule of the floorplan, section 11.3, asks for this where a path
has less than 0.5 ns of slack after the change.

.. code-block:: text

    Start, placement wires: worst slack max 0.483
    Spares used: 42
    Plan, placement wires: worst slack max 0.333
    Of those, under 0.5 ns: 14
    Worst moved endpoint: u_switch_ctrl.g_carrier[1].k[0]$_DFFE_PP0P_/D, 1.117421 ns before, 0.333 ns planned

The 14 endpoints under 0.5 ns are the 16-bit force timer of carrier 0 and
k of carrier 1, all behind the two start nets. The plan was taken to
layout, whose first route read +0.319 ns (run e03), and the sign-off's
figures are those of run e03 and of the closing run.

4. Not checked by the plan
==========================

The plan estimates wires from placement on both sides, so it gives the
change's cost at each endpoint rather than the sign-off's figure. The
estimate moved 1,121 endpoints by more than 5 ps, most of them by a few
picoseconds where the new gates load existing nets. Hold is not planned;
the first route reads it.
