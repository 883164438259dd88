.. ===========================================================================
.. 025_lp_signoff.rst   Layout, sign-off and release of 2.2
.. ===========================================================================

============================================================
Runs 025 to 027: layout, sign-off and release of 2.2
============================================================

1. Result
=========

Release 2.2 (doc/specification.rst, section 16) is version 3 with the
clock-gate patch, laid out anew in the 2.0 outline. It meets every power
target: the idle standard-cell power falls from 4.628 to 2.161 mW (53%
less, target 30%), the workload's from 41.192 to 37.931 mW (7.9% less,
target 5%), and ``power_mw`` of the sign-off run from 57.68 to 53.92.
The worst function-mode setup slack at the slow corner is +1.067 ns,
above the +0.30-ns floor. Run 025 is the trial layouts and sign-offs on
the working build, run 026 the clean ``make signoff
SIGNOFF_FLAGS=--record`` of five layouts (section 7), and run 027 the
release run of ``signoff/batten_sqm_compact_lp.toml`` on run 026's build.

2. Trial layouts
================

Five trial layouts of run 025 led to the settings of 2.2. Each was read
at its tree report (SRAM leads, branch balance), its timing report and
the clock-tree check, and the trials that reached sign-off at its
report. The following table gives what each showed and what the next one
changed.

=====  =============================================  =============================================
Trial  Seen                                           Change in the next
=====  =============================================  =============================================
t1     Idle 2.184 mW, workload 38.006 mW,             Pins from the 2.1 LEF (``pin_places``). One
       ``power_mw`` 54.917. 116 of 125 pins placed    further lead step below the short pin.
       elsewhere than in 2.0. Lead of
       ``u_fft_ram0`` 0.235 ns, under the window.
       Sign-off failed ``constrained``: 32 shift
       paths out of the spare flops untimed.
t2     Pins equal to 2.1's. Leads 0.342 to 0.462      Branch balance aim 0.40 ns.
       ns, skew 0.624 ns, over the 0.6-ns limit.
t3     Skew 0.580 ns, leads 0.344 to 0.457 ns.        Spare gate enable on ``test_mode``, test
                                                      enable tied low (review P7), and
                                                      constraints/test_mode.sdc (P9).
t4     The placement moved with the spare gate: the   Pin buffers chosen first by a lead inside
       lead step on ``u_fft_ram0`` took its longest   the window, and the branch may slow by
       lead to 0.539 ns and was undone, leaving       0.12 ns for it.
       0.29 ns at the placement estimate.
t5     Skew 0.557 ns, insertion 1.958 ns, leads       None: taken as 2.2.
       0.354 to 0.468 ns, setup +1.058 ns at the
       layout's own timing. Sign-off passed every
       check but ``record``.
=====  =============================================  =============================================

The t5 sign-off on the working build (run 025) ended as follows::

    PASS  constrained  19 of 19 items passed, 310 s
    figures: ... power_mw=53.915 period_ns=8.333 setup_slack_ns=1.0666 hold_slack_ns=0.056076 ...
    SIGNOFF FAIL batten_sqm_compact-lp (not signed off): 30 passed; failed: record

``record`` failed only because ``runs/signoff.csv`` had no row of the new
configuration, which run 026 wrote.

3. Power by group and unit
==========================

The idle and workload powers of 2.1 (run 024) and of the t5 layout, which
run 026 rebuilt file for file (section 7), are given in the following
table, from ``make power-units`` on each layout's final netlist with its
own bench (mW).

=============  ========  ========  ========  ========
Group          2.1 idle  2.2 idle  2.1 work  2.2 work
=============  ========  ========  ========  ========
Clock          2.884     1.231     12.327    9.786
Sequential     1.652     0.843     20.079    19.381
Combinational  0.092     0.087     8.786     8.764
Total          4.628     2.161     41.192    37.931
=============  ========  ========  ========  ========

The rows that moved most are given in the following table (mW).

==================================  ========  ========  ========  ========
Row                                 2.1 idle  2.2 idle  2.1 work  2.2 work
==================================  ========  ========  ========  ========
Ungated core tree, trunk            1.224     0.387     1.224     0.387
Ungated core tree, ``u_packet``     0.459     0.167     0.459     0.167
Ungated core tree, spare flops      0.197     0.005     0.197     0.005
``u_packet`` registers and logic    1.237     0.680     1.384     0.881
``u_control`` registers and logic   0.356     0.167     0.357     0.170
Spare cells                         0.091     0.002     0.097     0.014
``fabric_clk`` tree                 0.701     0.480     0.701     0.480
Gated branches of the five units    0.000     0.000     7.781     7.044
Hold buffers                        0.002     0.001     0.412     0.301
Repair buffers                      0.009     0.010     2.061     2.204
==================================  ========  ========  ========  ========

