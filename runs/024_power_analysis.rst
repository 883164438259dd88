.. ===========================================================================
.. 024_power_analysis.rst   Power of release 2.1 by group and unit
.. ===========================================================================

=======================================================
Run 024: standard-cell power of release 2.1 by cause
=======================================================

1. Result
=========

Release 2.2 must lower the standard-cell power of release 2.1 (version 3,
compact outline) to at most 3.24 mW in the idle run and 39.13 mW in the
workload run. Before any change was chosen, the final routed layout of
2.1 from the clean sign-off run 022 was measured by group and by unit
with the same gate-level runs, power window and typical corner as the
idle-power check. The totals equal those of run 022 to the last printed
digit.

=========================  ================  ================
Run                        Run 022 (mW)      Run 024 (mW)
=========================  ================  ================
Idle, standard cells       4.628             4.628
Workload, standard cells   41.192            41.192
Workload, macros           29.043            29.043
=========================  ================  ================

In idle, 2.095 mW (45%) is taken by the buffers of the ungated
``core_clk`` tree and 1.19 mW by the 455 registers of ``u_packet`` and
``u_control`` on that tree. The candidates listed in section 5 can reach
the idle target only if the fine gates of candidate (b) stay closed for
nearly the whole idle window. In the workload run they reach the 2.062 mW
needed only with candidates (b) and (e) at bounds that they cannot
reach, so the workload target needs savings in the gated branches, the
repair buffers or the datapaths as well.

2. Run
======

Run 024 used the new make include ``scripts/power.mk`` on the final layout
of 2.1 from the build of run 022, in the build folder
``/var/cache/batten-sqm/lp_power``::

    make -j2 -f Makefile -f scripts/power.mk power-units \
        POWER_UNITS_DIR=/var/cache/batten-sqm/lp_power/2.1 \
        POWER_UNITS_LAYOUT=/var/cache/batten-sqm/final5_build/eco2/flow/final/batten_sqm \
        POWER_UNITS_BENCH="/var/cache/batten-sqm/final5_build/eco2/src/tb/sqm_axis_check.sv \
                           /var/cache/batten-sqm/final5_build/eco2/src/tb/sqm_tb.sv"

It runs the version 3 bench on the final netlist ``batten_sqm.v``, as
``eco2-checks`` does for the idle-power check (``POWER_NETLIST`` is left at
its default, the final netlist, in ``eco/eco2.mk``), with ``+test=idle``
and ``+test=workload``, four threads each, side by side. The power script
``scripts/power_units.tcl`` then reads the DEF and SPEF at the typical
corner with the function-mode constraints and propagated clocks, and the
dump of scope ``sqm_tb/dut`` between the bench's ``FIGURE power_from_ns``
and ``power_to_ns`` lines (4,038 to 190,059 ns in idle, 41,849 to
229,769 ns in the workload run). Every one of the 130,537 pins took its
activity from the dump in both runs. The reports are ``idle_units.txt``
and ``workload_units.txt`` in that folder, and ``python3
scripts/power_table.py A B`` prints two such reports side by side with
their differences.

Each instance is put in a group by the power report's own rule (clock when
every output carries a clock, else sequential when the cell has state,
else combinational), and in one row as follows:

* Cells named after a unit (registers, clock gates, the SRAM wrappers'
  cells) stay in that unit. The eight SRAM wrappers have rows of their
  own. ``u_core_reset_sync`` and ``u_fabric_reset_sync`` form
  ``reset_sync``, and ``spare_*`` forms ``spare``.
* Clock-tree cells are found by a walk from the ``core_clk`` and
  ``fabric_clk`` ports through buffers and inverters. Up to the first clock
  gate or register they form the ungated tree, and each such buffer goes to
  the unit whose gates and registers it feeds, counting an SRAM wrapper
  with its unit, or to ``trunk`` when it feeds several. Behind a gate they
  go to the gate's unit. This covers the tree builder's ``clkbuf_*``
  cells, the SRAM lead buffers (``*_lead*``), the gate balance buffers
  (``*_balance_*``) and the lead delay buffers (``*_delay_*``).
