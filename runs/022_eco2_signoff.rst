.. ===========================================================================
.. 022_eco2_signoff.rst   Route, sign-off and release of ECO 2
.. ===========================================================================

===============================================================
Runs 021 to 023: route, sign-off and release of ECO 2 (2.1)
===============================================================

1. Result
=========

ECO 2 (doc/specification.rst, section 15) was made on the routed compact
database of release 2.0 with the change list of record 021, in nine spare
cells and new metal alone, and met every target of the block on its
first route. ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 8449d3c (run 022) signed off 1.0, ECO 1, the compact
layout and ECO 2 in turn, and ``signoff run
signoff/batten_sqm_compact_eco2.toml --release`` on the same build (run
023) passed with nothing open.

Run 022 gave, in turn::

    SIGNOFF PASS batten_sqm: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm-eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS batten_sqm_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm_compact-eco2: 31 passed; not applicable: levels, faults, record

and run 023::

    PASS  frozen       10 of 10 items passed, 193 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS batten_sqm_compact-eco2: 32 passed; not applicable: levels, faults

2. Runs
=======

Run 021 is ECO 2's first whole sign-off, on the working build, whose
ECO 2 layout is the one that run 022 rebuilt (section 7). It failed only ``record``, since ``runs/signoff.csv`` had no
row of the new configuration yet (31 passed, 11 min 42 s). Before it,
a run of the logic, timing, layout and deck groups (23 passed) and one of
the function group (5 passed) had been made on the same layout.

Run 022 rebuilt every stage of all four releases from committed files in
an empty build folder, wrote the four configurations' rows to
``runs/signoff.csv``, and ended with exit status 0 after 96 min 51 s on 8
cores. Every own check passed on each layout, and 47 failing cases
failed as they must. Run 023, the release run, took 10 min 42 s and
matched the 19 recorded figures of ECO 2.

3. Route
========

The whole ECO layout, from the edit to the final views, takes 32 s. The
held route (eco/eco_hold.tcl) held 36,709 nets with 598,855 wire shapes
as special nets, left the 31 neighbours of record 021 free and routed the
23 nets of the change list. It gave no pin-access error. Two violations
remained in its scratch session, on the held net ``_01745_`` at
(1013.4, 1146.5) um, far from the change: the held shapes there are
grown by one grid step (the DEF cannot hold a rectangle with both sides
odd), and the final layout keeps the original wire. The splice took the
new wiring of the 23 nets only, and the sign-off's ``routing`` and
``antenna`` checks passed on the final layout. The routed lengths of the
touched nets are given in the following table, in um.

==========  ========  ========
Layer       2.0       2.1
==========  ========  ========
Metal2        125.8     335.0
Metal3        847.9   1,868.3
Metal4        102.7     738.9
Metal5      1,504.9   1,225.7
==========  ========  ========

The longest new net is ``eco2_accum_ended``, from the buffer of group 12
to group 7 (482 um on Metal4 and 263 um on Metal5). doc/images/eco2_change.png
shows the change's nets on the final layout, west of the snapshot and
eye memories.

4. Frozen figures and masks
===========================

The sign-off's ``frozen`` check passed all ten items: ``base_layers``,
``placement``, ``clock_tree``, ``ports``, ``pins`` and ``outline`` show no
change, nor do the wires of TopVia1, TopMetal1, TopVia2 and TopMetal2. The
goals are given in the following table.

=================  ====  =====
Figure             Goal  2.1
=================  ====  =====
``cells_added``    0     0
``cells_removed``  0     0
``cells_resized``  0     0
``cells_moved``    0     0
``nets_rerouted``  60    23
=================  ====  =====

Only the 23 nets of the change list were rerouted. The router kept the
wires of the 31 freed neighbours as they were.

