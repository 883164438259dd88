.. ===========================================================================
.. 017_compact_floorplan.rst   Floorplan of the compact derivative
.. ===========================================================================

==============================================
Run 017: floorplan of the compact derivative
==============================================

1. Result
=========

The compact derivative (doc/specification.rst, section 14) was laid out
in an outline of 1,862.88 x 1,330.56 um (2,478,674 um2, 17.7% below 1.0)
with its macros in arrangement D: the Welch and snapshot memories across
the west of the transform channel, the FFT banks across its east, and the
eye and fold banks across the chip-domain channel. Arrangement B, with the
transform channel mirrored, was built beside it and compared at global
placement and global route. D was kept: its placed slack is +0.427 ns
against -0.116 ns, its first global route overflows 10,054 tracks against
11,310, its slack on global routes is +0.416 ns against +0.290 ns, and its
butterfly sits 182 and 293 um from the pin edges of its FFT banks against
838 and 1,278 um. Neither overflows after the router's extra passes. The
first detailed route of D met every target of the flow (section 5), and
the layout was taken to sign-off (record 018).

The shared stage scripts gained settings for the derivative. With their
1.0 values the 1.0 and 1.1 layouts rebuild as they were (section 6).

2. Plan
=======

``make compact-plan`` (compact/plan.py) derived the outline, the channel
heights and the channel loads before the first layout run, as section 14
of the specification gives. Its figures for both arrangements and for
1.0's rows in the compact core are given in the following table, as
estimated shares of each zone's rows.

=====================  ===============  ===============  ==========================
Zone                   D                B                1.0's rows (not laid out)
=====================  ===============  ===============  ==========================
Column                 65.1%            61.1%            64.9%
Transform channel      65.5%            65.6%            105.2%
Chip-domain channel    65.4%            65.4%            49.3%
Passage                51.0% (100 um)   51.0% (100 um)   none (1.6 um)
Rest of the rows       63.8%            68.5%            26.2%
=====================  ===============  ===============  ==========================

With 1.0's rows the transform channel would carry 105% of its rows, since
it holds the butterfly, the packet unit, the Welch loop and the snapshot,
and the fold row would leave no passage, so those rows were not tried.
D and B share the chip-domain side and differ in the transform channel
only, so the plan cannot tell them apart: they were compared by layout.

3. Comparison
=============

Both arrangements were built from the same sources and settings, but for
the macro plan, with ``make compact-place compact-probe``: B as
``COMPACT_FLOW=build/trial_b/flow COMPACT_SETTINGS=compact/arrangement_b.tcl``.
compact/probe.tcl routes the legal placement globally with the route
stage's layers and adjustments, and starts no detailed route. Placed slack
is that of the timing stage: the slow corner with scan flip-flops, clock
gates, derates and uncertainty, and ideal clocks. The figures are given in
the following table.

================================================  ==========================  ==========================
Figure                                            B (before)                  D (after)
================================================  ==========================  ==========================
Placed slack, core_clk, fabric_clk                -0.116 ns (1 endpoint),     +0.427 ns, +2.057 ns
                                                  +2.571 ns
Worst placed path                                 ``u_eye_ram0`` read into    code NCO into the carrier
                                                  ``read_data_q[3]``, a       NCO (``u_code_nco.
                                                  capture register 0.18 pF    incr_take`` to
                                                  away                        ``u_wipeoff.phase[31]``)
Global route, first pass                          11,310 tracks on 7,444      10,054 tracks on 6,074
                                                  gcell edges                 gcell edges
Global route, last pass                           0                           0
Slack on global routes, ideal clocks              +0.290 ns                   +0.416 ns
Routing resource used (Metal2 to Metal5)          23.2%                       21.7%
Global wire length                                2,926,418 um                2,775,780 um
Butterfly median to ``u_fft_ram0`` pin edge       838 um                      182 um
Butterfly median to ``u_fft_ram1`` pin edge       1,278 um                    293 um
Design area after legal placement                 1,644,179 um2 (70%)         1,642,996 um2 (70%)
================================================  ==========================  ==========================

The butterfly is ``u_transform``, its multipliers among it, and its
distance is the Manhattan distance from its median cell to the middle of
each bank's pin edge (``make units``). No region holds it: in D the
placer put it between its banks, with the rest of the transform in the
east end of the chip-domain channel and beside the fold row's east end.

The places of the units (median and the box from the 5th to the 95th
percentile, um) and the channel densities, as ``make units`` measured them
on the legal placement, are given in the following tables.

