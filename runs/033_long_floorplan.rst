.. ===========================================================================
.. 033_long_floorplan.rst   Floorplan of the long-code derivative
.. ===========================================================================

==================================================
Run 033: floorplan of the long-code derivative
==================================================

1. Result
=========

Release 3.0 (version 4, two 1024x64 fold banks) was given a new outline
of 2,000.16 x 1,428.84 um (2,857,909 um2, aspect 1.400, 0.8% under the
goal of 2,880,000 um2) with 64.93% utilization at the floorplan, planned
spares included. Three macro arrangements were laid out to legal
placement and routed globally. Arrangement F was chosen and is the
default of long/settings.tcl: the FFT banks side by side in the middle
band, the Welch and snapshot memories in the north row, and the fold row
east of a front-end column that runs from the core's south edge to the
north row. It is the only one of the three with no failing placed
endpoint (+0.086 ns, the fold read with ideal clocks) and no overflow
after the router's extra passes, and its first global route overflows
half as many tracks as the others.

Each SRAM wrapper's clock gate now stands 32 to 47 um from its macro's
clock pins, placed and then fixed by the place stage, and the floorplan
check holds it within 100 um. The 128 fold read registers stand at their
output pins, at most 33 um away, with no cell ahead of them. At the tree
stage, on placement wires, the fold reads keep +0.373 and +0.350 ns with
leads of 0.336 and 0.355 ns (section 4). No detailed route was run.

2. Outline and plan
===================

The version 4 synthesis (``make long-synth``, run with the bench patch
left out of ``LONG_PATCHES``, since it was not written yet) has 28,868
cells, 503,619 um2 of standard cells (1.3% over 2.2) and 1,251,548 um2 of
macros. With the 32 spare groups (5,167 um2) the core must hold
2,708,207 um2 at 65%, which with the flow's insets of 20.16 and 22.68 um
and whole rows gives a core of 1,959.84 x 1,383.48 um.

The four macro rows of 2.0 take 939 um of that height. Placing the two
137-um FFT banks side by side in the middle band, with the Welch and
snapshot memories across the transform channel from them in the north
row, cuts the rows to 884 um, so the two channels together keep 2.0's
height (369 um between keep-outs, against 361 um) on a core that is 7.5%
wider. ``make long-plan`` (long/plan.py) estimates
each zone's load from 2.2's unit areas in its final layout (656,606 um2),
grown by 1.3% as the version 4 netlist is. Its figures for the three
arrangements are given in the following table, as shares of each zone's
rows.

=====================  ===============  ===============  ===============
Zone                   F                E                D
=====================  ===============  ===============  ===============
Column                 54.0%            67.7%            67.4%
Transform channel      64.4%            62.5%            73.9%
Chip-domain channel    56.2%            56.2%            67.1%
Passage                38.8% (220 um)   29.5% (220 um)   21.0% (238 um)
Rest of the rows       45.1%            44.6%            41.8%
=====================  ===============  ===============  ===============

D is 2.0's arrangement with the new macros. Its transform channel and
column carry 74% and 67%, above the two-thirds rule, as the review
(L7) found. E and F share the new rows and differ only in the fold row.
E starts it at the core's west edge, so the column stops at the fold
row's keep-out and about 95,000 um2 of rows lie free at the fold row's
east end. F starts it after the column, so those rows move to the column's
south part, beside the front end and the west end of the fold banks. The
middle band is split at 0.35 in E and F, since the transform channel
carries about twice the chip-domain channel's load.

3. Comparison
=============

Each arrangement was built from the same synthesis and settings with
``make long-place long-probe``, E and D as ``LONG_FLOW=build/long/trial_e/flow
LONG_ARRANGEMENT=E`` and ``LONG_FLOW=build/long/trial_d/flow
LONG_ARRANGEMENT=D``, each in under a minute on four threads. The probe
routes the legal placement globally with the route stage's layers and
adjustments (compact/probe.tcl). Placed slack is that of the timing
stage: the slow corner with derates and uncertainty and ideal clocks. The
figures are given in the following table.

================================  ========================  ========================  ========================
Figure                            F (chosen)                E                         D
================================  ========================  ========================  ========================
Placed slack, core_clk            +0.086 ns (0 failing)     -0.697 ns (1 failing)     -0.166 ns (13 failing)
Worst placed path                 ``u_fold_ram1`` read      ``u_fold.presum_i[0]``    ``scan_en`` to
                                  into ``read_data_q``      to ``u_fold.saturated``   ``u_eye.u_lane1``
Placed slack, fabric_clk          +1.877 ns                 +2.478 ns                 +1.575 ns
Global route, first pass          5,678 tracks on 3,458     11,957 tracks on 4,848    12,041 tracks on 7,571
                                  gcell edges               gcell edges               gcell edges