* Hold buffers (``hold*``), repair buffers (``rebuffer*``, ``fanout*``,
  ``load_slew*``, ``max_cap*``), port buffers (``input*``, ``output*``,
  ``scan_in_buffer_*``, ``scan_out_gate_*``) and the scan lock-up latches
  keep rows of their own.
* The flat cells of synthesis and remapping (``_NNNNN_``, ``remap*``) take
  the unit that holds most of their load pins, solved backwards from the
  named registers, through other flat cells and buffers. Those whose loads
  are mostly output ports, such as the eight ``scan_out`` buffers
  (``_45845_`` to ``_45852_``), join the port buffers.

The rows add up to the report's group totals within rounding, and the
script stops with an error when they do not (0.5% of the standard-cell
total), when a number or report section cannot be read, or when the dump
annotates fewer than 99% of the pins.

3. Power by group and unit
==========================

The following table gives the standard-cell power of 2.1 in mW by unit,
idle then workload, from ``idle_units.txt`` and ``workload_units.txt`` of
run 024. Clock-tree rows follow the units.

=======================  ======  ======  ======  ======  ======  ======  ======  ======
Row                      Idle                            Workload
-----------------------  ------------------------------  ------------------------------
mW                       clock   seq.    comb.   total   clock   seq.    comb.   total
=======================  ======  ======  ======  ======  ======  ======  ======  ======
``u_control``            0.000   0.347   0.008   0.356   0.000   0.348   0.008   0.357
``u_packet``             0.055   1.167   0.015   1.237   0.057   1.259   0.069   1.384
``u_input``              0.002   0.041   0.000   0.043   0.005   0.195   0.000   0.200
``u_code_nco``           0.002   0.000   0.000   0.002   0.006   0.823   0.056   0.885
``u_wipeoff``            0.002   0.000   0.000   0.003   0.005   2.776   2.095   4.877
``u_fold``               0.002   0.000   0.000   0.002   0.008   2.912   1.005   3.925
``u_eye``                0.002   0.000   0.000   0.002   0.007   1.317   0.096   1.421
``u_snapshot``           0.002   0.000   0.000   0.002   0.004   0.150   0.006   0.160
``u_transform``          0.002   0.001   0.001   0.003   0.008   5.107   2.621   7.736
``u_welch``              0.002   0.000   0.000   0.002   0.006   0.517   0.010   0.534
``u_fold_ram0``          0.002   0.000   0.000   0.002   0.006   1.144   0.153   1.303
``u_fold_ram1``          0.002   0.000   0.000   0.002   0.006   0.889   0.010   0.905
``u_eye_ram0``           0.002   0.000   0.000   0.002   0.007   0.418   0.027   0.452
``u_eye_ram1``           0.002   0.000   0.000   0.002   0.006   0.349   0.058   0.414
``u_fft_ram0``           0.002   0.000   0.000   0.002   0.006   0.428   0.001   0.435
``u_fft_ram1``           0.002   0.000   0.000   0.002   0.005   0.422   0.000   0.428
``u_snapshot_ram``       0.002   0.000   0.000   0.002   0.005   0.417   0.028   0.451
``u_welch_ram``          0.002   0.000   0.000   0.002   0.005   0.493   0.018   0.517
``reset_sync``           0.000   0.010   0.000   0.010   0.000   0.010   0.000   0.010
``spare``                0.000   0.082   0.009   0.091   0.000   0.097   0.000   0.097
Scan lock-up latches     0.000   0.002   0.000   0.002   0.000   0.006   0.000   0.006
Tree, ungated, core      2.095   0.000   0.000   2.095   2.095   0.000   0.000   2.095
Tree, ``fabric_clk``     0.701   0.000   0.000   0.701   0.701   0.000   0.000   0.701
Tree, gated              0.004   0.000   0.000   0.004   9.380   0.000   0.000   9.380
Hold buffers             0.000   0.000   0.002   0.002   0.000   0.000   0.412   0.412
Repair buffers           0.000   0.000   0.009   0.009   0.000   0.000   2.061   2.061
Port buffers             0.000   0.000   0.046   0.046   0.000   0.000   0.048   0.048
Sum of the rows          2.884   1.652   0.092   4.628   12.327  20.079  8.786   41.192
``report_power``         2.884   1.652   0.092   4.628   12.327  20.079  8.786   41.192
=======================  ======  ======  ======  ======  ======  ======  ======  ======

