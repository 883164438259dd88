.. ===========================================================================
.. 035_long_signoff.rst   Closure and sign-off of release 3.0
.. ===========================================================================

==============================================
Run 035: release 3.0 signed off in part
==============================================

1. Result
=========

``make long-signoff`` on the working build of commit 0abca67 rebuilt the
views of run 034's layout, which no stage changed, and ran the sign-off of
``signoff/batten_sqm_long.toml`` with the twelve bench entries of version
4 (the ``clipped`` entry carrying the six runs of version 4). It passed 30
checks and failed only ``record``, since ``runs/signoff.csv`` has no row of
the configuration until a run with ``--record``::

    SIGNOFF FAIL batten_sqm_long (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
    figures: bench_frame_cycles=3752 synth_cells=28860 die_area_um2=2.8579e+06 core_area_um2=2.7114e+06 cell_area_um2=6.6698e+05 power_mw=52.506 period_ns=8.333 setup_slack_ns=0.39894 hold_slack_ns=0.063034 die_aspect=1.3998

The first layout is therefore the release layout, and no repair, ECO or
second attempt was needed. The main figures are given beside 2.2's in the
following table (2.2: run 031).

=======================================  ============================  ============================
Figure                                   2.2                           3.0
=======================================  ============================  ============================
Die                                      2,478,674 um2 (2.0 outline)   2,857,909 um2, aspect 1.400
Setup, func, slow                        +1.067 ns, ``u_fold_ram1``    +0.399 ns, ``u_fold_ram1``
                                         read                          read
Setup, shift, slow                       +6.959 ns                     +7.461 ns
Hold, func and shift, fast               +0.066 and +0.056 ns          +0.064 and +0.063 ns
``core_clk`` skew, SRAM pins included    0.557 ns                      0.487 ns
Insertion delay                          1.958 ns                      1.854 ns
SRAM leads (own check)                   0.354 to 0.468 ns             0.330 to 0.413 ns
Port skew                                0.097 ns                      0.096 ns
IR drop, VDD and VSS                     0.130% and 0.074%             0.092% and 0.090%
``power_mw`` of sign-off                 53.92                         52.51 (goal 56.6)
Idle ratio (own runs)                    5.70%                         5.53%
Cells, synthesis and placed              28,548 and 36,470             28,860 and 36,963
Coverage, lines and branches             99.7% and 98.9%               99.7% and 98.9%
Mutants, whole and control draw          28 of 30, 16 of 20            29 of 30, 16 of 20
Frame period (bench)                     3,758 cycles                  3,752 cycles
=======================================  ============================  ============================

2. Timing by class
==================

The classes of ``make long-timing-classes`` on the final layout, with the
parasitics of the sign-off run, are given beside 2.2's (run 031's layout
and sign-off parasitics, the same script) in the following table. No
endpoint of 3.0 is within 0.3 ns of failing.

=================  ==============  ==============
Class              2.2 worst (ns)  3.0 worst (ns)
=================  ==============  ==============
reset input        +6.959          +7.461
crossing           +5.742          +4.757
sample port        +3.489          +3.006
SRAM read          +1.055          +0.398
SRAM input         +5.751          +5.741
clock-gate enable  +1.405          +1.129
reset recovery     +3.092          +2.674
eye/fold RMW       +1.177          +0.794
butterfly          +1.090          +0.594
NCO/sine table     +1.191          +0.645
Welch              +1.396          +0.977
packet/control     +1.224          +0.933
other              +5.627          +6.141
=================  ==============  ==============

The worst path of 3.0 is a read of ``u_fold_ram1`` into its
``read_data_q[41]``, whose 1024x64 macro takes 0.85 ns longer than 2.2's
512x64. The 128 fold reads keep +0.398 to +0.471 ns (record 034). The
worst path that does not start at an SRAM output is in the butterfly's
multipliers at +0.594 ns, above the floor of +0.15 ns
(``make long-check-floor``). The logic classes lose 0.3 to 0.5 ns
against 2.2, because the larger outline lengthens their wires: the fold
unit's cells now spread along 1,470 um of the chip-domain channel.