Global route, last pass           0                         5 tracks                  2 tracks
Tightest place                    92% (column, south)       105% (transform)          99% (fold row end)
Slack on global routes            +0.089 ns                 -0.008 ns                 +0.088 ns
Routing resource used             19.88%                    20.74%                    21.20%
Global wire length                2,827,640 um              2,928,277 um              2,978,922 um
Floorplan check, placed           85 passed                 85 passed                 84 passed, 1 failed
================================  ========================  ========================  ========================

In E the fold loop is drawn apart. Its 32-bit sum and saturation path
(``u_fold.presum_i[0]`` to ``u_fold.saturated``, 30 cells deep) misses
by 0.697 ns, because the placer put part of ``u_fold`` into the free rows
at the fold row's east end (its cells reach down to y 248 um), away from
the banks' pins. The same endpoint keeps +0.46 ns in F. D fails 13
endpoints, its transform spreads over the east half of the core from the
fold row to the north row, and legalization pushed 26 spare cells into
the pin-side strip of ``u_fft_ram0`` (``spares/clear``). F's tightest
global-route place lies in the front end's column, among the wipe-off's
cells.

The densities that ``make units`` measured on the legal placement
(625,048 um2 of cells in F, before the tree and hold cells) are given in
the following table.

=====================  ==============  ==============  ==============
Channel                F               E               D
=====================  ==============  ==============  ==============
Column                 55.8%           56.2%           57.2%
Transform channel      54.9%           57.4%           59.1%
Chip-domain channel    58.5%           58.2%           58.8%
Passage                44.2%           57.9%           50.1%
Core                   53.1%           53.3%           54.8%
=====================  ==============  ==============  ==============

The places of the main units in F and E (median and the box from the 5th
to the 95th percentile, um) are given in the following table.

===============  ============  =======================  ============  =======================
Unit             F, median     F, box                   E, median     E, box
===============  ============  =======================  ============  =======================
``u_wipeoff``    141, 210      35-253 x 51-421          120, 626      39-227 x 444-841
``u_code_nco``   159, 603      69-262 x 486-709         196, 973      105-268 x 735-1075
``u_fold``       1148, 459     442-1913 x 429-512       1367, 437     526-1848 x 248-486
``u_eye``        1114, 645     576-1228 x 463-765       1245, 493     729-1923 x 391-584
``u_transform``  1126, 1064    815-1797 x 962-1261      1256, 996     1022-1882 x 644-1117
``u_packet``     510, 1053     83-899 x 769-1366        709, 1144     327-1035 x 977-1370
``u_welch``      1418, 1094    1094-1682 x 879-1136     1310, 1106    1052-1791 x 739-1143
``u_snapshot``   681, 1068     637-1124 x 1049-1125     883, 996      860-1161 x 973-1151
===============  ============  =======================  ============  =======================

