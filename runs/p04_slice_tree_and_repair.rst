.. ==========================================================================
.. p04_slice_tree_and_repair.rst : clock slew aim, repair margin and downsizing
.. ==========================================================================

=======================================================
p04: Slice Clock Slew Aim, Repair Margin and Downsizing
=======================================================

1. Cause
========

After run p02 the slice's clock tree draws 3.56 mW. The tree builder aims
its leaves at 84 ps at the registers, the libraries' pace, and builds 705
buffers in 15 to 19 levels, with its leaf clusters mostly at five or six of
the eight sinks that the fanout limit allows:

.. code-block:: text

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 83.6 ps at the registers
    [INFO CTS-0016]     Fanout distribution for the current clock = 1:4, 3:3, 4:45, 5:139, 6:125, 7:35, 8:124..

The repair margins (slew to 30% of the limit since run s10) and cells with
slack after the tree are the other implementation levers of p01.

2. Runs
=======

Each run is the RTL of p02 through the whole flow in a folder of its own,
with one setting changed, and the sign-off's power check on the routed
slice. Run r01 is the reference.

============ ================================== ======== ======== ======== ========= ==========
Run          Setting                            Power    Clock    Setup    Tree      Core skew
                                                (mW)     (mW)     (ns)     buffers   (ps)
============ ================================== ======== ======== ======== ========= ==========
r01          as 1.1                             35.77    3.56     +0.414   705       267
e1           repair slew to 50% of the limit    36.03    3.66     +0.559   646       246
e2           repair slew to 20% of the limit    36.26    3.77     +0.413   684       301
e3           leaves aim at 0.25 ns              34.97    2.71     +0.465   604       336
e4           leaves aim at 0.18 ns              35.08    2.94     +0.390   625       261
e5           e4, then power recovery by sizing  35.04    2.94     +0.170   625       261
============ ================================== ======== ======== ======== ========= ==========

A looser repair margin removed 110 buffers but slower edges cost more
internal power than the buffers saved, and a tighter one added 720 buffers;
the 30% of run s10 stays. A slower leaf aim fills the clusters (323 of the
leaves at eight sinks in e3) and takes 80 to 100 buffers and several levels
off the tree. At 0.25 ns the skew of 336 ps passed the slice's 0.3 ns bound,
which the top's flat skew budget needs; at 0.18 ns it stays at 261 ps. The
flip-flops' own power did not rise with the slower clock edges (12.64 against
12.72 mW). Sizing cells down with the spare slack gained 0.04 mW for 0.22 ns
of setup slack, and was dropped.

3. Change
=========

The slice of release 1.2 sets ``CTS_CLOCK_SLEW = 0.18`` in
``flow/eq_slice/config_1_2.mk``; the hook that passes it to the tree builder
is ``tools/cts_slew.tcl``. The top's tree is built by its own script and was
left as it is; its clock network is 4.18 mW after p02, and a like change
would be worth about 0.7 mW of the 160 mW of the top.
