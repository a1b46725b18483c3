.. ==========================================================================
.. j02_power_2_2.rst : workload power of release 2.2
.. ==========================================================================

=====================================
j02: Workload Power of Release 2.2
=====================================

1. First sign-off of the slice
==============================

The first ``make -k signoff-2_2 SIGNOFF_ARGS=--record`` (commit 1bac609)
gave the slice every check but one:

.. code-block:: text

   FAIL  goals        1 of 2 items passed
           fail power_mw: 42.332 (at most 42.3)

The top's sign-off did not run, since it follows the slice. The slice of
release 2.0, analysed again with the same tools (``--only power``), reads
41.645 mW, and the RTL of the slice changed only in its ring node, its
crossing and one compare of the taps. Against it, the 2.2 slice held 911
more cells named ``remap`` and 578 more ``rebuffer`` cells, 0.99 mW
between them. They came from the repair on global routes, whose log named
the cause:

.. code-block:: text

   [INFO RSZ-9903] Rebuilt 376 cones of logic
   [INFO RSZ-0051] Resized 4427 instances: 3711 up, 0 up match, 716 down
   [INFO LPN-0116] The worst path runs from core_rst_n to
                   u_ring_node.snap_seq\[1\]$_DFFE_PP0P_/RESET_B, with slack -0.069.

The layout still read the 2.0 constraints, which leave ``test_mode`` free
and bound every path between the clocks by 6.666 ns. The core reset's path
through the ``test_mode`` bypass into the ring side's request channel then
looks like a crossing with an input delay of 3.5 ns, which no repair can
meet. Neither sign-off mode times that path there: the functional mode holds
``test_mode`` low, and the shift mode bounds it by the shift period
(run j01). The slice layout now reads the 2.2 constraints
(``flow/eq_slice/config_2_2.mk``), which hold ``test_mode`` low in the
layout's mode too. The repair on global routes then met at +0.045 ns, the
slice's power fell to 41.918 mW and its sign-off passed.

============================ ================= =================
Slice                        2.0 constraints   2.2 constraints
============================ ================= =================
global route, setup (ns)     -0.069            +0.045
``remap`` / ``rebuffer``     1,439 / 1,739     725 / 1,411
workload power (mW)          42.332            41.918
============================ ================= =================

2. Top
======

With the slice's power of its sign-off (41.918 mW), the top reads its own
logic at 27.42 mW on the first layout and 27.61 mW on the second, against
26.29 mW for the 2.0 top analysed again with the same tools, and so about
195.1 mW in all against the goal of 194.4 mW. By register groups against the 2.0 top, the fast averages take 0.39 mW
(164 flip-flops), the clock tree 0.33 to 0.58 mW more (7.33 and 7.57 mW
against 6.99 mW) and the combinational cells and repair buffers about
0.4 mW more. The feeder's start logic was made to stand still after the
start (its sums take the counts only until then, and ``C - D`` is clocked
until then only) between the two layouts, and the difference between them,
0.2 mW the other way, is the layout's own spread.

================================= ========= ========= =========
Top's own logic (mW)              2.0       2.2 first 2.2 second
================================= ========= ========= =========
total                             26.29     27.42     27.61
clock tree                        6.99      7.33      7.57
fast averages, flip-flops         -         0.40      0.39
================================= ========= ========= =========

The development run j03 gives the figure of record.
