.. ===========================================================================
.. 007_frontend_column.rst   Front end placed in the west column
.. ===========================================================================

=========================================
Run 007: front end in the west column
=========================================

1. Result
=========

The input register, the wipe-off with its carrier NCO and the code NCO are
now placed in the south part of the west column, beside the sample pins
and the chip-domain channel. Placed core_clk slack rose from +0.191 to
+0.446 ns, the first pass of global routing overflowed 5,697 tracks instead
of 8,850, and the final layout meets setup with +1.141 ns at the slow
corner against +0.958 ns. The sign-off hold margins fell by 12 to 47 ps
and stay positive at every corner. The detailed route has no violation, the
floorplan check passed (52 items at the floorplan, 70 on the placed
design, and the turned copy failed as it must), the placed netlist was
proved equivalent to the RTL, and ``make early`` passed its four checks on
the placed layout.

The quick sign-off run (``--only slack,electrical``) on the final layout
gave::

    PASS  electrical   19 of 19 items passed, 104 s
    PASS  slack        39 of 39 items passed, 104 s
    figures: period_ns=8.333 setup_slack_ns=1.1483 hold_slack_ns=0.031693
    SIGNOFF PARTIAL batten_sqm (not signed off): 2 passed; not run: lock, design, ...

2. Cause
========

No script placed the front end, so the placer put each unit where its
wires were shortest. The wipe-off landed in the west of the chip-domain
channel, next to the fold, and both NCOs landed in the transform channel
near the register file, 1,300 to 1,500 um east of the sample pins. The
column held 89,392 um2 of cells (28.6% of its rows), most of them butterfly
cells that had spilled out of the transform channel, and only 6,512 um2 of
front-end cells. The ``smp_valid`` port buffer drove 0.21 pF to a register
far from the pin.

The places of the units at placement are given in the following table, as
the median cell position and the box from the 5th to the 95th percentile
of the cells' x and y (um).

================  ==============  ====================  =============  ====================
Unit              Before, median  Before, box           After, median  After, box
================  ==============  ====================  =============  ====================
``u_input``       133, 452        21-1083 x 403-1034    29, 433        21-51 x 316-531
``u_wipeoff``     510, 418        253-793 x 327-497     125, 342       48-219 x 89-633
Carrier NCO       1286, 996       1066-1446 x 943-1030  109, 898       67-187 x 758-943
``u_code_nco``    1520, 1087      1419-1743 x 788-1155  152, 845       42-232 x 622-943
``u_fold``        1673, 357       1166-1859 x 293-482   606, 410       370-1279 x 327-486
``u_transform``   192, 1030       43-666 x 626-1223     1849, 913      1057-2001 x 486-1128
``u_packet``      1591, 1041      993-1987 x 690-1351   634, 1098      104-1165 x 996-1348
================  ==============  ====================  =============  ====================

The carrier NCO is the ``phase``, ``frequency`` and ``loaded`` registers of
``u_wipeoff`` and the gates that feed only them.

3. Fix
======

The placement script now finds the front end and holds it in a region
during global placement. A cell belongs to the front end when its name lies
in ``u_input``, ``u_wipeoff`` or ``u_code_nco``, or when every load that it
drives does. The region spans the column from the core's west edge to the
keep-out of the first macro (220 um) and rises from the core's south edge
until the front end fills half of its rows. The log line is::

    place: 6998 front-end cells, 103080 um2, in the column 20.16-240.16 x 22.68-960.12 um

The region is removed after global placement, because repair and clock
buffers join no group and detailed placement would push those of the front
end out of it. The front end stays where global placement put it.

With the front end at the west edge, the fold moved west towards it, and
the packet unit, whose register file sets both NCOs, spread west along the
transform channel and into the north of the column. The butterfly moved to
the east end of the transform channel and into the passage, nearer the
snapshot and Welch memories. The transform channel holds about
295,000 um2 of butterfly and packet cells against 437,000 um2 of rows, so
both must spread past their places in the first floorplan.

The layouts that were tried are listed in the following table. Each was
taken through global routing before the next was chosen.

=======================================  ==============  ================  ==============  ==========================
Layout                                   Placed WNS      First overflow    Last overflow   Slack after route repair
=======================================  ==============  ================  ==============  ==========================
Before (no region)                       +0.191 ns       8,850 tracks      0               +0.92 ns
Region over the whole 240-um column      +0.599 ns       7,075 tracks      1 track         +1.13 ns
Column narrowed to 160 um, whole column  +0.491 ns       7,473 tracks      0               +0.94 ns
Region in the south of the column        +0.446 ns       5,697 tracks      0               +1.13 ns
Also the butterfly between FFT banks     -0.479 ns       not routed        not routed      not routed
=======================================  ==============  ================  ==============  ==========================

The region in the south of the column was kept. Over the whole column the
front end spread to the north and pushed the butterfly into the east of
the chip-domain channel, and global routing ended with an overflow. The
narrowed column moved every west macro 80 um west and widened the passage,
but the front end then filled the column at 50% from end to end and the
NCOs sat about 700 um from the sample pins. A second region that held the
butterfly between the FFT banks and in the north of the column failed
17 endpoints at placement, with the routing estimate at 6.4 times the
target in its worst 1%.