scripts/compare_gds_layers.py compared the 2.0 and 2.1 GDS layer by layer
in 138 s (views/2.1/masks.txt): Metal2, Via1, Via2, Metal3, Via3, Metal4,
Via4 and Metal5 changed, and every base layer, Metal1, TopVia1 and
TopMetal1 are equal. On a copy of the 2.1 GDS with a 2-um Activ box
added, the comparison fails with ``FAIL, base layers changed: Activ
(1/0)`` (``make test-masks``).

5. Timing
=========

The change's own paths kept the slack that record 021 estimated, as the
following table gives in ns (function mode, worst of the slow and fast
corners, extracted wires).

==================================================  ==========  ==========  ==========  ==========
Pin                                                 Setup 2.0   Setup 2.1   Hold 2.0    Hold 2.1
==================================================  ==========  ==========  ==========  ==========
``u_fold.track_open$_DFFE_PP0P_/D``                 4.620       3.852       0.439       0.538
``u_fold.decode_valid$_DFF_PP0_/D``                 5.898       5.684       0.488       0.413
``u_packet.u_decoder.read_value[0]$_DFFE_PP_/D``    2.564       2.132       0.387       0.385
==================================================  ==========  ==========  ==========  ==========

The worst function-mode setup path at the slow corner is now the command
decoder's ``field[3]`` into ``u_packet.u_dump.dump_active`` at
+1.104 ns, against 2.0's fold loop at +1.138 ns. On that path the net
``_00722_`` gained 10.6 fF in all, and 15.2 fF of its coupling now goes to the
new wire of ``_00710_`` to group 13, and the path lost 0.140 ns (from
+1.437 to +1.297 ns in a timing session on both databases). The fold
loop itself is unchanged. Hold stays at +0.057 ns at the fast corner in
function mode and +0.074 ns in shift mode.

6. Figures against 2.0
======================

The following table compares the sign-off and own-check figures of 2.1
(run 022) with those of 2.0 (run 019).

==============================  ==================  ==================
Figure                          2.0 (run 019)       2.1 (run 022)
==============================  ==================  ==================
Setup, func, slow               +1.138 ns           +1.104 ns
Setup, shift, slow              +6.714 ns           +6.714 ns
Hold, func, fast                +0.057 ns           +0.057 ns
Hold, shift, fast               +0.074 ns           +0.074 ns
Clock skew, own check           0.487 ns            0.487 ns
Insertion delay, own check      1.687 ns            1.687 ns
Port skew                       0.095 ns            0.095 ns
IR drop, VDD and VSS            0.141%, 0.087%      0.141%, 0.087%
Power, workload                 57.68 mW            57.68 mW
Idle ratio                      11.23%              11.24%
Placed cells                    36,633              36,633
Wire length                     2,180,851 um        2,182,437 um
Vias                            280,278             280,314
DRC markers                     0                   0
Coverage, lines and branches    99.7%, 98.7%        99.7%, 98.7%
Mutants, whole and control      29 of 30, 17 of 20  28 of 30, 16 of 20
==============================  ==================  ==================

The mutant survivors of version 3 are discussed in doc/verification.rst,
section 8.

7. Earlier releases
===================

ECO 1 now applies patches 01 and 02 by name. The final DEF, netlist and
SPEF of 1.0, 1.1 and 2.0 in run 022 are byte-equal to run 019's, and
their GDS files equal in content (scripts/compare_builds.py, 0 of 12
files differ). ECO 2's final DEF, netlist and SPEF of run 022 are
byte-equal to those of the working build of run 021, and its GDS equal
in content.

8. Not checked
==============

- The version 3 bench does not check the draining bound with the
  transform still running frames at E.
- The equivalence of mutants 28 and 107 in version 3 rests on an
  argument, not a proof.
- The LEF of 2.1 lists the supply pins first, and its Liberty views
  differ slightly from 2.0's (doc/integration.rst, section 11). Both were
  compared with 2.0's by script; only ``rebuilt`` judges them against the
  committed 2.1 views.
