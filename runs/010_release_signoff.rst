.. ===========================================================================
.. 010_release_signoff.rst   Whole sign-off and release of 1.0
.. ===========================================================================

==============================================
Runs 010 and 011: sign-off and release 1.0
==============================================

1. Result
=========

Run 010 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit d99c474 with an empty build folder. It synthesized the RTL, built
the layout to GDS and the hand-off views, and the sign-off command gave::

    SIGNOFF PASS batten_sqm: 30 passed; not applicable: frozen, levels, faults, record

The record check wrote the run's 17 figures to ``runs/signoff.csv``
instead of comparing them. Every own check of the same make passed and
each failed on its bad input, the read-in check of the hand-off views
included. Run 011 is ``signoff run --release`` on the same build and the
same commit, with the new ``runs/signoff.csv``. It is described in
section 5.

2. Sign-off figures
===================

The worst slack of each mode and corner is given in the following table.

=======  ==========  ==============  ==============
Mode     Corner      Setup (ns)      Hold (ns)
=======  ==========  ==============  ==============
func     slow        +1.122          +0.176
func     typical     +2.251          +0.093
func     fast        +2.535          +0.038
shift    slow        +7.267          +0.278
shift    typical     +7.580          +0.148
shift    fast        +7.745          +0.064
=======  ==========  ==============  ==============

The other figures of the run are given in the following table.

==================================  ==================================================
Figure                              Run 010
==================================  ==================================================
Die, core                           3,011,657 um2 (aspect 1.400), 2,861,207 um2
Placed cells, utilization           36,249, 58.6%
Wire length                         2,299,073 um
Port skew, core and fabric          0.156 ns, 0.023 ns (slow, function mode)
Static drop, VDD and VSS            0.113% (1.36 mV), 0.076% (0.92 mV)
Power (workload)                    57.1 mW, of which macros 14.8 mW
Coverage                            99.7% of lines, 98.7% of branches
Mutants, all and control            28 of 30, 18 of 20
DRC                                 590 rules, 0 markers
LVS                                 115,583 instances, 36,813 nets, 127 ports, no fault
==================================  ==================================================

3. Paths
========

The sign-off report of function mode at the slow corner lists these as
the worst core_clk setup paths. All five are reads of the eye loop's
SRAM into its read-modify-write::

    Startpoint: u_eye_ram1.g_deep.u_macro   Endpoint: u_eye_ram1.read_data_q[16]$_DFF_P_   1.1220 slack (MET)
    Startpoint: u_eye_ram1.g_deep.u_macro   Endpoint: u_eye_ram1.read_data_q[20]$_DFF_P_   1.1226 slack (MET)
    Startpoint: u_eye_ram1.g_deep.u_macro   Endpoint: u_eye_ram1.read_data_q[21]$_DFF_P_   1.1237 slack (MET)
    Startpoint: u_eye_ram1.g_deep.u_macro   Endpoint: u_eye_ram1.read_data_q[22]$_DFF_P_   1.1248 slack (MET)
    Startpoint: u_eye_ram1.g_deep.u_macro   Endpoint: u_eye_ram1.read_data_q[19]$_DFF_P_   1.1255 slack (MET)

The worst path of each group, from ``make timing-groups`` on the final
layout (the flow's own timing at the slow corner with the sign-off
constraints and the final SPEF), is given in the following table. The
crossings are bounded by 8.0-ns maximum delays.

==============  ==========  ======================================================  ==================================================
Group           Slack (ns)  Startpoint                                              Endpoint
==============  ==========  ======================================================  ==================================================
SRAM read       +1.114      ``u_eye_ram1.g_deep.u_macro/A_DOUT[16]``                ``u_eye_ram1.read_data_q[16]``
Multipliers     +1.271      ``u_transform.g_four_multipliers.operand_b1[9]``        ``u_multiplier1.high_partial[22]``
Crossings       +4.879      ``u_core_reset_sync.second``                            ``u_packet.u_core_reset_state_sync.stage[0]``
Crossings       +5.108      ``u_packet.u_command_fifo.g_word[5].word_data[1]``      ``u_packet.u_decoder.beat_data[1]``
==============  ==========  ======================================================  ==================================================

The worst hold path at the fast corner in function mode runs from a
fold SRAM's write-data register into the macro::

    Startpoint: u_fold_ram1.write_data_q[47]$_DFF_P_
    Endpoint: u_fold_ram1.g_wide.u_macro
         ... u_fold_ram1.u_gate.u_cell_balance_011856/X (sg13g2_buf_2)
         ... u_fold_ram1.u_gate.u_cell_balance_111857/X (sg13g2_buf_2)
         ... u_fold_ram1.g_wide.u_macro_A_CLK_lead11849/X (sg13g2_buf_2)
                                        0.0380   slack (MET)

In shift mode the worst hold path at the fast corner is
``u_transform.word0_tag[7]`` into ``u_fft_ram0.read_data_q[1]``, a scan
neighbour, with +0.064 ns.

4. Own checks
=============

The own checks of the same make gave the results of the following table.

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
Scan shift                     8 chains (six of 725 flops, two of 724, 5,798 in all by
                               the stitching report), each with a 1,450-bit pattern
Bench from all ones            12 of 12 runs passed with every RTL assertion enabled
Four-state, final netlist      every output known after reset, ``scan_out`` 00000000
Clock tree                     core_clk skew 0.534 ns, insertion 1.833 ns, 12 SRAM pins
Idle ratio                     9.3% (3.797 mW over 40.766 mW of standard-cell power)
Clock slew                     no limit set in the constraints
TopMetal2                      nothing drawn
Floorplan                      52 items at the floorplan, 70 on the placed layout
Read-in of the views           passed at each corner, slack within 0.049 ns of the
                               sign-off, ports within 0.206 ns of the flat timing
Failing cases                  every check failed on its bad input
=============================  ==========================================================

5. Release run
==============

``signoff run signoff/batten_sqm.toml --release`` ran on the build of run
010, in the same clone, with ``runs/signoff.csv`` as run 010 wrote it. It
took 13 minutes on 8 threads and gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS batten_sqm: 31 passed; not applicable: frozen, levels, faults

Its report marks the run as a release with nothing left out, and its
figures equal those of run 010. The pending list was empty. The DRC step
noted, as in run 010::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked

6. Not checked
==============

The kit's extra DRC rules are left out of a design of over 10,000 cells,
at a release too, and density was not checked. The SRAM macros are black
boxes in DRC and LVS. The proof of mutant 97 is undecided (section 4 of
doc/verification.rst).