The script now reads the parasitics of the sign-off run and counts the
port budgets from the built tree's mean arrival, as the sign-off timer
does. Until this release it read the flow's own SPEF, which has nominal
wire capacitance and about 2 ohm a via where sign-off extracts the slow
corner at 1.12 times the capacitance and 20 ohm a via, and it counted the
input budgets from the ideal clock edge. That was the cause of the 0.3-ns
difference in reset recovery that record 029 left open (own +1.609 ns,
sign-off +1.295 ns on 2.3): the 12% of wire capacitance took 0.287 ns and
the vias 0.027 ns on a path of long wires. On run 031's 2.3 layout the
changed script reads +1.294 ns of recovery and +2.436 ns at the sample
port, where sign-off reads +1.295 and +2.435 ns. The figures of records
028 and 029 were read with the old script, and sign-off's own figures
stand for those releases. Note that the flow's repair also times with
the nominal SPEF, so it sees wire-heavy paths up to 0.5 ns early. This
did not matter in 3.0, whose worst paths are SRAM reads.

3. Clock tree
=============

The own clock-tree check on the final layout::

    check_clock_tree: PASS core_clk/insertion (1.854 ns, limit 2.700 ns)
    check_clock_tree: PASS core_clk/skew (0.487 ns, limit 0.600 ns)
    check_clock_tree: PASS sram_lead (0.330 to 0.413 ns, window 0.30 to 0.50 ns)

The tree has 2.2's levels (record 034, section 3): 7 to 10 buffers from
the port to a flop and 6 to 8 to an SRAM clock pin, where 2.3 had 10 to
12 and 7 to 10. Every SRAM wrapper gate stands 32 to 47 um from its
macro's clock pins, and the leads of ``u_fold_ram0`` and ``u_fold_ram1``
stay within 2.2's.

4. Hold buffers
===============

Hold repair is 2.2's, and no delay cell was taken off an SRAM input. The
hold buffers by kind (``scripts/hold_buffer_ends.tcl``) are given in the
following table.

====================================  =====  =====
Kind                                  2.2    3.0
====================================  =====  =====
on SRAM pins                          743    780
between scan neighbours               190    216
others                                172    196
====================================  =====  =====

The other hold buffers reach the command decoder (53, 55 in 2.2), the FFT
banks (41, 88 in 2.2), the receive unit and FIFOs of the packet port (39,
24 in 2.2) and ``u_input``'s sample registers (56, 1 in 2.2).

