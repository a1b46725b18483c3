.. ==========================================================================
.. r01_topmetal2_space_2_4.rst : TopMetal2 space of the 2.4 top
.. ==========================================================================

==========================================
r01: TopMetal2 Space of the 2.4 Top
==========================================

1. Finding
==========

A rule check of the 2.4 top of commit 849ab15, made outside the sign-off,
reported the kit's recommended rule TM2.bR 25 times: "Min. space beside a
line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um", at
(1601.28, 47.37), (1601.28, 110.48), (1601.28, 173.59) um and 22 more, in
``diveq_top``. The sign-off's rule check had passed the same stream (runs
q04 and m13).

2. Layout of 849ab15
====================

The 2.4 top of 849ab15 was built again in a worktree of that commit, with
the 2.4 slice of this session's build (whose DEF is the released one,
be9dba1c). Its routed DEF is the released one (19adfc0c, as in runs q04
and m13).

The power grid script draws each TopMetal2 pair as a ``VDD`` and a
``VSS`` strap 6.0 um wide and 3.0 um apart, across the whole die width of
3,202.56 um, 25 pairs at a pitch of 63.11 um. Merged, the stream's
TopMetal2 is exactly these 50 straps, ``VDD`` centred from y = 42.87 to
1,557.51 um and ``VSS`` from 51.87 to 1,566.51 um. Each pair therefore
breaks TM2.bR once, over the whole die width, and the centre of the space
between the straps of the lowest pair is (1601.28, 47.37) um.

3. The kit's rule deck
======================

The kit's rule deck, run by its own runner with the TopMetal2 table alone
(``--table=topmetal2``; its log says that the recommended rules are on
and that it executed TM2.a, TM2.b and TM2.bR), gave no marker of any of
the three rules on this stream. The deck derives the wide lines by an
opening of the layer and checks the separation of the layer against that
opening, as two layers. With the layout library's region operations on
the merged TopMetal2 of the same stream:

.. code-block:: text

   wide parts (opening by 2.5 um)                   50
   separation, layer against its opening, 5.0 um     0
   the same without the projection bound             0
   separation of the two straps of one pair,
     each as a layer of its own                      2
   space check of the layer, 5.0 um                 25

The separation of a layer against a region that overlaps it gives
nothing here, so the deck's rule cannot find two wide lines of the same
layer too close. The project's own check (``checks/topmetal2_rules.py``)
therefore measures the rule with a space check of the merged layer,
keeping the spaces with one edge on a wide part and a projection of more
than 50 um, with the rule's values and layer numbers read from the
kit's deck files. On the stream of 849ab15 it gives:

.. code-block:: text

   TopMetal2 polygons 50, wide parts 50, spaces under 5.0 um over the run 25
   markers 25 at (1601.28, 47.37), (1601.28, 110.48), (1601.28, 173.59) and 22 more
   TM2.bR: FAIL: 25 markers

which is the count and the places of the report. Its seven cases
(``make check-topmetal2-cases``) put the width, the space and the run of
the rule each on both sides of its bound: 6.0 and 5.01 um wide lines 3.0
um apart and 6.0 um lines 4.99 um apart give a marker; 6.0 um lines 5.0
um apart, 5.0 and 4.0 um lines 3.0 um apart and a run of 40 um give none.
The cases stopped a copy of the check without its test of the wide part
(at the 5.0 um lines) and one with the run's bound lowered (at the run of
40 um).

The 2.0 top, built in this session with its DEF unchanged (9fc312c3),
gives 25 markers too, at (1601.28, 28.47), (1601.28, 91.58), (1601.28,
154.69) um and 22 more. The 2.4 slice has no TopMetal2.

4. Change
=========

Two ways keep the straps within the rule: straps no wider than 5.0 um,
which sits on the rule's bound and raises each rail's resistance by a
sixth, or the straps of a pair 5.0 um apart at their width and pitch.
The second was taken: the setting ``tm2_pair_spacing`` (3.0 um by
default, so the layouts of 1.0 to 2.3 are unchanged) is 5.0 um in the
top's 2.4 settings (commit aeb096f). Each pair stays centred on the
horizontal channel and on the band, so ``VDD`` is centred from
y = 41.87 to 1,556.51 um and ``VSS`` 11 um above it.

The 2.4 top laid out anew from the floorplan (routed DEF 0081caae, 8
threads) gives:

.. code-block:: text

   TopMetal2 polygons 50, wide parts 50, spaces under 5.0 um over the run 0
   markers 0
   TM2.bR: PASS: 0 markers

Its global route ends with no edge over capacity (tightest area 97% of
what detailed routing can fill, against 98%), and after the ECO the
slow setup slack is +0.423 ns and the fast hold slack +0.101 ns, against
+0.357 and +0.100 ns on the layout of 849ab15. The placement came out
the same as that of 849ab15, cell for cell; after the clock stage 28 cells
differ, and the routed layout differs from the released one. What in the
clock stage follows the grid was not traced. The 2.0 slice (9c7cc59a), the
2.0 top (9fc312c3) and the 2.4 slice (be9dba1c) came out unchanged.
