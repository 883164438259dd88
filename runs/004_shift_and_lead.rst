.. ===========================================================================
.. 004_shift_and_lead.rst   Shift hold, scan ends and SRAM clock lead
.. ===========================================================================

=========================================
Run 004: shift hold and SRAM clock lead
=========================================

1. Result
=========

The layout after the fixes below meets setup and hold at both corners in
function mode and hold in shift mode on the flow's own extraction. The
SRAM clock pins lead their own registers by 0.32 to 0.38 ns, and the core
clock spread is 0.49 ns. Global routing ended without overflow, and the
detailed route has no violation.

2. Causes and fixes
===================

The sign-off run of record 003 failed hold in shift mode. The flow repaired
hold in function mode only, where the paths between the two clocks are
false, but in shift mode both clocks come from the tester in phase and
every such path is timed. The fabric_clk tree arrives about 0.9 ns ahead
of core_clk, so paths from fabric_clk registers into core_clk ones missed
(the worst from the command FIFO's write pointer into its synchronizer, by
0.30 ns at the slow corner). A stage of its own now repairs hold with the
shift constraints after the clock tree, and an ECO round in shift mode
follows the one in function mode after routing.

The last chain ended at a fabric_clk flop, so ``scan_out[7]`` missed its
hold in shift mode (-0.12 ns) and the crossing check found a fabric_clk
register driving a port that is timed against core_clk. The chains now end
with 16 core_clk flops after the fabric_clk ones, behind a second lockup
latch, so every scan port meets a core_clk flop.

The port buffer of ``fabric_rst_n`` was taken out by a timing repair. Port
buffers are now kept from placement on.

The SRAM clock pins of record 002 led by 0.27 to 0.39 ns, because the
branch below each wrapper's gate was only about 0.2 ns deep. Buffers are
now put between the gate and its registers until the lead reaches its aim,
which delays those registers alone, and a choice that slows the branch by
loading the gate is refused.

3. Figures
==========

The flow's figures before and after the fixes are given in the following
table (slow corner unless marked). The sign-off command's own figures for
this layout, from a run of its timing, crossing and electrical checks
alone, which all passed, stand in record 003.

=================================  ================  ================
Figure                             record 002        this run
=================================  ================  ================
core_clk setup WNS                 +1.016 ns         +0.958 ns
core_clk hold WNS, fast            +0.063 ns         +0.060 ns
shift hold WNS, flow               not timed         +0.069 ns
SRAM clock lead                    0.27 to 0.39 ns   0.32 to 0.38 ns
core_clk spread                    0.559 ns          0.486 ns
core_clk latest arrival            2.02 ns           1.88 ns
global route overflow              1 track           0
router violations                  0                 0
lockup latches                     1                 2
=================================  ================  ================

4. Not checked
==============

The DRC deck, LVS and the other checks of a whole run were not run on this
layout when this record was written. The GDS now carries every cell of the
kit's library (record 003). The ECO rounds found nothing to repair in
either mode, so their repair path has not been exercised.
