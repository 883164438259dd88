.. ===========================================================================
.. 029_fast_signoff.rst   Layout and closure of release 2.3 at 135 MHz
.. ===========================================================================

===================================================
Run 029: release 2.3, the 135 MHz grade, laid out
===================================================

1. Result
=========

The first 2.3 layout met every target at 135 MHz and is the release
layout. It is the 2.2 sources laid out by the 2.2 flow with the grade's
constraint files alone (fast/settings.tcl), from synthesis to the final
repair at 7.407 ns. Its trial sign-off run with
``signoff/batten_sqm_fast.toml`` passed 29 checks and failed only
``rebuilt`` (no views/2.3 yet) and ``record`` (no row of the
configuration yet), with the figures below. Every own check of
``make fast-checks`` passed once the floorplan check's chain tracer was
mended (section 4).

The classes of record 028 are compared in the following table, from the
project's own timer session on each final layout at 7.407 ns.

=================  ========  ==============  ========  ==============
Class              2.2 near  2.2 worst (ns)  2.3 near  2.3 worst (ns)
=================  ========  ==============  ========  ==============
reset input        0         +6.049          0         +6.163
crossing           0         +4.801          0         +4.250
sample port        0         +4.499          0         +4.706
SRAM read          73        +0.132          43        +0.219
SRAM input         0         +4.941          0         +4.426
clock-gate enable  0         +0.754          0         +1.104
reset recovery     0         +2.427          0         +1.609
eye/fold RMW       0         +0.339          0         +0.791
butterfly          9         +0.157          0         +0.444
NCO/sine table     2         +0.272          0         +0.595
Welch              0         +0.488          0         +0.884
packet/control     0         +0.320          0         +0.635
other              0         +4.849          0         +4.752
=================  ========  ==============  ========  ==============

Every near endpoint of 2.3 is an SRAM read, which needs only 0. The
butterfly and the NCOs, which the repair of 2.2 had left within 0.3 ns of
the new period, gained 0.29 and 0.32 ns once the repair worked to the
real budget. The sign-off run reads the worst path that does not start
at an SRAM at +0.452 ns, above the floor of +0.15 ns, and no SRAM read
below +0.15 ns, so no path of 2.3 is closed to a metal-only change
(``make fast-check-floor``)::

    check_setup_floor: worst path not from an SRAM 0.452 ns (setup, ...operand_b3[1]... -> ...u_multiplier3.low_partial[23]...)
    check_setup_floor: worst SRAM read 0.224 ns (u_eye_ram0.g_deep.u_macro/A_DOUT[7] -> u_eye_ram0.read_data_q[7]$_DFF_P_/D)
    check_setup_floor: 0 SRAM reads under 0.150 ns, closed to a metal-only change

The main figures of 2.2 and 2.3 are given in the following table.

========================================  ========================================  ==================================
Figure                                    2.2 (run 026)                             2.3 (run 029)
========================================  ========================================  ==================================
Setup, func, slow                         +1.067 ns at 8.333 ns (+0.132 at 7.407)   +0.224 ns, ``u_eye_ram0`` read
Worst path not from an SRAM, slow         +1.090 ns at 8.333 ns (+0.157 at 7.407)   +0.452 ns, butterfly multiplier
Hold, func, fast                          +0.066 ns                                 +0.042 ns
Hold, shift, fast                         +0.056 ns                                 +0.069 ns
``core_clk`` skew, SRAM pins included     0.557 ns                                  0.600 ns
``core_clk`` insertion delay              1.958 ns                                  2.375 ns
SRAM lead over its registers              0.354 to 0.468 ns                         0.342 to 0.491 ns
Tree levels (placement estimate)          9 to 10                                   12 to 13
Hold buffers on SRAM pins                 743                                       775
Hold buffers between scan neighbours      190                                       168
Other hold buffers                        172                                       175
Cells, synthesis and placed               28,548 and 36,470                         28,539 and 36,619
Static drop, VDD and VSS                  0.130% and 0.074%                         0.148% and 0.079%
``core_clk`` minimum period of the views  7.348 ns                                  7.178 ns
``power_mw`` of sign-off                  53.91 (120 MHz)                           58.83 (135 MHz)
========================================  ========================================  ==================================

2. Clock tree and SRAM reads
============================