The ungated ``core_clk`` tree now has 38 buffers (0.627 mW), 139 register
clock pins and 12 gates, against 156 buffers (2.095 mW), 490 registers and
33 gates in 2.1. Of the registers that stay on it, 113 are in
``u_packet`` (the synchronizers, the FIFO pointers, the decoder's phase and
status, the dump sequencer's pipeline and counts) and 22 in ``u_control``.
The gated branches of the five units are about as large as in 2.1 behind
their unit gates. The ``fabric_clk`` tree fell with the new tree of the
command FIFO, and the repair buffers grew by 0.14 mW with the new
placement. The idle ratio is 5.70% (2.161 over 37.931 mW).

4. Closure by class
===================

The figures of the clock tree, the hold buffers and the worst paths of
2.2 beside 2.1's are given in the following table, from run 026's own
checks and sign-off reports (2.1: run 022).

=======================================  ======================  ======================
Figure                                   2.1                     2.2
=======================================  ======================  ======================
``core_clk`` skew, SRAM pins included    0.487 ns                0.557 ns
``core_clk`` insertion delay             1.687 ns                1.958 ns
SRAM clock lead over its registers       0.328 to 0.395 ns       0.354 to 0.468 ns
Clock gates (both clocks)                49                      60, the spare gate too
Hold buffers on SRAM pins                814                     743
Hold buffers between scan neighbours     208                     190
Other hold buffers                       139                     172
Worst setup, func, slow                  +1.104 ns, field[3] to  +1.067 ns, fold_ram1
                                         ``dump_active``         read to ``read_data_q``
Worst hold, func, fast                   +0.057 ns               +0.056 ns
=======================================  ======================  ======================

The lead of 2.1 was read with the clock-tree check's new lead report on
run 022's layout, which is reported there and judged only for 2.2.
Hold repair is the 2.0 repair: no delay cell was taken off an SRAM input
(review P2), and the 743 buffers on SRAM pins follow the new tree. Of the
SRAM data and address pins, 211 of 480 ``DIN``, 219 of 480 ``BM`` and 45 of
104 ``ADDR`` pins are driven by a hold buffer in 2.2, against 235, 216 and
48 in 2.1, from the final DEF files.

5. Left out
===========

Downsizing on paths with slack above the floor and operand isolation of
the transform and wipe-off datapaths were not tried: the targets were met
by the clock gates alone, with 0.9 mW of margin on the workload target,
and each would touch the timing of every stage against the floor and the
hold margins. No change for fewer hold buffers between scan neighbours
was made; they fell from 208 to 190 with the new tree.

6. Views
========

``make lp-release-views`` wrote views/2.2 from the t5 layout. The LEF
equals 2.1's in size, pins, shapes, layers and obstructions
(scripts/compare_lef_pins.py, ``make lp-check-pins``), and differs only in
the pins' antenna figures, which follow the new routing. The Liberty
views time the new tree (doc/integration.rst, section 12).

7. Runs 026 and 027
===================

Run 026 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 912c45e with an empty build folder. It gave, in turn::

    SIGNOFF PASS batten_sqm: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm-eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS batten_sqm_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm_compact-eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS batten_sqm_compact-lp: 30 passed; not applicable: frozen, levels, faults, record

The final DEF, netlist and SPEF of 1.0, 1.1, 2.0 and 2.1 are byte-equal
to run 022's and their GDS equal in content, and 2.2's equal the t5
layout of the working build (scripts/compare_builds.py). ``--record``
added the rows of ``batten_sqm_compact-lp`` to ``runs/signoff.csv`` and
left the others as they were. The 2.2 figures of run 026 are those of the
t5 sign-off: setup +1.0666 ns, hold +0.056076 ns (shift, fast),
``power_mw`` 53.915, cell area 656,606 um2, wire length 2,122,660 um.
Every own check passed on each layout, and each failed on its bad input.
The run took 148 min 20 s.

Run 027 is ``signoff run signoff/batten_sqm_compact_lp.toml --release`` on
run 026's build, with the ``runs/signoff.csv`` that run 026 wrote. It took
12 min 18 s and ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS batten_sqm_compact-lp: 31 passed; not applicable: frozen, levels, faults

The kit's extra DRC rules were not run, as for every release of over
10,000 cells.

8. Not checked
==============

The power figures are at the typical corner only, as in the idle-power
check. Downsizing and operand isolation were not tried (section 5).
