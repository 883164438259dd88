.. ===========================================================================
.. 018_compact_signoff.rst   Closure and sign-off of the compact derivative
.. ===========================================================================

=====================================================================
Runs 018 to 020: closure, sign-off and release of the compact layout
=====================================================================

1. Result
=========

The compact derivative ``batten_sqm_compact`` (release 2.0) met every
target of the block on its first layout, in arrangement D of record 017,
and was signed off. ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout (run 019) signed off 1.0, ECO 1 and the compact layout in turn,
and ``signoff run signoff/batten_sqm_compact.toml --release`` on the same
build (run 020) passed with nothing open.

Run 019 gave, in turn::

    SIGNOFF PASS batten_sqm: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm-eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS batten_sqm_compact: 30 passed; not applicable: frozen, levels, faults, record

and run 020::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS batten_sqm_compact: 31 passed; not applicable: frozen, levels, faults

The compact die is 1,862.88 x 1,330.56 um (2,478,674 um2, aspect 1.400),
17.7% below 1.0's 3,011,657 um2 and under the locked 2,490,000 um2.

2. Runs
=======

Run 018 is the compact layout's sign-off on the working build of this
record's commits, whose layout is the one that run 019 rebuilt (the same
final DEF, netlist and SPEF, section 6). Its first whole run failed only
``record``, since ``runs/signoff.csv`` held no row of the new
configuration yet (30 passed, 9 min 50 s). The second, with ``--record``,
gave ``SIGNOFF PASS batten_sqm_compact: 30 passed; not applicable: frozen,
levels, faults, record`` in 10 min 57 s, and ``--release`` on the same
build gave ``SIGNOFF PASS batten_sqm_compact: 31 passed; not applicable:
frozen, levels, faults``, with ``record`` 19 of 19, in 10 min 58 s.