The rise at ``u_input`` was examined afterwards with ``make
long-sample-ports`` (``scripts/sample_port_paths.tcl``), which follows
each ``smp_*`` port through its port buffer to its sample register in the
final DEF of 2.2 (run 031) and of 3.0 (run 035's layout), with the
following result.

=============================================  =========  =========
Sample ports (33)                              2.2        3.0
=============================================  =========  =========
port buffers resized to delay cells            32         9
hold buffers between port buffer and register  1          55
mean distance, port buffer to register         20 um      338 um
mean port y, mean register y                   637, 624   795, 463
=============================================  =========  =========

Both layouts need about one delay stage on each sample path, since the
sample registers' clock leaves ``u_input``'s gate after the mean arrival
that the port budgets count from and the minimum input delay is 0. In 2.2
the registers stand beside their ports, and the hold repair resized the
port buffers themselves to delay cells, which the count of ``hold<N>``
cells does not see. In 3.0 the placement pulled the registers about
330 um south of the ports, towards ``u_wipeoff`` at the south end of the
front-end column of arrangement F, while the ports stayed where the pin
placement put them at the floorplan, before any cell was placed. A port
buffer that drives 200 to 450 um of wire is not resized to a delay cell,
so the repair put one to three buffers on the wire instead. The cause is
therefore the place of the sample pins against the front-end column, not
a change in the hold requirement. Placing the sample pins at the front-end
column's height would be expected to remove most of the 55, but was not
tried, since the layout was signed off as it is.

5. Power
========

``make long-power`` times 2.2's and 3.0's final netlists with the same
runs at the typical corner. The standard cells draw 2.246 mW in idle
(2.161 in 2.2) and 40.595 mW in the workload run (37.931 in 2.2), an idle
ratio of 5.53%. The groups of the workload are given in the following
table.

=======================  ======  ======  =======
Group (mW)               2.2     3.0     Change
=======================  ======  ======  =======
clock                    9.786   11.060  +1.274
sequential               19.381  20.261  +0.880
combinational            8.764   9.274   +0.510
total                    37.931  40.595  +2.664
=======================  ======  ======  =======

The largest changes by unit are the gated branches of the fold
(+0.486 mW), the wipe-off (+0.442 mW) and the eye (+0.339 mW), and the
fold's own registers and logic (+0.703 mW). The transform's branch fell by
0.119 mW. The change was not split further between the wider core's
wires and the version 4 logic. The sign-off run's
``power_mw`` is 52.51 against 53.92 in 2.2, under its goal of 56.6, with
13.29 mW in the macros.

6. Checks
=========

``make long-signoff`` then ran ``make long-checks``, and every own check
passed on the layout and its views and failed on its bad input: the scan
shift of all eight chains (738 and 737 flops), the bench from an all-ones
start in all twelve entries, the four-state check, the clock tree, the
idle ratio (5.53%), the clock slew, TopMetal2, the setup floor (and a
floor of 5.0 ns, which must fail), the floorplan check at the floorplan,
on the placed and on the final layout (and a turned macro, a wrapper gate
moved 200 um and a cut chain, which must fail), the placed-netlist proof,
``make formal-long`` (11 checks as expected), ``make survivor104-probe``
(18 runs, and the broken decoder, which must fail) and the read-in check
of the views at every corner with its failing cases::

    check_setup_floor: worst path not from an SRAM 0.594 ns (setup, u_transform.g_four_multipliers.operand_a1[1]$_DFFE_PP_/Q -> u_transform.g_four_multipliers.u_multiplier1.low_partial[23]$_DFF_P_/D)
    check_setup_floor: 0 SRAM reads under 0.150 ns, closed to a metal-only change
    handoff_check: top at slow, worst setup 1.0069 ns, worst hold 0.3736 ns
    handoff_timing: PASS within 0.1 ns of sign-off and 0.25 ns of the flat port timing
    formal-long: PASS

The make itself ended with rc 2, since the sign-off run failed
``record``. The run took 38 minutes.

7. Items carried from 2.3
=========================

The reset recovery that the own timing by class read 0.3 ns early is
traced to the parasitics and mended (section 2).

The frame period of the bench (3,758 cycles at 120 MHz in 2.2, 3,748 at
135 MHz in 2.3, 3,752 in 3.0) changes with the poll of the bench, not
with the design. The bench polls ``EPOCH_FRAMES`` through the packet port
and divides the span of six frames between two polls by six. The design
ends three frames every 11,264 cycles (3,664, 3,662 and 3,938 cycles
apart) at either core clock, which a probe of the frames' own pulses
confirmed on the 2.2 sources at 8.333 and 7.407 ns (22,528 cycles for six
frames in both). The span of the two polls adds their lags, which run on
``fabric_clk`` with the bench's seeded gaps: 22,549 cycles at 120 MHz and
22,490 at 135 MHz with the sign-off seed, and 3,755 to 3,759 and 3,752 to
3,755 cycles a frame with three other seeds. The specification
(section 6) now states that the frame period does not depend on the
ratio of the clocks.

The levels of the 2.3 tree are traced to the tree builder (record 034,
section 3), and 3.0's tree has 2.2's levels. The step that survivor 103's
proof leaves is checked in every bench run by ``make survivor103-probe``,
and for version 4 by ``make survivor104-probe``, with a failing case each
(doc/verification.rst, sections 11.2 and 12.6).

8. Not run
==========

- The sign-off run with ``--record`` and the release run of
  ``signoff/batten_sqm_long.toml``, which belong to the clean-checkout
  ``make signoff``.
- The rebuild of 1.0 to 2.3 after the flow changes of 3.0, which are off
  for them by default, was not part of this run. The trial run 036 rebuilt
  them to run 031's final layouts file for file (runs/README.rst).
