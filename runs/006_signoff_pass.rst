.. ===========================================================================
.. 006_signoff_pass.rst   Whole sign-off run with an empty pending list
.. ===========================================================================

==================================
Run 006: whole sign-off, passed
==================================

1. Result
=========

``make signoff`` ran on commit 0557a4a with 8 cores, after run 005 had
shown that every failing item was a stale row of ``signoff/pending``. The
pending list was empty, and the testbench carried the stricter
fabric-reset check of commit 3e8a784. The layout was not rebuilt, since no
input of the flow had changed since run 005. The sign-off part took
6,433 s, and the verdict was::

    SIGNOFF PASS batten_sqm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The four checks that do not apply have nothing to judge: the
configuration freezes nothing and lists no rebuilt view, the design is
flat with no hardened block, and it lists no fault of its own. The
``record`` check held the run's 17 figures to those that run 005 wrote
into ``runs/signoff.csv``, and every one was equal.

2. Figures
==========

The main figures of the run are given in the following table.

==================================  ==========================================
Figure                              Run 006
==================================  ==========================================
Setup, function, slow               +0.891 ns
Setup, function, typical and fast   +2.284 ns, +2.574 ns
Hold, function, slow, typ, fast     +0.189 ns, +0.111 ns, +0.044 ns
Setup, shift, slow                  +6.955 ns
Hold, shift, slow, typ, fast        +0.218 ns, +0.121 ns, +0.043 ns
Clock skew, latency (sign-off)      0.314 ns, 1.765 ns
Port skew                           0.151 ns
Static IR drop, VDD                 0.091 % (1.09 mV)
Power, workload, typical            57.0 mW
Cells placed, utilization           36,359, 58.7 %
Lines and branches covered          99.7 %, 98.7 %
Mutants caught (all, control)       28/30, 17/20
Gate-level runs                     24 of 24 passed
DRC markers (590 rules)             0
LVS                                 passed (opens, shorts, ports, devices)
==================================  ==========================================

Some lines of the report::

    PASS  gatesim      24 of 24 items passed, 3376 s
    PASS  lvs          13 of 13 items passed, 6420 s
    PASS  drc          3 of 3 items passed, 6433 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s

3. Own checks
=============

The project's checks in ``make signoff`` passed on the same layout. The
scan shift passed through all 8 chains (six of 725 flops and two of 724,
5,798 in all by the stitching report, each shifted with a pattern of
1,450 bits), and no control output was unknown after reset. Core clock skew was 0.486 ns and insertion 1.737 ns
with all 12 SRAM clock pins on the tree. The idle ratio was 10.1 %
(4.111 mW over 40.528 mW of standard-cell power). The constraints set no
clock slew limit, nothing is drawn on TopMetal2, and the floorplan check
passed at the floorplan (52 items) and on the placed design (70 items).
Each of these checks then failed on its bad input, as it must.

4. Not checked
==============

The kit's extra DRC rules are not run on a design of over 10,000 cells,
and the density rules were not checked, because fill is added at the
chip's top level. The SRAM macros are black boxes in DRC and LVS. The
command's ``rtl`` check compared 227 of 19,679 points (multiplier partial
products) by 20,000 random cycles and not by proof. The project's own
equivalence proof of the placed netlist against the RTL is complete. The
equivalence checks hold ``scan_en`` at 0 and leave the scan outputs out.