The tree of 2.3 is three levels deeper than 2.2's at the same core and
sinks, and about 0.4 ns later at every sink. The tree builder had room to
spend skew on timing within the 0.12-ns limit at 7.407 ns, which it did
not have at 8.333 ns, but a trial with that limit at 0 (no skew on
purpose) built the same layout byte for byte, so the depth follows the
new placement and not the skew on purpose. The skew is 0.600 ns, within
the limit but with no margin left. Its earliest sink is the clock pin of
``u_fft_ram0`` (1.775 ns), whose lead reads 0.353 ns at the placement
estimate of the tree stage and 0.491 ns after routing. The wrapper's gate
stands 330 um south of the macro in 2.3, where it stood beside it in 2.2,
and the estimate of the long wire from the lead buffer beside the gate to
the macro's clock pin is about 0.2 ns slower than the routed wire. The
other leads moved by 0.004 to 0.05 ns. Every routed lead stays in the 0.3
to 0.5 ns window, so the lead settings of 2.2 were kept, and the skew
margin is listed as open.

The first register of each SRAM read was placed by the timing-driven
placement at 7.407 ns, with no cell between it and the macro's output pin
in any read (2.2 had 17 buffered pins). The wire from the pin to the
register in 2.3 is given in the following table (``scripts/sram_read_wires.tcl``
on the final DEF).

==============  =========  =============
Macro           Mean (um)  Farthest (um)
==============  =========  =============
u_eye_ram0      28.8       31.6
u_eye_ram1      29.7       40.9
u_fft_ram0      43.7       70.7
u_fft_ram1      50.1       77.6
u_fold_ram0     37.3       144.1
u_fold_ram1     26.9       34.6
u_snapshot_ram  26.5       33.1
u_welch_ram     32.3       39.7
==============  =========  =============

The worst reads are those of ``u_eye_ram0``, whose registers lie within
32 um of its pins, so the read's margin is set by the macro's access time
and the lead and not by the wire. No further placement step for these
registers was added.

3. Hold buffers
===============

Hold repair is 2.2's. No delay cell was taken off an SRAM input, and the
hold buffers on SRAM pins rose from 743 to 775 with the later tree. The
other hold buffers rose from 139 in 2.1 to 172 in 2.2, and the cause is
the command decoder's clock gate of the clock-gate patch: its registers
(``beat_data``, ``opcode``, ``field``, ``data`` and the rest) take a later
clock behind the gate than the free-running receive and FIFO registers
that feed them, so their hold paths need delay. The following table gives
the registers that the other hold buffers reach, by unit, in each
release's final DEF (``scripts/hold_buffer_ends.tcl``). In 2.3 the
decoder takes 80.

============================  =====  =====  =====
Unit of the register reached  2.1    2.2    2.3
============================  =====  =====  =====
u_packet.u_decoder            24     55     80
u_packet.u_command_fifo       7      10     15
u_packet.u_response_fifo      5      9      15
u_packet.u_receive            2      5      7
u_fft_ram0 and u_fft_ram1     86     88     27
u_snapshot_ram                0      1      8
others                        15     4      23
total                         139    172    175
============================  =====  =====  =====

4. Checks
=========

``make fast-checks`` ran every own check on the 2.3 layout and its views:
scan, all-ones runs at 7.407 ns, the four-state check, the clock tree
(judged with the lead window), clock-path slew, the idle ratio at
135 MHz, TopMetal2, the constraint comparison and the setup floor with
their failing cases, the floorplan on the placed and final layouts with
their failing cases, the equivalence of the placed netlist with the RTL,
the pin comparison with 2.2, the views' minimum period, and the read-in
check of the views with a 135 MHz top and its failing cases. The first run
of the final floorplan check failed chain 1: the routed repair had
resized its scan output gate to sg13g2_and2_2, and the chain tracer passed
only the cell that the settings name. The tracer now passes every drive
of that cell, and a copy whose chain 1 is cut ahead of the gate must fail
(review S9). The scan check shifts every chain of the same netlist end to
end.

5. Power at 135 MHz
===================

The gate-level idle and workload runs of ``make fast-power`` and of the
idle-ratio check pass ``+period_ns=7.407`` and time with the grade's clock
file. The bench's clock line of each 2.3 run reads::

    run idle, core clock 7.407 ns, fabric clock 10.000 ns, seed 1
    run workload, core clock 7.407 ns, fabric clock 10.000 ns, seed 1

