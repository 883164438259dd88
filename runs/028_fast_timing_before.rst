.. ===========================================================================
.. 028_fast_timing_before.rst   Release 2.2 timed at 135 MHz before any change
.. ===========================================================================

=================================================
Run 028: release 2.2 timed at 135 MHz, by class
=================================================

1. Result
=========

Before any change for release 2.3 was chosen, the final routed 2.2 layout
of the clean sign-off run 026 (commit 912c45e) was timed at the slow
corner with 2.3's function-mode constraints: the 7.407-ns core clock with
0.25 ns of setup uncertainty, 5% on-chip variation, and every crossing
and reset input bounded at 7.0 ns. No endpoint fails. 84 endpoints lie
within 0.3 ns of failing, 73 of them reads of an SRAM into its first
register, nine in the butterfly's multipliers and two in the NCOs. The
classes, their counts and their worst paths are given in the following
table. Skew is the capture clock's arrival less the launch clock's at
their clock pins, so for an SRAM read it is the macro's lead over that
register.

=================  =======  =====  ===========  =========  ==========================================================
Class              Failing  Near   Worst (ns)   Skew (ns)  Worst path
=================  =======  =====  ===========  =========  ==========================================================
reset input        0        0      +6.049       --         ``fabric_rst_n`` to ``u_fabric_reset_sync.second``
crossing           0        0      +4.801       -0.945     ``u_core_reset_sync.second`` to
                                                           ``u_packet.u_core_reset_state_sync.stage[0]``
sample port        0        0      +4.499       --         ``smp_i1[1]`` to ``u_input.in_sample[17]``
SRAM read          0        73     +0.132       +0.404     ``u_fold_ram1`` ``A_DOUT[35]`` to ``read_data_q[35]``
SRAM input         0        0      +4.941       -0.385     ``u_fft_ram1.read_q`` to the macro's ``A_MEN``
clock-gate enable  0        0      +0.754       --         ``u_packet.u_decoder.field[1]`` to ``u_packet.u_gate``
reset recovery     0        0      +2.427       +0.035     ``u_core_reset_sync.second`` to
                                                           ``u_transform.u_sequencer.level[2]``
eye/fold RMW       0        0      +0.339       -0.181     ``u_fold_ram0.read_data_q[33]`` to ``u_fold.last_result[41]``
butterfly          0        9      +0.157       +0.017     ``operand_b1[2]`` to ``u_multiplier1.low_partial[23]``
NCO/sine table     0        2      +0.272       -0.022     ``u_code_nco.incr_take`` to ``u_wipeoff.phase[31]``
Welch              0        0      +0.488       -0.012     ``u_welch_ram.read_data_q[0]`` to ``write_data_q[33]``
packet/control     0        0      +0.320       -0.046     ``u_control.valid_count[0]`` to ``count_reached``
other              0        0      +4.849       -0.243     ``u_snapshot_ram.read_data_q[15]`` to
                                                           ``u_snapshot.mem_read_data[15]``
=================  =======  =====  ===========  =========  ==========================================================

The SRAM reads are short of the setup floor of +0.15 ns only where they
need it, since a macro's read into its first register needs 0. The
butterfly's worst path keeps +0.157 ns and the NCOs' +0.272 ns, both above
the floor but with little room. The crossings and reset inputs lose the
1.0 ns of their tighter bound and keep over 4.8 ns.

2. Changes named before the first layout
========================================

No class fails, so no class needs an RTL stage or a new SRAM lead. The
change that stands behind each near class is the same one: the layout is
placed, repaired and routed anew at 7.407 ns with the uncertainty and
derate in, so that the repair sees the real budget of the butterfly's and
NCOs' paths (2.2's repair worked to 8.333 ns, where these had over a
nanosecond). The SRAM leads stay as 2.2 sets them, since every read keeps
0 and every SRAM input over 4.9 ns, so a longer lead would spend skew that
2.2 had left (0.043 ns) for no class that needs it. The flow's first
register of each SRAM read is placed by the timing-driven placement at
the new period and measured in the first 2.3 layout (record 029).

3. Run
======

``make fast-timing-before`` times the layout in ``build/lp/flow/final``,
which equals run 026's final 2.2 layout byte for byte (the working build
is a copy of run 026's). ``scripts/timing_classes.tcl`` reads the DEF and
SPEF with the slow libraries, the mode file and 2.3's clock and port
files, propagates the clocks, and takes the worst path of every endpoint.
It classes a path by its startpoint and endpoint: the reset ports, a
clock change, the sample ports, an SRAM output pin, an SRAM input pin, a
clock gate's enable and a register's asynchronous reset first, then the
unit of the endpoint or the startpoint. Its worst setup path equals the
sign-off figure to within 0.01 ns (+0.132 ns against run 026's +1.067 ns
less the 0.926 ns shorter period), but it reads recovery 0.3 ns later than
the sign-off timer does, for a cause not found. The setup floor check of
2.3 therefore reads the sign-off run's own endpoint slacks.