In F the data flow reads from the west edge. The wipe-off sits in the
column's south part beside the fold row's west end, the code NCO above
it, and the fold and eye loops run east along the chip-domain channel
and the passage. The packet unit sits under its pins between the
snapshot and Welch memories, and the butterfly fills the transform
channel between its two banks (median 640 um from the middle of each
bank's pin edge, whose 64 pins span 700 um).

The pictures are given in the following table. The unit and congestion
pictures are those of ``make long-probe`` (flow/units.tcl and
compact/congestion.tcl, estimated congestion of the nets over the legal
placement), and the layout picture is flow/picture.tcl on F's legal
placement. Each was reduced to 480 or 640 pixels and 256 colours.

====================================  ==========================================
Picture                               Layout
====================================  ==========================================
doc/images/long_layout_f.png          legal placement of F
doc/images/long_units_f.png           units of F (colours as in record 007)
doc/images/long_units_e.png           units of E
doc/images/long_units_d.png           units of D
doc/images/long_congestion_f.png      routing-demand map of F
doc/images/long_congestion_e.png      routing-demand map of E
doc/images/long_congestion_d.png      routing-demand map of D
====================================  ==========================================

4. SRAM gates and fold reads
============================

The floorplan check now measures, on every placed layout, the Manhattan
distance from each SRAM clock pin to the clock gate that it hangs from,
through the lead buffers. It is judged against ``sram_gate_reach`` where
a settings file sets it (100 um for 3.0) and reported otherwise. On the
final 2.2 and 2.3 layouts it reads 52 to 427 um and 59 to 538 um, and
``u_fft_ram0``'s gate in 2.3 reads 538 um from its A_CLK pin.

The place stage puts each wrapper gate in the third row beyond its
macro's keep-out, in line with its clock pins. In the first build of F
the gate was released after global placement, and the tree builder
moved five of the eight gates 109 to 532 um from their macros (the check
on the tree stage's DEF)::

    check_floorplan: FAIL gate_distance/u_fft_ram0 (u_fft_ram0.u_gate.u_cell 502.3 um from A_CLK, u_fft_ram0.u_gate.u_cell 531.7 um from B_CLK, at most 100.0 um)
    check_floorplan: FAIL gate_distance/u_fold_ram0 (u_fold_ram0.u_gate.u_cell 254.9 um from A_CLK, at most 100.0 um)

The gates are now fixed from the place stage on, and stand 32.3 to
47.2 um from their clock pins after the tree. ``make long-check-floorplan``
fails a copy of the placed DEF whose ``u_fold_ram0`` gate is moved
200 um east (232.3 um from its pin), on that item alone.

The fold read registers are placed at their output pins by the same
step (``sram_read_registers``). Left to the timing-driven placement, they
stood within 35 um in F, but in E four ``u_fold_ram0`` registers and one
of ``u_fold_ram1`` ended far from their pins behind buffers that repair
added, and the read missed by 0.394 ns. The results with and without the
step are given in the following table, at legal placement with ideal
clocks. The farthest register is that of scripts/sram_read_wires.tcl,
from the pin to the register's origin, over the registers that a pin
drives directly.

===========================  ===================  ===================  ===================  ===================
Figure                       F, step              F, without           E, step              E, without
===========================  ===================  ===================  ===================  ===================
``u_fold_ram0`` read slack   +0.087 ns            +0.085 ns            +0.087 ns            -0.394 ns
``u_fold_ram1`` read slack   +0.086 ns            +0.083 ns            +0.085 ns            -0.004 ns
Output pins through a cell   0                    0                    0                    5
Farthest register            38.6 um              35.1 um              42.9 um              41.6 um
===========================  ===================  ===================  ===================  ===================

The step costs F nothing in slack and 0.5% of global wire, and the
floorplan check now fails any fold output pin whose net passes another
cell before its register (``read_registers``). The other memories' read
registers stand up to 287 um from their pins behind buffers, with
+0.676 ns or more at the tree stage.

``make long-tree`` took F through the clock tree. The figures at the slow
corner on placement wires are given in the following table, beside those
of the 2.2 layout at the same stage.

======================================  ====================  ====================
Figure                                  2.2, tree stage       3.0 F, tree stage
======================================  ====================  ====================
SRAM leads                              0.340 to 0.446 ns     0.333 to 0.408 ns
Fold leads                              0.353, 0.347 ns       0.336, 0.355 ns
Clock pins, SRAM pins included,         1.626, 2.119 ns       1.584, 2.019 ns
earliest, latest
Skew with the SRAM pins                 0.493 ns              0.435 ns
Fold read slack                         not measured          +0.373, +0.350 ns
Setup, hold after the tree's repair     not measured          +0.35 ns, +0.09 ns
======================================  ====================  ====================

The clock pins are those of ``cts/clock_spread.txt`` at the end of the
tree stage, after the leads and the branch balance. 2.2 went from
0.493 ns at this stage to 0.557 ns routed. The fold leads
stay within 2.2's, and the fold read keeps its margin through the read
register at the pin rather than through a longer lead. The project's own
timer (scripts/timing_classes.tcl on the tree stage's DEF) reads the
worst path that does not start at an SRAM at +0.549 ns (butterfly), above
the +0.15-ns floor.

5. The earlier releases
=======================

The shared scripts changed as follows. flow/settings.tcl gains
``sram_gate_reach`` and ``sram_read_registers``, both empty, and
flow/place.tcl places and holds gates and registers only when they are
set. scripts/check_floorplan.tcl reports the gate distances of every
placed layout on lines that start with ``REPORT`` and counts no verdict
for them unless the settings ask. 1.0 and 2.2 were rebuilt through legal
placement in build/long/check_1_0 and build/long/check_2_2, and their
DEF (and the 2.2 netlist) equal those of builds made before the change,
byte for byte. The placed 2.2 check passes 75 items, as before.

6. Not checked
==============

No detailed route, extraction or sign-off run was made on any
arrangement. The bench patch of version 4 did not exist yet, so the
sources were made with ``LONG_PATCHES`` naming the seven other patches,
``make long-bench`` was not run, and ``make ci`` and ``make signoff``
cannot make their shared sources until it exists. ``make ci`` was not
run as a whole, since its three lines take more than eight threads.
``make long-ci`` (the floorplan check with its failing cases and the
early sign-off run, which passed ``constrained``, ``exceptions`` and
``sdc``) took 44 s on a built placement. The channel loads of
section 2 are estimates from 2.2's unit areas and shares chosen by hand,
and the routing-demand maps estimate the nets over the placement. The
fold read slacks at the tree stage rest on placement wires and the slow
Liberty view of the 1024x64 macro. The earlier releases were compared
through legal placement, not to their final layouts.