2.2 is measured on run 026's final layout at its own 120 MHz (``run idle,
core clock 8.333 ns``). The power by group is given in the following
table, at the typical corner over the bench's power windows.

=========================  ===================  ===================  ========
Group                      2.2 at 120 MHz (mW)  2.3 at 135 MHz (mW)  Change
=========================  ===================  ===================  ========
Idle, clock                1.231                1.365                +10.9%
Idle, sequential           0.843                0.905                +7.4%
Idle, combinational        0.087                0.094                +8.0%
Idle, standard cells       2.161                2.364                +9.4%
Workload, clock            9.786                11.053               +12.9%
Workload, sequential       19.381               21.600               +11.4%
Workload, combinational    8.764                9.830                +12.2%
Workload, standard cells   37.931               42.483               +12.0%
Workload, macros           29.044               32.666               +12.5%
Idle ratio                 5.70%                5.56%
=========================  ===================  ===================  ========

A clock 12.5% faster would raise every dynamic figure by 12.5%. The
workload rises by 12.0% and idle by 9.4%, since part of the idle power is
leakage. The largest units and branches of the workload run are given in
the following table.

===========================  ========  ========
Unit or branch               2.2 (mW)  2.3 (mW)
===========================  ========  ========
u_transform                  7.752     8.723
u_wipeoff                    4.761     5.407
u_fold                       3.987     4.412
tree below u_gate_transform  2.643     3.073
tree below u_gate_fold       2.153     2.382
repair buffers               2.204     2.350
u_eye                        1.442     1.611
tree below u_gate_eye        1.108     1.250
u_code_nco                   0.890     0.998
ungated trunk                0.387     0.465
hold buffers                 0.301     0.382
===========================  ========  ========

6. Runs
=======

Run 029 is ``make fast-flow``, ``make fast-handoff``, ``make
fast-release-views``, ``make fast-checks`` and ``make fast-power`` on the
working build (a copy of run 026's build), with the trial sign-off run
``signoff run signoff/batten_sqm_fast.toml`` in between. The 2.2 layout of
the same build was made again after the constraint files became settings
(``make lp-flow`` and ``make lp-handoff``), and its DEF, netlist and SPEF
equal run 026's byte for byte, its GDS in content, and its views file for
file. The trial with the tree builder's skew limit at 0 was run in a
build folder of its own.

7. Runs 030 to 032
==================

Run 030 was the first ``make signoff SIGNOFF_FLAGS=--record`` to build the
releases in three lines side by side, from a clean clone of commit
a1ea386. All six sign-off runs passed, but the make ended with status 2:
under the parallel make, the read-in check's failing cases of ECO 1 and
ECO 2 ran before the read-in check had written its results::

    run make handoff-check first
    make[3]: *** [Makefile:295: test-handoff-check] Error 1

Each release of a line now runs serially (review S7). Run 031 is the same
command on commit 3a5c6b0, and it ended with status 0 after 104 minutes.
Its verdict lines read::

    SIGNOFF PASS batten_sqm: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm-eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS batten_sqm_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm_compact-eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS batten_sqm_compact-lp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm_fast: 30 passed; not applicable: frozen, levels, faults, record

The own checks of 2.3 in the same run read::

    check_clock_tree: PASS core_clk/skew (0.600 ns, limit 0.600 ns)
    idle_ratio: PASS 0.0556, limit 0.1500
    check_setup_floor: worst SRAM read 0.224 ns (u_eye_ram0.g_deep.u_macro/A_DOUT[7] -> u_eye_ram0.read_data_q[7]$_DFF_P_/D)
    check_setup_floor: 0 SRAM reads under 0.150 ns, closed to a metal-only change
    formal-lp-gates: PASS
    formal-survivor103: PASS
    compare_lef_pins: PASS 125 signal pins and 2 supply pins alike, size 1862.88 x 1330.56 um
    handoff_timing: PASS within 0.1 ns of sign-off and 0.25 ns of the flat port timing

The final layouts of 1.0 to 2.2 in runs 030 and 031 equal run 026's, and
the 2.3 layout of both equals this record's, file for file
(scripts/compare_builds.py). The rows of ``runs/signoff.csv`` for 1.0 to
2.2 are unchanged by run 031, which added those of 2.3. Run 032 applied
the release bars to the 2.3 configuration on run 031's build in
13 minutes, with nothing open::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS batten_sqm_fast: 31 passed; not applicable: frozen, levels, faults
