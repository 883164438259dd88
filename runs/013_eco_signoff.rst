.. ===========================================================================
.. 013_eco_signoff.rst   Sign-off of 1.0 and 1.1, and release 1.1
.. ===========================================================================

=================================================
Runs 013 and 014: sign-off and release of 1.1
=================================================

1. Result
=========

Runs 015 and 016 repeated these two runs on commit 0880a0b, after one case
of the version 2 bench was made exact, with equal figures (record 015).

Run 013 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit d3e32d6 with an empty build folder. It rebuilt release 1.0 to GDS
and its hand-off views, signed it off, and ran the own checks on it. It
then applied ECO 1 to the final 1.0 database, signed off the ECO layout
with ``signoff/batten_sqm_eco1.toml``, and ran the own checks and the
read-in check of the ECO's views. The sign-off command gave::

    SIGNOFF PASS batten_sqm: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm-eco1: 31 passed; not applicable: levels, faults, record

The record checks wrote the figures of both configurations to
``runs/signoff.csv``. The 17 rows of ``batten_sqm`` are equal to those
that run 010 wrote, so release 1.0 still builds to the layout that was
signed off. Every own check passed on both layouts and each failed on its
bad input. make ended with status 0 after 55 min 33 s, while another whole run
shared the machine for its first 25 minutes. Run 014 is
``signoff run signoff/batten_sqm_eco1.toml --release`` on the same build
with the new ``runs/signoff.csv`` (section 6).

2. Netlist difference
=====================

The netlist difference of the patched synthesis against the final 1.0
netlist, from build/eco1/diff/report.txt of run 013, is given in the
following lines.

::

    inputs with new logic   5
        u_packet.u_decoder.read_value[0]$_DFFE_PP_/D: proved, 19 new cells
        u_packet.u_decoder.read_value[1]$_DFFE_PP_/D: proved, 24 new cells
        u_control.incomplete$_DFFE_PP0P_/D: proved, 15 new cells
        u_control.stop_pending$_DFFE_PP0P_/D: proved, 1 new cells
        u_control.stop_now$_DFF_PP0_/D: proved, 1 new cells
    equal nets reused       44 (11 candidates refuted)
    cells added             60
    cells removed           29
    nets to route again     158

The sizing before routing added 12 buffers to the new logic. The held
route (``eco/eco_hold.tcl``) held 36,385 nets and left 147 free beside the
new cells, and the router moved 23 of those. The repair stages found no
miss in either mode.

3. Frozen layout and targets
============================

The sign-off log of the ECO configuration in run 013 holds these lines
of the two checks::

    PASS  frozen       7 of 7 items passed, 247 s
            note: placement: frozen.except allows 29 changes
    PASS  goals        10 of 10 items passed, 0 s

The figures of the ``frozen`` check against the ECO's goals, set in
record 012 before the check was first read, are given in the following
table. The kept items (ports, pins, pin order, outline, clock tree and
placement) show no change but the 29 removed cells listed under
``except``.

=================  ======  ======
Figure             Goal    Run 013
=================  ======  ======
``cells_added``    80      72
``cells_removed``  35      29
``cells_resized``  10      0
``cells_moved``    0       0
``nets_rerouted``  400     222
=================  ======  ======

4. Timing before and after
==========================

The worst slack of each mode and corner of both layouts, from the same
run, is given in the following table.

=======  ==========  ==========  ==========  ==========  ==========
Mode     Corner      Setup 1.0   Setup 1.1   Hold 1.0    Hold 1.1
=======  ==========  ==========  ==========  ==========  ==========
func     slow        +1.122      +1.094      +0.176      +0.176
func     typical     +2.251      +2.249      +0.093      +0.093
func     fast        +2.535      +2.534      +0.038      +0.038
shift    slow        +7.267      +7.263      +0.278      +0.278
shift    typical     +7.580      +7.577      +0.148      +0.148
shift    fast        +7.745      +7.744      +0.064      +0.064
=======  ==========  ==========  ==========  ==========  ==========

The worst function-mode setup path of 1.1 at the slow corner is the new
logic, from the code NCO to the control unit's flag::

    1.0940  u_code_nco.nco_valid$_DFF_PP0_   u_control.incomplete$_DFFE_PP0P_
    1.1220  u_eye_ram1.g_deep.u_macro        u_eye_ram1.read_data_q[16]$_DFF_P_

The second line is the worst path of 1.0, unchanged. The worst hold paths
of both layouts are the same SRAM write-data paths as in run 010.

5. Other figures
================

The other figures of both layouts are given in the following table.

==================================  ==================================  ==================================
Figure                              1.0                                 1.1
==================================  ==================================  ==================================
Core clock skew, insertion (own)    0.534 ns, 1.833 ns                  0.534 ns, 1.833 ns
Port skew, core and fabric          0.156 ns, 0.023 ns                  0.156 ns, 0.024 ns
Static drop, VDD and VSS            0.113% (1.36 mV), 0.076% (0.92 mV)  0.113% (1.36 mV), 0.076% (0.92 mV)
Power (workload, typical corner)    57.14 mW                            57.14 mW
Idle ratio (own)                    9.32% (3.797 over 40.766 mW)        9.34% (3.809 over 40.775 mW)
Design area                         1,677,850 um2                       1,678,217 um2
Coverage                            99.7% lines, 98.7% branches         99.7% lines, 98.7% branches
Mutants, all and control            28 of 30, 18 of 20                  29 of 30, 17 of 20
LVS instances, nets, ports          115,583, 36,813, 127                115,616, 36,856, 127
DRC, LVS                            0 markers of 590 rules, passed      0 markers of 590 rules, passed
==================================  ==================================  ==================================

The own checks on the ECO layout were the scan shift through all eight
chains, the bench of version 2 from all ones, the four-state run on the
final netlist, the clock tree, the clock slew (no limit is set in the
constraints, said plainly by the check), the idle ratio, TopMetal2, the
floorplan and scan targets on the final DEF, the patch check, and the
read-in check of the views in build/eco1/handoff. Each was also run on its
bad input, where it failed for the stated reason.

6. Release run
==============

Run 014 is ``signoff run signoff/batten_sqm_eco1.toml --release`` on the
build of run 013 with its ``runs/signoff.csv``, in a clone of commit
d3e32d6. It took 13 min 47 s and gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS batten_sqm-eco1: 32 passed; not applicable: levels, faults

The release bars left nothing out but the kit's extra DRC rules, which a
release of over 10,000 cells does not run. Its mutant check caught 28 of
30 and 17 of 20, with the survivors 5, 28, 94, 97 and 101, so mutant 28 was
decided in run 013 and not in run 014.

7. Not checked
==============

The kit's extra DRC rules and the density rules were not run, and the
SRAMs are black boxes in DRC and LVS, as in 1.0. The sign-off ``rtl``
check settles multiplier compare points by random simulation, 229 in 1.0
and 226 in 1.1. The mutants that the command's proof leaves undecided
after about a minute change from run to run: in run 013 the survivors of
1.0 were 4, 28, 97 and 101, and those of 1.1 were 5, 94, 97 and 101
(doc/verification.rst, section 5). The clock slew check has no limit to judge. The version 2 bench
has the weaknesses listed in doc/verification.rst, section 5.