Run 019 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ebca159 with an empty build folder. It rebuilt 1.0 to GDS and signed
it off, made ECO 1 on its final database and signed that off, then laid out
the compact derivative from the patched sources and signed it off. Each
sign-off counted only on its ``SIGNOFF PASS`` line, read by
scripts/signoff_verdict.py, whose own test with stand-in OPEN, PARTIAL and
failing verdicts ran first. Every own check passed on each layout and
failed on each bad input: on the compact layout the scan shift through the
eight chains (729 or 728 flops each, the 32 spare flops among them), the
bench from an all-ones start, the four-state run after reset, the clock
tree, the idle ratio, clock slew, TopMetal2, the floorplan check at the
floorplan, on the placed and on the final layout with its failing copies
(a turned macro, a spare cell in a pin-side strip, the compact floorplan
against 1.0's settings), and the read-in check of the 2.0 views with its
four failing cases. make ended with status 0 after 59 min 28 s. The rows
that it wrote to ``runs/signoff.csv`` for 1.0 and 1.1 are those of run 015
unchanged, and the 17 rows of ``batten_sqm_compact`` equal those of run
018.

Run 020 is ``signoff run signoff/batten_sqm_compact.toml --release`` on the
build of run 019 in the same clone, in 11 min 5 s. Its mutant check caught
29 of 30 and 17 of 20, with the survivors 5, 94, 97 and 101, as for 1.1.

3. Closure by class
===================

Each class of violation is given in the following table with the stage
that found it and what mended it, from the stage logs of the layout of run
019 (build/compact/flow/logs). Counts are endpoints, nets or markers as
the class has them.

=================================  ======================================  ==========================================
Class                              Found                                   Mended
=================================  ======================================  ==========================================
Setup, function mode               none after placement (+0.427 ns),       --
                                   the tree (+1.08 ns) or global routing
                                   (+1.12 ns)
Slew, capacitance and fanout       on the scan enable and the stitched     buffers: 517 at legal placement, 77 after
                                   chains, the tree and long nets          the tree, 778 on the global routes
Hold, function mode                837 endpoints after the tree, 174 on    941 hold buffers after the tree, 166 on
                                   the global routes (slow and fast        the global routes, each sized against both
                                   corners)                                corners
Hold, shift mode                   53 endpoints after the tree, worst      45 hold buffers (shift-hold stage)
                                   -0.16 ns
Antennas                           84 nets in the router's antenna pass    the router's layer jumps and the route
                                                                           stage's diodes; none left after the route
Router violations                  329 after the first pass, 13, 3, 1      the router's own passes; none left
Last violations on the routed      none: setup +1.128 ns and hold          nothing for the repair stage to do
database (scripted repair stage)   +0.070 ns in function mode, +6.814 ns
                                   and +0.071 ns in shift mode, 0 limit
                                   misses
DRC, LVS, IR drop (sign-off)       none                                    --
=================================  ======================================  ==========================================

No class needed a change of the floorplan, the settings or the scripts
after the spare-cell fix of record 017. The hold buffers follow the SRAM
clock lead and the scan neighbours, as in 1.0, whose route stage added 267
hold buffers (record 007).

4. Figures against 1.1
======================

The figures of 1.1 and 2.0 from the reports and own checks of run 019
(``python3 scripts/compare_releases.py``) are given in the following
table. Both share their sources, so the cells of synthesis are the same.

======================================  =================  =================
Figure                                  1.1 (run 019)      2.0 (run 019)
======================================  =================  =================
Verdict                                 PASS               PASS
Setup, func, slow (ns)                  +1.094             +1.138
Hold, func, slow (ns)                   +0.176             +0.189
Setup, func, typ (ns)                   +2.249             +2.115
Hold, func, typ (ns)                    +0.093             +0.129
Setup, func, fast (ns)                  +2.534             +2.479
Hold, func, fast (ns)                   +0.038             +0.057
Setup, shift, slow (ns)                 +7.263             +6.714
Hold, shift, slow (ns)                  +0.278             +0.189
Setup, shift, typ (ns)                  +7.577             +7.265
Hold, shift, typ (ns)                   +0.148             +0.140
Setup, shift, fast (ns)                 +7.744             +7.572
Hold, shift, fast (ns)                  +0.064             +0.074
Static drop, VDD                        0.113% (1.36 mV)   0.141% (1.69 mV)
Static drop, VSS                        0.076% (0.916 mV)  0.087% (1.04 mV)
Power, workload (mW)                    57.14              57.68
core_clk skew, SRAM pins included (ns)  0.534              0.487
core_clk insertion delay (ns)           1.833              1.687
Idle ratio                              9.34%              11.23%
Cells, synthesis                        28,502             28,502
Cells, placed                           36,292             36,633
Standard-cell area (um2)                654,356            660,257
Die (um)                                2053.44 x 1466.64  1862.88 x 1330.56
Die area (um2)                          3,011,657          2,478,674
Utilization of the core                 58.7%              71.9%
Wire length (um)                        2,305,072          2,180,851
DRC markers                             0                  0
======================================  =================  =================

The worst function-mode setup path of 2.0 is the fold loop's read data
into the write data of the other bank (``u_fold_ram0.read_data_q[0]`` to
``u_fold_ram1.write_data_q[19]``), and its worst hold is into
``u_fold_ram0``'s ``A_DIN[56]`` at the fast corner.

The idle ratio rose from 9.34% to 11.23%. The idle run's clock group rose
from 2.144 to 2.882 mW and its sequential group from 1.568 to 1.652 mW, in
the groups that the idle-power check now prints (run 019). ``make
compact-root-power`` walks the ungated ``core_clk`` tree, which toggles in
idle: it has 156 buffers for 33 clock gates and 490 other clock pins in
2.0, against 143 buffers for 33 gates and 458 pins in 1.1, and its
buffers take an estimated 2.093 mW against 1.629 mW at the typical corner
with the clocks' own activity. 26 of the 2.0 buffers drive spare flops
alone (0.197 mW), and the 416 spare cells take 0.082 mW in the idle run.
The rest of the rise comes from the new tree's longer ungated branches to
the clock gates in the smaller, denser core; it was not taken further,
since the ratio stays within its 15% target.

5. Views
========

The read-in check of the 2.0 views passed at each corner, for the block in
both modes and for a test top of two blocks, with the same tolerances as
for 1.0 (doc/integration.rst, section 8). Its timing comparison gave, in
run 019::

    mode   corner           check    sign-off      views     diff
    func   slow_1p08V_125C  setup      1.1376     1.0906  -0.0470
    func   fast_1p32V_m40C  hold       0.0571     0.0465  -0.0107
    handoff_timing: PASS within 0.1 ns of sign-off and 0.25 ns of the flat port timing

The clock arrivals at the reference pins are ``core_clk`` 1.579 to
1.745 ns and ``fabric_clk`` 1.050 to 1.160 ns at the slow corner. The
first read-in of the 2.0 views failed: its query for unannotated drivers
warned once for each of the 288 open spare gate outputs, which have no
net (doc/design_review.rst, D13). The query now skips pins without a net.

6. The 1.0 and 1.1 layouts
==========================

The shared scripts changed for the derivative (record 017, section 6), and
the read-in check's query changed for the open spare outputs. The final
1.0 and ECO layouts of run 019 were compared with those of run 015 (commit
0880a0b, from before every change) by ``python3 scripts/compare_builds.py``:
the DEF, netlist and SPEF of both are equal byte for byte and the GDS equal
in content. The compact layout of run 019 equals that of run 018's working
build in the same way, and the views of run 019 equal those committed in
views/2.0, which the ``rebuilt`` check also found.

7. Not checked
==============

As in record 013, section 7, for all three releases. ``make signoff`` was
seen to fail on an OPEN verdict line only with stand-in runs
(``make test-signoff-verdict``), since no item is listed. The walk of the
ungated tree (``make compact-root-power``) ran on the working build of run
018, whose layouts equal those of run 019.