The unit rows' clock column is their clock gates. In idle every unit
behind a gate is stopped, and the power is in ``u_packet``, ``u_control``
and the two ungated trees. The gated tree of the workload run is divided
by the unit of its gate as follows (mW): ``u_transform`` 3.277, ``u_fold``
2.173, ``u_eye`` 1.217, ``u_wipeoff`` 1.073, ``u_welch`` 0.762,
``u_code_nco`` 0.447, ``u_snapshot`` 0.352, ``u_input`` 0.061 and
``u_packet`` 0.018. The ``fabric_clk`` tree (59 buffers) feeds the packet
unit's host side, 0.482 mW of it on ``u_packet`` alone and 0.213 mW on
its trunk, in both runs.

4. Ungated core_clk tree
========================

The walk finds the same tree as the first walk of 2.1 and as record 018
found in 2.0: 156 buffers, 33 clock gates and 490 other clock pins. The
following table gives its buffers by the unit they feed, with their power
in the idle run, and the registers and gates that the tree clocks in each
unit (run 024, ``idle_units.txt``). The buffers take the same power in
the workload run, since they toggle with the clock in both.

==================  =======  =========  =========  =====
Unit                Buffers  Power, mW  Registers  Gates
==================  =======  =========  =========  =====
Trunk               67       1.224      0          0
``u_packet``        39       0.459      325        17
``spare``           26       0.197      32         0
``u_control``       8        0.093      130        0
``u_transform``     3        0.028      0          3
``u_eye``           3        0.026      0          3
``u_fold``          3        0.024      0          3
``u_snapshot``      3        0.020      0          2
``u_welch``         2        0.013      0          2
``u_input``         2        0.011      1          1
``u_code_nco``      0        0.000      0          1
``u_wipeoff``       0        0.000      0          1
``reset_sync``      0        0.000      2          0
Sum                 156      2.095      490        33
==================  =======  =========  =========  =====

The gates of a unit include those of its SRAM wrappers (``u_transform``:
its own and ``u_fft_ram0`` and ``u_fft_ram1``). By what they feed, 20 of
the buffers (0.172 mW) feed clock gates alone, 118 (1.417 mW) registers
alone and 18 (0.505 mW) both. Of the 118, 19 buffers (0.228 mW) feed only
registers with a load enable.

The registers on the ungated tree are the following, with their power in
idle and workload (mW). A register counts as having a load enable when
synthesis named it an enable flop (``$_DFFE_``).

==============  =======  ==========  ==========  =====  ==========  ==========
Unit            Enabled  Idle        Workload    Other  Idle        Workload
==============  =======  ==========  ==========  =====  ==========  ==========
``u_packet``    246      0.634       0.645       79     0.206       0.221
``u_control``   84       0.216       0.216       46     0.132       0.132
``spare``       0        0.000       0.000       32     0.082       0.097
``reset_sync``  0        0.000       0.000       2      0.005       0.005
``u_input``     0        0.000       0.000       1      0.003       0.003
==============  =======  ==========  ==========  =====  ==========  ==========

5. Saving by group
==================

The targets ask for the following savings from the figures of run 024.
``power_mw`` is the sign-off command's own figure (57.68 mW for 2.1 in
run 022). Its method was not read for this record, and it is not the sum
of the workload run's 41.192 mW and 29.043 mW, so it is kept only as a
limit that 2.2 must not exceed.

=============================  ========  ========  ========
Target                         2.1       Limit     Saving
=============================  ========  ========  ========
Idle, standard cells (mW)      4.628     3.24      1.388
Workload, standard cells (mW)  41.192    39.13     2.062
``power_mw`` of sign-off       57.68     57.68     0
=============================  ========  ========  ========

