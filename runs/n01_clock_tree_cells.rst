.. ==========================================================================
.. n01_clock_tree_cells.rst : clock tree cells of the top
.. ==========================================================================

=======================================
n01: Clock Tree Cells of the Top
=======================================

1. Cause
========

The top of release 2.2 read 195.28 mW of workload power against the goal
of 194.4 mW (run j03), with 27.61 mW in its own cells. Sorted by instance,
the sign-off's power table of j03 gave 7.18 mW to the 882 buffers of the
clock trees, and 3.98 mW of that to 566 ``sg13g2_buf_16``, although the
trees' cell list names ``sg13g2_buf_8``, ``sg13g2_buf_4`` and
``sg13g2_buf_2`` only. Of the 566, 421 drove sink clusters of 6.9 flip-flops
on average, and 61 were the roots of the gated trees. The tree builder
picks the cells of the cluster drivers and of the roots from the library
when the script names none, and it took the largest buffer:

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a
   slew of 83.6 ps at the registers (...) and drive 8 pin(s) at most
   (-sink_clustering_size).

Naming the cluster buffers alone (``-sink_clustering_buffer``) changed 21
of the 566. Keeping cells out of the trees with ``set_dont_use`` for the
two tree calls of ``flow/diveq_top/clock_2_0.tcl`` does change them, and
the roots then take the cell that the settings name.

2. Runs
=======

Each try took the placed 2.2 top of j03 (same netlist, same placement) at
8 threads through the clock, route and ECO stages, with the settings file
naming the cells. The power is the sign-off command's own, ``signoff run
--only power`` on a copy of the 2.2 configuration that named the try's
DEF, at commit e797e1a with the script change uncommitted.

============================== =========== ============= =============
Figure                         2.2 (j03)   a: no buf_16  b: no buf_16,
                                                         buf_8
============================== =========== ============= =============
``sg13g2_buf_16`` in the trees 566         0             0
workload power (mW)            195.28      193.83        192.52
setup after the ECO (ns)       +0.216      +0.214        +0.255
hold after the ECO, fast (ns)  +0.101      +0.101        +0.101
core_clk tree latency (ns)     0.41-2.36   0.52-2.44     0.86-2.81
============================== =========== ============= =============

Try b keeps the leaves at ``sg13g2_buf_4`` and ``sg13g2_buf_2``, with
about 130 more buffers than a (1,042 against 912), and lowers the top's own power by 2.8 mW.
The later tree start leaves the slices' insertion delay of about 2.4 ns
as the longest branch, so the skew that the flat timing check sees does
not grow from it. Release 2.3 takes b (``flow/diveq_top/settings_2_3.tcl``).
The script reads the settings only where they name the cells, and the
routed DEFs of the 2.0 and 2.2 tops came out unchanged with it (9fc312c3
and 0f6379dc).

3. Not checked
==============

The tries were not signed off as a whole: the power check and the
flow's own timing only. The 2.3 top's figures are those of its own
development run.