4. Figures
==========

The figures before and after the fix are given in the following table.
Placed timing is that of ``make timing`` at the slow corner with ideal
clocks, and final timing that of ``build/flow/final/timing.txt``.

======================================  ======================  ======================
Figure                                  Before (d1aa14e)        After
======================================  ======================  ======================
Placed setup, core_clk, fabric_clk      +0.191 ns, +2.501 ns    +0.446 ns, +2.158 ns
Placed hold, slow, ideal clocks         -0.672 ns               -0.672 ns
Worst ``smp_*`` setup, hold (placed)    +2.925 ns, +0.383 ns    +4.137 ns, +0.288 ns
Worst path from ``u_input`` (placed)    +1.437 ns               +1.305 ns
Worst path through the FFT banks        +1.616 ns               +0.936 ns
Routing estimate of placement, top 1%   1.09 of target          2.55 of target
Global route, first pass                8,850 tracks            5,697 tracks
Extra passes of global routing          4                       5
Setup, hold after global route          +0.91 ns, +0.01 ns      +1.01 ns, -0.04 ns
Setup, hold after route repair          +0.92 ns, +0.10 ns      +1.13 ns, +0.10 ns
Hold buffers added in the route stage   168                     267
Detailed route violations               0                       0
Wire length                             2,273,868 um            2,314,116 um
Final setup, slow, core_clk             +0.958 ns               +1.141 ns
Final setup, slow, fabric_clk           +2.529 ns               +2.027 ns
Final hold, slow and fast, core_clk     +0.158 ns, +0.060 ns    +0.171 ns, +0.051 ns
Sign-off setup, slow, typ, fast         +0.891, +2.284, +2.574  +1.148, +2.197, +2.508
Sign-off hold, slow, typ, fast          +0.189, +0.111, +0.044  +0.142, +0.081, +0.032
Cells placed                            36,359                  36,229
Design area, utilization                1,679,013 um2, 58.7%    1,675,833 um2, 58.6%
Clock buffers                           1,123                   1,009
======================================  ======================  ======================

The first pass of global routing reported, before and after::

    [INFO GRT-9038] Overflow of the first routes: 8850 tracks on 5307 gcell edges, 4318 edges short of tracks.
    [INFO GRT-9038] Overflow of the first routes: 5697 tracks on 3921 gcell edges, 2712 edges short of tracks.

The sign-off figures before are those of run 006 on the same layout. The
placed hold figure is the SRAM byte-mask pins, which the SRAM clock lead
mends after the clock tree. The worst sign-off hold is now from
``u_fft_ram0.write_data_q[17]`` into the macro's ``B_DIN[17]`` at the fast
corner, and at the slow corner from ``u_code_nco.fe_bin1[2]`` into the scan
input of a fold bank register, a scan neighbour across the column's edge.

The cell densities of the channels are given in the following table.
``make units`` measures them on the placed layout as standard-cell area
over row area, with each cell counted at its centre. The channels are
bounded by the macro rows and their 20-um keep-outs, and the 95th
percentile is taken over 50-um bins at least half covered by rows.

===============================  ============  ===========  ===========  ==========
Channel (um)                     Before, mean  Before, p95  After, mean  After, p95
===============================  ============  ===========  ===========  ==========
Column, 20-240 x 23-1444         28.6%         62.3%        41.3%        63.9%
Transform, 240-2033 x 967-1212   49.1%         62.1%        47.2%        62.3%
Chip domain, 240-2033 x 285-532  47.2%         61.9%        36.6%        61.1%
Passage, 1889-2033 x 532-967     46.2%         59.7%        55.7%        65.2%
Core                             40.0%         62.9%        40.0%        62.8%
===============================  ============  ===========  ===========  ==========

On the final layout the densities are 43.0% in the column, 50.5% in the
transform channel, 39.3% in the chip-domain channel and 57.6% in the
passage.

5. Pictures
===========

The pictures show the cells coloured by unit: ``u_input`` green, the code
NCO yellow, the wipe-off cyan, the carrier NCO magenta, the fold red, the
butterfly dark green, the eye loop dark magenta and the packet unit blue.
Cells of other units, and gates shared by two units, are not drawn.
``flow/units.tcl`` made all three (``make units``, and with ``PICTURE_DEF``
and ``PICTURE_OUT`` for the others).

=============================  ==================================================
Picture                        Layout
=============================  ==================================================
``007_units_before.png``       placed layout of commit d1aa14e
``007_units_after.png``        placed layout of this run
``007_units_final.png``        final layout of this run
=============================  ==================================================

6. Not checked
==============

No whole sign-off was run. Its ``record`` check holds the figures to
``runs/signoff.csv``, which still holds those of run 005, so setup slack,
hold slack and wire length will differ there until a whole run records
new ones. The final channel densities of the layout before were not
measured. The butterfly no longer sits between the FFT banks, where the
first floorplan put it, and the paths through those banks lost 0.68 ns at
placement.