In idle the combinational group is 0.092 mW, so the whole 1.388 mW must
come from the clock group (2.884 mW) and the sequential group
(1.652 mW). Sections 3 and 4 place them: the ungated core tree
(2.095 mW), the ``fabric_clk`` tree (0.701 mW), and the 455 registers of
``u_packet`` and ``u_control`` and the 32 spare flops on the core tree
(1.270 mW). In the workload run the 2.062 mW is 5% of the total, and the
idle candidates reach only the ungated parts, which take about the same
power there. The saving is set by group as follows, from what the
candidates below can stop in each group. The workload's combinational
share is what the candidates cannot give and must come from the causes
named at the end of this section.

=============  ========  ========  ========  ========
Group          Idle      Saving    Workload  Saving
=============  ========  ========  ========  ========
Clock          2.884     0.54      12.327    0.40
Sequential     1.652     0.85      20.079    0.90
Combinational  0.092     0         8.786     0.77
Total          4.628     1.39      41.192    2.07
=============  ========  ========  ========  ========

The candidates were estimated from the figures above as follows. An
estimate takes the power of the cells that a change stops and subtracts
the clock pins of the new gates, at 0.0017 mW each in idle (the 33 gates
of ``u_packet`` take 0.055 mW) and about 0.002 mW in the workload run.
None of them was built or run.

======  ==================================  ============  ============
Change  What it stops                       Idle, mW      Workload, mW
======  ==================================  ============  ============
\(a)    32 spare flops, 26 buffers          0.28          0.29
\(b)    330 enabled registers, 19 buffers   at most 1.08  at most 1.09
\(c)    5 unit branches, 13 gates           about 0.13    -0.01
\(d)    347 hold buffers                    0.002         at most 0.09
\(e)    cells of size 2 and above           at most 0.03  at most 0.91
======  ==================================  ============  ============

For (a) the spare flops take 0.082 mW in idle and 0.097 mW in the
workload run, and the 26 buffers that feed them alone 0.197 mW. For (b)
the 330 registers of ``u_packet`` and ``u_control`` with a load enable
take 0.850 and 0.861 mW, and the 19 buffers that feed only such registers
0.228 mW. The figure is a bound, since it holds only while the enables
are off for the whole window, and the enable activity of the bench was not
measured. A tree rebuilt around the new gates could also stop part of
the 47 buffers of ``u_packet`` and ``u_control`` (0.552 mW, the 19
included) that feed the two units' registers.

For (c) a unit gate is worth placing only in the five units with more
than one gate (``u_fold``, ``u_eye``, ``u_snapshot``, ``u_transform`` and
``u_welch``). It stops their branch buffers (0.111 mW) and the clock pins
of their 13 own and wrapper gates (0.026 mW), less its own, and only the
branch between the trunk and the unit's gates. The 67 trunk buffers
(1.224 mW) keep running in idle because they also feed ``u_packet``,
``u_control`` or the spare flops, and the 20 buffers that feed gates
alone take 0.172 mW, the most that any gate ahead of the units can stop.
In the workload run the unit gates are open while their units work, so
(c) saves nothing there and its five new gates cost about 0.01 mW.

For (d) the 1,161 hold buffers are counted by the pins that the end of
their chain reaches (``idle_units.txt`` and ``workload_units.txt``,
section "hold buffers by the pins they reach"):

====================  =====  ========  ============
Hold buffers          Cells  Idle, mW  Workload, mW
====================  =====  ========  ============
On SRAM pins          814    0.000     0.323
Scan data (``SCD``)   208    0.000     0.050
Other                 139    0.002     0.039
====================  =====  ========  ============

