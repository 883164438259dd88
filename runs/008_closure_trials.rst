.. ===========================================================================
.. 008_closure_trials.rst   Whole trial runs on the changed layout
.. ===========================================================================

==============================================
Runs 008 and 009: whole trials after closure
==============================================

1. Result
=========

Two whole ``make signoff`` runs, without ``--record``, judged the layout
after the changes of the closure review: the front end in the west column
(run 007), the scan outputs held at 0 in function mode, the GDS merged by
KLayout, the checks from an all-ones start, and the read-in of the
hand-off views. Run 008 (commit f4c7b16) found the core clock skew over
its limit. Run 009 (commit d8b190c) passed every check of the sign-off
command that its own figures decide, and every own check but one. Each
whole run took 22 minutes on 8 threads, against about two hours for runs
005 and 006. The sign-off command's own steps account for the difference.
DRC (590 rules, 0 markers) and LVS passed on the KLayout GDS in both.

Before these runs, the layout of run 006 was rebuilt with the router's own
commands behind the hook procedures of ``tools/`` and with the GDS merged
by KLayout. The final timing table was the same line for line, and the
merged GDS held the same cells, instances, top-level shapes and pin labels
as the router's own GDS of the same DEF, compared layer by layer.

2. Quick runs before them
=========================

``--only slack,electrical,timing`` on the first layout with the scan
output gate (commit 73f8f4e) failed two items::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.50696 ns (at most 0.5), u_fft_ram1.write_data_q[19]$_DFF_P_/CLK at 2.274, mean 1.767; 1 of 41 port registers over

The AND gate had taken the place of the port buffer, and chain 1 began on
an SRAM wrapper's write-data register, whose branch runs late for the SRAM
clock lead. The gate now drives the port buffer, and no chain begins or
ends on an SRAM pin register or on a synchronizer's first stage (commit
f4c7b16). The quick run then passed.

3. Run 008
==========

The sign-off command failed only its ``record`` check, whose figures were
still those of run 005 (setup 1.122 ns recorded as 0.891). The own clock
tree check failed::

    check_clock_tree: PASS core_clk/insertion (2.032 ns, limit 2.700 ns)
    check_clock_tree: FAIL core_clk/skew (0.805 ns, limit 0.600 ns)

The earliest sink was ``u_fold_ram1``'s ``A_CLK`` at 1.228 ns and the
latest the write-data registers of ``u_fft_ram1`` at 2.032 ns. The FFT
wrapper's clock gate (sg13g2_slgcp_1) sat 450 um from its macro's clock
pins and drove both pins' buffers over that wire, so its output came
0.41 ns after its input and the whole branch ran late. Its registers then
took a delay buffer to keep the SRAM lead, which made them later still.
The lead buffers now stand beside the gate, which took the skew to
0.677 ns. The fold, snapshot and Welch branches, whose SRAM pins still
came early, are now delayed as a whole by buffers ahead of their gates
until the SRAM pins arrive no more than 0.47 ns before the latest register
(placement estimate). The skew was then 0.534 ns. The before-and-after
figures are given in the following table.

=============================  ===============  ===============  ===============
Figure                         Run 008          Lead buffers     Run 009
                                                beside the gate
=============================  ===============  ===============  ===============
core_clk skew, SRAM pins in    0.805 ns         0.677 ns         0.534 ns
core_clk insertion delay       2.032 ns         1.830 ns         1.833 ns
Branches delayed ahead of      0                0                4 (fold twice,
their gate                                                       snapshot, Welch)
Setup, slow (sign-off)         +1.122 ns        not run          +1.122 ns
Hold, worst (sign-off)         +0.048 ns        not run          +0.038 ns
=============================  ===============  ===============  ===============

4. Run 009
==========

The sign-off command failed ``rebuilt`` and ``record``::

    fail views/batten_sqm.lef: differs from build/handoff/batten_sqm.lef
    fail setup_slack_ns: 1.122, recorded as 0.89075 (within 0.167)

The committed views were those of the layout before the clock change, and
were written again by ``make release-views``. The record is renewed by the
next run with ``--record``. The own floorplan check failed on every
chain::

    check_floorplan: FAIL chain/0 (725 flops to no scan output, 0 domain crossings, 0 lockup latches)

Its trace of a chain passed only through buffers, and stopped at the new
scan output gate. It now passes through that gate too (commit d99c474),
and passed 70 items on the placed layout of run 009. Every other own check
passed, and each failed on its bad input: the scan shift, the twelve bench
runs from all ones, the four-state check on the final netlist with every
output known (``scan_out 00000000``), the idle ratio (9.3%), the clock
slew and TopMetal2 checks, and the read-in of the hand-off views.

5. Not checked
==============

Neither run recorded its figures. Both ran in a clone of the repository
whose build folder was copied from an earlier build, so the rebuild from
an empty folder is left to the next run.
