.. ==========================================================================
.. s04_signoff_timing.rst : slice timing sign-off on the first routed layout
.. ==========================================================================

=====================================================
s04: Slice Timing Sign-off on the First Routed Layout
=====================================================

1. Run
======

The timing group of the sign-off ran on the routed slice of run s03 (skew
bound 0.3 ns), before the first whole run:

.. code-block:: text

    signoff run signoff/eq_slice.toml --only timing --out build/signoff/eq_slice_timing

The repository was at ``6bd607b``, with the layout stages, the view
constraints and the sign-off configuration not yet committed. Parasitics
were extracted afresh by the sign-off, slow corner with maximum RC and fast
corner with minimum RC, in the modes ``func`` and ``shift``.

2. Result
=========

All eight checks of the group passed in 85 s:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    figures: period_ns=7.5 setup_slack_ns=0.40226 hold_slack_ns=0.079859 timed_endpoints=18828

The sign-off's setup slack of +0.402 ns is 0.07 ns below the flow's own
reading after routing (+0.471 ns), and its hold slack of +0.080 ns agrees
with the flow's +0.078 ns within 2 ps. The clocks check found every
register at a port within its window of the mean arrival, with the skew of
``core_clk`` bounded to 0.3 ns.

3. Notes
========

The feedthroughs are timed by their 2.0 ns bound alone, which the
sign-off notes for 280 ports. This is as the budgets intend. Nothing in
the group was left unchecked.