For (e), the layout of 2.1 uses size 1 for almost every cell outside the
clock tree. The cells of size 2 and above outside the clock group are the
following (run 024, section "cells of size 2 and above outside the clock
group"). The bound is their whole power, and a downsized cell keeps most
of it.

===============  ======  ========  ========  =======  ========  ========
Cells            Size 2  Idle, mW  Work, mW  Above 2  Idle, mW  Work, mW
===============  ======  ========  ========  =======  ========  ========
Unit logic       372     0.029     0.655     2        0.000     0.001
Hold buffers     13      0.000     0.005     4        0.000     0.004
Repair buffers   233     0.000     0.219     56       0.000     0.024
Port buffers     6       0.000     0.000     8        0.001     0.002
===============  ======  ========  ========  =======  ========  ========

The setup slack of these cells was not read, so the bound takes all of
them, not only those with more than 0.30 ns of slack at the slow corner.

With (a), (b) at its bound, (c), (d) and (e), idle could fall by about
1.52 mW, just above the 1.388 mW needed, so (b) must save at least about
0.95 mW, or the idle target needs a further cause: the ``fabric_clk`` tree
(0.701 mW), the host-side registers of ``u_packet``, or a trunk split so
that the packet and control branches leave the root apart from the
gated units. In the workload run the candidates add up to 2.37 mW only
with (b) and (e) at their bounds, and (e) keeps most of its 0.91 mW, so
the 2.062 mW needs more. The largest workload items outside the
candidates are the gated branches of ``u_transform``, ``u_fold``,
``u_eye`` and ``u_wipeoff`` (7.74 mW), the repair buffers (2.061 mW,
4,677 cells) and the combinational logic of ``u_transform`` and
``u_wipeoff`` (4.716 mW), which operand isolation would address.

6. Changes chosen
=================

Release 2.2 takes candidates (a), (b) and (c), and leaves (d) and (e)
out. The choice was made from the walk of 2.1's ungated ``core_clk`` tree
(the 490 registers and 33 gates of section 4, by unit), which was read
before the clock-gate patch was written. The by-group figures of sections
3 and 5 were completed while the first 2.2 layouts ran, so they were not
in hand when the changes were chosen, and they are kept here as the
measure against which 2.2 is judged (record 025).

* (b) puts 321 registers behind new gates: the command decoder's words
  (121), the dump sequencer's words, memory select and indices (92), the
  epoch control's start index, frame count and clearing sweep (76), and
  ``valid_count`` (32), which counts on ``in_valid`` alone. The
  ``u_packet`` unit gate stands ahead of the decoder's and dump's gates,
  the register file's gate and the 16 word gates of the response FIFO.
* (a) gives the 32 spare flops a gate of their own.
* (c) gives the five units with SRAM wrappers a gate ahead of their own
  and their wrappers' gates.
* (d) is left out: the hold buffers away from the SRAM pins take under
  0.1 mW in the workload run, and every SRAM input keeps its delay cell
  (review P2).
* (e) is left out: its bound of 0.91 mW in the workload run would need
  every size-2 cell downsized, each resize is a new timing risk against
  the +0.30 ns floor and the hold margins, and the targets were reached
  without it (record 025).

7. Failing case
===============

The make target removes its dumps, so the failing case used an idle dump
of the same bench run and netlist kept in
``/var/cache/batten-sqm/lp_power/dev``. The power script was run on it
with the scope of the bench top in place of the design's::

    CHECK_DEF=.../eco2/flow/final/batten_sqm.def \
    CHECK_PARASITICS=.../eco2/flow/final/batten_sqm.spef \
    POWER_VCD=/var/cache/batten-sqm/lp_power/dev/idle.vcd \
    POWER_LOG=/var/cache/batten-sqm/lp_power/dev/idle.log \
    POWER_SCOPE=sqm_tb POWER_UNITS_REPORT=/var/cache/batten-sqm/lp_power/bad/idle_units.txt \
    $(call layout_check_long,scripts/power_units.tcl,.../bad/bench_scope.log)

Only 230 pins took activity, no report was written, and the script
stopped with a nonzero exit::

    Error: power_units.tcl, 71 the dump gives activity to only 230 of 130537 pins

A scope that the dump does not hold (``sqm_tb/u_dut``) stops the reading of
the dump itself with a nonzero exit.

8. Not checked
==============

No change of section 5 was built, and their figures are estimates from
2.1's activity. The enables of the registers in candidate (b) were not
traced, so the share of the window in which they are off is not known.
The unit of a flat cell follows its loads, which puts shared logic in
the unit that takes most of its load pins. The ``power_mw`` figure of the
sign-off command was not recomputed. The figures are at the typical corner
only, as in the idle-power check.