================  ==============  =======================  ==============  =======================
Unit              B, median       B, box                   D, median       D, box
================  ==============  =======================  ==============  =======================
``u_input``       29, 376         21-38 x 282-592          28, 637         21-40 x 482-747
``u_wipeoff``     139, 486        42-245 x 293-701         132, 463        50-246 x 289-701
``u_code_nco``    153, 845        48-266 x 690-917         161, 860        48-266 x 660-917
``u_fold``        845, 338        339-1352 x 293-421       1018, 335       358-1633 x 297-369
``u_eye``         1625, 346       660-1819 x 206-516       1037, 516       696-1142 x 353-686
``u_packet``      647, 1004       108-1006 x 883-1261      830, 958        126-1053 x 762-1257
``u_control``     193, 1038       56-1013 x 531-1079       249, 1019       60-775 x 705-1045
``u_transform``   1423, 902       998-1814 x 62-1026       1554, 939       1092-1818 x 153-1091
``u_welch``       1152, 981       1027-1311 x 573-1030     903, 977        485-1093 x 713-1053
``u_snapshot``    1110, 667       1090-1322 x 626-868      841, 690        754-890 x 671-868
================  ==============  =======================  ==============  =======================

=====================  ==================  ==================  ==================  ==================
Channel                B, mean             B, 95th percentile  D, mean             D, 95th percentile
=====================  ==================  ==================  ==================  ==================
Column                 60.5%               73.3%               60.0%               75.0%
Transform channel      62.7%               67.9%               62.7%               69.1%
Chip-domain channel    62.2%               68.2%               62.1%               69.4%
Passage                62.8%               67.4%               62.1%               71.4%
Core                   61.0%               71.0%               60.9%               72.1%
=====================  ==================  ==================  ==================  ==================

Every channel stays below two thirds of its rows on average, and the
placer's density target of 0.66 holds each 50-um bin near it. In B the
butterfly sits between the Welch and snapshot memories, 800 to 1,300 um
from its banks, and its read paths cross the transform channel's length;
in D the FFT banks, the butterfly and the transform's east end lie
together. The Welch loop and the snapshot then sit by their memories in
the west, beside the front end that feeds the snapshot, and the packet
unit under its pins between them. The routing-demand maps (estimated
congestion of the nets over the legal placement, compact/congestion.tcl)
show the same load in the channels of both, with the hottest places at
the sample pins in the column and at the fold row's east end.

==========================  ==========================================
Picture                     Layout
==========================  ==========================================
``017_units_b.png``         units of B (colours as in record 007)
``017_units_d.png``         units of D
``017_congestion_b.png``    routing-demand map of B
``017_congestion_d.png``    routing-demand map of D
==========================  ==========================================

4. Spare cells
==============

The first layout of D found 115 spare cells inside the 30-um strips on the
macros' pin sides: the groups had been placed just outside a strip, and
legalization moved some cells one row into it. The floorplan check failed
on it (``spares/clear``). The groups now keep 8 um clear of every keep-out
and strip, and the check passes on the placed and on the final layout.
Each group was given three tie cells, since one would have driven 18
inputs against the fanout limit of 8.

5. First layout of D
====================

The whole flow of D ran once to GDS, with the spare groups as they now
stand (``make compact-flow``, about 1.5 minutes a build on 4 threads). The
flow's final report gave setup +1.128 ns at the slow corner and hold
+0.070 ns at the fast corner, no router violation, no antenna violation
after the route stage's diodes, no slew, capacitance or fanout violation,
a core_clk skew of 0.487 ns and an insertion delay of 1.687 ns
(``make compact-checks``), and 1,684,117 um2 of design area (72% of the
core). A second build in another folder (build/compact2) gave the same
final DEF, netlist and SPEF byte for byte and the same GDS content
(scripts/compare_builds.py).

6. The 1.0 and 1.1 layouts
==========================

The shared scripts changed as follows: flow/settings.tcl sources the file
that FLOW_SETTINGS names and gives the new settings their 1.0 values
(``band_split`` 0.5, no front-end bounds, no spare groups), flow/floorplan.tcl
gains the ``edge`` rule and counts the planned spare area (0 for 1.0),
flow/place.tcl takes the column's bounds from the settings and makes spare
groups when the settings ask for them, and flow/units.tcl finds the column
and the passage from the macros. The 1.0 flow and ECO 1 were rebuilt with
these scripts (``make finish eco-layout``) and their final layouts compared
with those of run 015 (build of commit 0880a0b, before the change) by
``python3 scripts/compare_builds.py REFERENCE build flow/final/batten_sqm
eco1/flow/final/batten_sqm``. The DEF, the netlist and the SPEF of both
are equal byte for byte and the GDS equal in content (klayout's layout
comparison; the header holds the time of writing). The comparison fails,
as it must, on a copy with one component moved in the DEF and on a GDS
with one shape added.

7. Not checked
==============

A third arrangement was not built: the plan ruled out 1.0's rows, and the
two that were built both met the floorplan's bars. The routing-demand maps
are estimates over the placement, not the global router's own congestion,
which found no overflow on either.
