.. ===========================================================================
.. 002_first_route.rst   Clock tree and first routed layout
.. ===========================================================================

=============================
Run 002: first routed layout
=============================

1. Result
=========

The first layout through clock tree, global and detailed routing met
setup and hold at both corners on extracted parasitics, with no router
violation and no antenna violation. The global route ended 1 track over
the adjusted capacity on 1 gcell edge, which still had free tracks, and
the detailed route was clean after its fifth iteration::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 276.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 5)
    [INFO ANT-0002] Found 0 net violations.

The layout was built twice, with 8 and with 4 threads, and the two differ
in detail (the tree, the repairs and the routes). The figures below are
those of the 4-thread build, which the sign-off run of record 003 judged.

Three trials on the way there decided the clock tree and the scan order.

2. Buffer distance of the tree
==============================

With a buffer distance of 100 um (raised to 151 um by the builder) the
core_clk tree reached 25 levels and 1,159 buffers, and its latency of 3.19
to 3.26 ns was over the 2.7-ns insertion target. Without a distance the
builder places its own repeaters and the tree has 10 to 11 levels.

3. SRAM clock pins
==================

The SRAM clock pins are held off the tree while it is built and then joined
to their own gate's branch. Joined directly to a branch net, one pin landed
on the output of its gate (sg13g2_slgcp_1), whose slew then slowed the 191
registers below it by 0.53 ns and raised the spread of core_clk to 1.10 ns.
Each pin now has a buffer of its own, whose input moves between the levels
of the branch and whose size is chosen with it. The lead of each SRAM clock
pin over its own registers was then 0.27 to 0.39 ns at the slow corner and
0.12 to 0.17 ns at the fast corner, so four pins fell short of 0.3 ns
(u_eye_ram1 A and B, u_fft_ram0 A and B, by up to 0.03 ns).

4. Scan input on a crossing bound
=================================

The first chain began at a fabric_clk flop, so ``scan_in[0]`` fell under the
8-ns core-to-fabric bound, which counts the 5-ns port budget from the mean
clock arrival (2.1 ns). The 0.9 ns that was left did not reach across the
die, and the path missed by 0.33 ns after repair. The chains now take the
core_clk flops first, so only the last chain crosses domains, inside the
block, through its lockup latch.

5. Figures
==========

The spread is the difference between the earliest and the latest clock
arrival over every register and SRAM clock pin of core_clk, which the
0.6-ns skew target bounds. The effect of each change after the clock tree,
at the slow corner on placement estimates, is given in the following table.

=================================  =============  ===============  ===========
Trial                              latency (ns)   spread (ns)      WNS (ns)
=================================  =============  ===============  ===========
buffer distance 100 um             3.19 to 3.26   not measured     not run
no buffer distance                 1.99 to 2.07   0.55             -0.33
SRAM pin on branch net             1.46 to 2.56   1.10             +1.03
SRAM pin on its own buffer         1.61 to 2.08   0.48             +1.10
=================================  =============  ===============  ===========

The routed layout, on extracted parasitics, is given in the following
table.

==========  =======  ==========  ==========  ==========  ============
Corner      Check    core_clk    fabric_clk  TNS         spread
==========  =======  ==========  ==========  ==========  ============
slow        setup    +1.016 ns   +2.795 ns   0           0.559 ns
slow        hold     +0.167 ns   +0.357 ns   0
fast        setup    +2.488 ns   +3.930 ns   0           0.216 ns
fast        hold     +0.063 ns   +0.116 ns   0
==========  =======  ==========  ==========  ==========  ============

6. Not checked
==============

The slack above is the flow's own, in function mode, from one set of
extraction rules at both corners. The typical corner and the shift mode
were first judged in the sign-off run (record 003). The latest core_clk
arrival is 2.02 ns against the 2.7-ns insertion target. The ECO stage found
nothing to repair and was not exercised.
