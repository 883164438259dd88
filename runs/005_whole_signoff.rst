.. ===========================================================================
.. 005_whole_signoff.rst   First complete whole sign-off run
.. ===========================================================================

======================================
Run 005: first complete whole sign-off
======================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 6270bf9 with 8
cores. It rebuilt the layout from synthesis to GDS, which gave the same
figures as run 004, then ran the whole sign-off in both modes at the
slow, typical and fast corners, and then the project's own checks. The
sign-off part took 6,092 s and the whole target 108.5 minutes. Every
check ran to its end, and the command wrote 17 figures to
``runs/signoff.csv``.

The verdict was ``SIGNOFF FAIL``, and every failing item was a row of
``signoff/pending`` under which nothing failed any more. No item of the
design failed. DRC (590 rules of the kit's deck) found no marker, and LVS
found no open, short or port fault. Gate-level simulation passed every
run on the synthesized and the final netlist, so the mended testbench
holds on the netlists too. The project's own checks all passed, and each
failed on its bad input.

2. Failures
===========

The failing items are given in the following table. Each is a pending
row of an earlier run whose item now passes.

============================================  ==============================================
Item                                          Row that no longer matched a failure
============================================  ==============================================
``crossings:pending/unlisted/func``           1073 unlisted crossings (run 003)
``crossings:pending/qualified/*``             the FIFO entry named ``storage*``
``electrical:pending/port_buffers``           ``fabric_rst_n`` without a port buffer
``slack:pending/hold/shift/*``                shift-mode hold, -0.297 ns in run 003
``slack:pending/output_hold/shift/*``         ``scan_out[7]`` hold in shift mode
``gatesim:pending/...`` (3 rows)              unwritten snapshot words in two runs
``drc:pending/*``, ``goals:pending/*``        not reached in run 003
``levels:pending/*``, ``faults:pending/*``
``record:pending/*``
============================================  ==============================================

Some lines of the report::

    FAIL  slack        39 of 41 items passed, 266 s
            fail pending/hold/shift/*: nothing fails under the pending row batten_sqm:slack:hold/shift/*: remove the row
    PASS  lvs          13 of 13 items passed, 6080 s
            note: nothing fails under the pending row batten_sqm:lvs:run in signoff 1.6d: remove the row if its fault is mended
    FAIL  drc          3 of 4 items passed, 6092 s
            fail pending/*: nothing fails under the pending row batten_sqm:drc: remove the row
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    SIGNOFF FAIL batten_sqm (not signed off): 23 passed; failed: gatesim, crossings, drc, slack, electrical, levels, goals, faults, record; not applicable: frozen, rebuilt

3. Fix
======

Every row was removed from ``signoff/pending``, which is now empty. The
LVS row of run 003, marked as a fault of the command, was dropped too:
the command now runs LVS to its end on this GDS, which carries every kit
cell. Run 006 repeats the whole sign-off with the empty list and the
testbench of commit 3e8a784.

4. Figures
==========

The figures of this run are compared with those of run 003 in the
following table. Slack is the worst over the three corners unless a
corner is named.

==================================  ===================  ===================
Figure                              Run 003              Run 005
==================================  ===================  ===================
Setup, function, slow               +0.919 ns            +0.891 ns
Hold, function, fast                +0.056 ns            +0.044 ns
Setup, shift, slow                  +7.617 ns            +6.955 ns
Hold, shift, fast                   -0.184 ns            +0.043 ns
Hold, shift, slow                   -0.297 ns            +0.218 ns
Clock skew (sign-off)               not recorded         0.314 ns
Clock latency (sign-off)            not recorded         1.765 ns
Static IR drop, VDD                 passed               0.091 % (1.09 mV)
Power, workload, typical            not recorded         57.0 mW
Utilization (cells and macros)      59 %                 58.7 %
Lines and branches covered          passed               99.7 %, 98.7 %
Mutants caught (all, control)       passed               27/30, 18/20
DRC markers                         not reached          0
LVS                                 stopped in the tool  passed
==================================  ===================  ===================

The own checks of ``make signoff`` gave: scan shift through all 8 chains
(six of 725 flops and two of 724, 5,798 in all by the stitching report,
each shifted with a pattern of 1,450 bits), no unknown control output
after reset, core clock skew
0.486 ns and insertion 1.737 ns with all 12 SRAM clock pins on the tree,
idle ratio 10.1 % (4.111 mW over 40.528 mW), no clock slew limit in the
constraints, nothing on TopMetal2, and the floorplan check at the
floorplan (52 items) and on the placed design (70 items).

5. Not checked
==============

The kit's extra DRC rules are not run on a design of over 10,000 cells,
and the density rules were not checked, because fill is added at the
chip's top level. The SRAM macros are black boxes in DRC and LVS.
