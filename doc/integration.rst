.. ===========================================================================
.. integration.rst   Integration notes for the chip's top level
.. ===========================================================================

=============================
Batten-SQM integration notes
=============================

1. Block
========

Batten-SQM is delivered as one flat hard macro, ``batten_sqm``, for the
IHP SG13G2 process. The monitor receiver instantiates it twice, once for
each antenna. Each copy abuts its front-end block on its west edge and is
reached by the host link across the die through its north-edge packet
port. The block's function, ports and registers are specified in
doc/specification.rst and doc/interface.rst.

2. Hand-off views
=================

``make handoff`` builds the views of the following table into
``build/handoff/`` from the final layout, one corner a session. The LEF and
the Liberty views are also committed in ``views/`` by ``make
release-views``, and the sign-off holds them to the views just built.

==============================  ==============================================
File                            Content
==============================  ==============================================
``batten_sqm.gds``              The block merged with its standard cells and
                                SRAM macros, pins as labelled shapes, with
                                ``batten_sqm`` as its only top cell
``batten_sqm.lef``              Abstract with pins, obstructions on Metal1 to
                                Metal5 and TopMetal1, supply straps as pins
``batten_sqm.v``                Final netlist, scan chains stitched
``batten_sqm_CORNER.lib``       Timing view at ``slow``, ``typ`` and ``fast``
``batten_sqm_CORNER.spef``      Parasitics at each corner
``batten_sqm_func.sdc``         Function-mode constraints
``batten_sqm_shift.sdc``        Shift-mode constraints
==============================  ==============================================

The corners are those of the sign-off. The SPEF of the slow corner carries
max RC and that of the fast corner min RC, with every capacitance of the
kit's nominal extraction scaled by 1.12 and 0.88. Each SDC file stands
alone: the port budgets are written against a reference register clock pin
of the netlist, and no file is sourced.

3. Reading the views in
=======================

A chip top reads the kit's technology and cell LEF, ``batten_sqm.lef``
and the Liberty view of the corner being timed. The timing view carries
the block's own clock tree, so the top must time with propagated clocks.
The view is written without the block's derates and without a driving
cell on its inputs, so the chip's own 5% derates apply to it as to any
cell. It is written in function mode, but with ``scan_en`` as a false path
rather than a constant, so that ``scan_out`` keeps its arcs from the clock
(it is the last flip-flop of each chain ANDed with ``scan_en``). The chip
must hold ``test_mode`` and ``scan_en`` at 0 in function mode. The block's own STA reads the kit's cell and SRAM views, the netlist,
one SDC file and the SPEF of the corner.

The port budgets of section 6 count from the block's clock arrival at the
reference pin named in its SDC. A top that times from its clock ports adds
that arrival (``core_clk`` 1.59 to 1.76 ns and ``fabric_clk`` 1.03 to
1.14 ns at the slow corner, early to late, in the views of run 010) to
every input delay and takes it from every output delay.

4. Pins
=======

The pins are placed as in the following table. Every signal pin sits on
the block's edge.

==================================================  =====  =========  ============
Pins                                                Side   Layer      Clock
==================================================  =====  =========  ============
``core_clk``, ``core_rst_n``                        west   Metal3
``smp_valid``, ``smp_i0``, ``smp_q0``,              west   Metal3     ``core_clk``
``smp_i1``, ``smp_q1``
``fabric_clk``, ``fabric_rst_n``                    north  Metal2
``s_axis_*``, ``m_axis_*``                          north  Metal2     ``fabric_clk``
``test_mode``, ``scan_en``                          east   Metal3
``scan_in``, ``scan_out``                           east   Metal3     ``core_clk``
==================================================  =====  =========  ============

5. Supplies and TopMetal2
=========================

The supply pins are the vertical TopMetal1 straps of ``VDD`` and ``VSS``,
2.2 um wide at a pitch of 75.6 um. The chip's grid must feed them from
TopMetal2. The block draws nothing on TopMetal2, which belongs to the chip,
and the chip must not route over the block on Metal5 or below.

The chip's TopMetal2 straps must keep the kit's rule TM2.bR: two TopMetal2
lines that run side by side for more than 50 um, one of them wider than
5 um, must be at least 5 um apart. This holds for power straps and rings
too.

The static drop inside the block, fed at its TopMetal1 pins, is budgeted
at 3% of the supply on each rail, and run 010 measured 0.113% (1.36 mV)
on VDD and 0.076% (0.92 mV) on VSS. The drop of the chip's grid down to
those pins adds to it, so the chip's own limit must be shared out between
the two levels, with 3% of the supply left to the block.

6. Clocks and resets
====================

``core_clk`` must run at 120 MHz (135 MHz in release 2.3, section 13)
and ``fabric_clk`` at 100 MHz. The two are asynchronous, and the block
synchronizes every crossing itself. In scan shift both run at 25 MHz from
the tester and are timed together.

Each reset must be held for at least 16 cycles of its own clock and at
least 16 cycles of the other clock. The longer of the two is given in the
following table for each core clock.

================  ===========================  ===========================
Reset             Core clock 120 MHz           Core clock 135 MHz (2.3)
================  ===========================  ===========================
``core_rst_n``    160 ns (16 x 10 ns, fabric)  160 ns (16 x 10 ns, fabric)
``fabric_rst_n``  160 ns (16 x 10 ns, own)     160 ns (16 x 10 ns, own)
================  ===========================  ===========================

Sixteen core cycles are 133.3 ns at 120 MHz and 118.5 ns at 135 MHz, so
the fabric clock sets the width of both resets at either core clock. The
testbench holds each reset for 160.5 ns. Either reset may
be asserted alone, and the outcome is given in doc/interface.rst, section 8.

7. Port timing
==============

The port budgets of the following table are met by the block, counted
from the mean arrival of the clock at the block's registers.

==================  ========  ==========================================
Ports               Clock     Budget
==================  ========  ==========================================
``smp_*``           core      input arrives up to 3.3 ns after the edge
``s_axis_*``        fabric    input arrives up to 5.0 ns after the edge
``m_axis_*``        fabric    output needed 5.0 ns before the edge, 50 fF
others              any       driver sg13g2_buf_4, 20 fF
==================  ========  ==========================================

``test_mode`` and ``scan_en`` are static in function mode and must be held
at 0 there. The scan chains run from ``scan_in[k]`` to ``scan_out[k]``.
In shift mode the chip must hold ``test_mode`` and ``scan_en`` at 1 and
``core_rst_n`` and ``fabric_rst_n`` at 1. The two flip-flops of each reset
synchronizer are on the chains and are cleared directly by their reset
port (``test_mode`` holds only their output), so with either port at 0
every bit that shifts through them leaves as 0.

8. Read-in check
================

``make handoff-check`` reads the views as the chip would, in fresh
sessions that see only the PDK and ``build/handoff/``, and ``make
test-handoff-check`` runs each part again on a broken copy of one view,
where it must fail. The parts are the following:

* A test top with two instances of ``batten_sqm`` links against the LEF and
  each corner's Liberty view. The pins of the LEF, the Liberty view and the
  netlist must be the same, and no read may warn. Its SDC
  (scripts/handoff_top.sdc) times every port through the block's arcs.
* The netlist links against the kit's cells and SRAM views with no
  instance left without a timing view. Each corner's SPEF annotates every
  loaded net, and each SDC reads with no warning and no object that matches
  nothing.
* The GDS has one top cell ``batten_sqm``, the LEF outline as its bounding
  box, a label over a pin shape for every LEF pin on its layer, and nothing
  on TopMetal2.

The timing figures must agree within the tolerances of the following table.

=============================================  =========  ==================
Comparison                                     Tolerance  Largest in run 010
=============================================  =========  ==================
Worst setup and hold slack of each mode and    0.100 ns   0.049 ns
corner, views against the sign-off report
Setup and hold slack of each port, test top    0.250 ns   0.206 ns
against the block's flat STA
=============================================  =========  ==================

The block's STA from the views reads function-mode setup up to 49 ps
better than the sign-off at the typical and fast corners, and the other
figures within 12 ps. The cause of the setup difference was not found.
The port differences are largest on ``s_axis_tready`` hold (0.21 ns at
the slow corner), because the top clock reaches the view's clock pin with
an ideal edge and the block's reference pin arrival spans its early and
late derates. ``scan_out`` is constant in function mode and is not
compared. The figures were taken on the views of run 010.


9. Release 1.1
==============

Release 1.1 is release 1.0 with ECO 1 (doc/specification.rst, section
13). For the chip's top level the views change as the following table
gives. ``make eco-handoff`` builds them into ``build/eco1/handoff/``, and
the LEF and Liberty views of 1.1 are committed in ``views/1.1/``, while
``views/`` keeps those of 1.0.

==============================  ==============================================
View                            Change from 1.0
==============================  ==============================================
``batten_sqm.lef``              None in pins, pin shapes, obstructions or
                                outline. The supply pins come first in the
                                file.
``batten_sqm_CORNER.lib``       Arc values within a few picoseconds, and the
                                area of the added cells
``batten_sqm.v``                72 cells added and 29 removed, in the control
                                unit and the command decoder
``batten_sqm_CORNER.spef``      The rewired nets and their neighbours
``batten_sqm.gds``              The new cells and wires
``batten_sqm_func.sdc``,        The same budgets, written against another
``batten_sqm_shift.sdc``        reference register of the same clock, as the
                                order of the database changed
==============================  ==============================================

A top built on the 1.0 LEF needs no change of its floorplan or routing. It
must take the 1.1 netlist, timing views and SPEF, and time again. The
function of the block differs only in the ``STOP`` outcome of
doc/interface.rst, section 7.1, and in the ``ID`` value.


10. Release 2.0, the compact derivative
=======================================

Release 2.0 is the compact derivative ``batten_sqm_compact``
(doc/specification.rst, section 14): the function of release 1.1 in a
smaller outline, with spare cells. The cell and module name stays
``batten_sqm``, and the pin names, directions, layers, clocks, modes and
port budgets of sections 4 to 7 stay as they are. ``make compact-handoff``
builds the views into ``build/compact/handoff/``, and the LEF, the Liberty
views and the table of spare cells are committed in ``views/2.0/``. For
the chip's top level the views change as the following table gives.

==============================  ==============================================
View                            Change from 1.1
==============================  ==============================================
``batten_sqm.lef``              Outline 1,862.88 x 1,330.56 um in place of
                                2,053.44 x 1,466.64 um (17.7% less area).
                                Pins on the same edges and layers at new
                                places: the 72 north pins between x = 845.3
                                and 1,031.5 um (1,026.7 to 1,208.2 um in
                                1.1), the 35 west pins between y = 491.8 and
                                875.7 um (391.9 to 1,100.0 um), the 18 east
                                pins along the whole edge. Supply pins: 25
                                ``VDD`` and 25 ``VSS`` TopMetal1 straps of
                                2.2 um at a pitch of 75.6 um (27 and 28 in
                                1.1), 1,285.64 um long. Obstructions: the new
                                outline on Metal1 to TopMetal1.
``batten_sqm_CORNER.lib``       New arc values and area; the same pins
``batten_sqm.v``                A new netlist, with 32 spare groups
                                (``spare_*``)
``batten_sqm_CORNER.spef``      New parasitics
``batten_sqm.gds``              A new layout
``batten_sqm_func.sdc``,        The same budgets, written against reference
``batten_sqm_shift.sdc``        registers of the new tree
``spares.txt``                  New: every spare cell, its place and its
                                nets, for a metal-only change
==============================  ==============================================

The chip's TopMetal2 grid must be redrawn over the new straps, and the
rules of section 5 hold for it. The block's clock arrival at its reference
pins, which a top that times from its clock ports adds to the budgets
(section 3), is ``core_clk`` 1.58 to 1.75 ns and ``fabric_clk`` 1.05 to
1.16 ns at the slow corner, early to late, in the 2.0 views (read-in check
of record 018), against 1.59 to 1.76 ns and 1.03 to 1.14 ns in 1.0.

The read-in check (section 8) runs on the 2.0 views with the same parts,
tolerances and failing cases (``make compact-checks``).

11. Release 2.1, ECO 2
======================

Release 2.1 is release 2.0 with ECO 2, a metal-only change that gives
version 3 of the function (doc/interface.rst, section 7.1, and
doc/specification.rst, section 15). Every cell of 2.0, fill included,
stays where it is, and nine spare cells take the change. The pins,
outline, clocks, modes and port budgets of section 10 stay as they are.
``make eco2-handoff`` builds the views into ``build/eco2/handoff/``, and
the LEF, the Liberty views, the spare table and the list of changed masks
are committed in ``views/2.1/``. For the chip's top level the views change
as the following table gives.

==============================  ==============================================
View                            Change from 2.0
==============================  ==============================================
``batten_sqm.lef``              Equal in content: every pin, shape, layer and
                                obstruction is 2.0's. The supply pins ``VDD``
                                and ``VSS`` come first in the file, since the
                                ECO's database is read from a DEF.
``batten_sqm_CORNER.lib``       The same pins and area. Delays and
                                constraints of the port arcs are within
                                0.006 ns of 2.0's. The ``core_clk`` minimum
                                period is 0.081 ns longer at the slow corner,
                                and three output-transition tables
                                (``scan_out[4]``, ``scan_out[5]``,
                                ``m_axis_tvalid``) differ by up to 0.37 ns
                                in single entries.
``batten_sqm.v``                Nine spare cells on the nets of the change
``batten_sqm_CORNER.spef``      New parasitics of 23 nets and their
                                neighbours
``batten_sqm.gds``              New wires on Metal2 to Metal5 and Via1 to
                                Via4
``batten_sqm_func.sdc``,        Unchanged
``batten_sqm_shift.sdc``
``spares.txt``                  The nine used cells marked ``used``, with
                                their nets
``masks.txt``                   New: the layer-by-layer comparison of the
                                2.0 and 2.1 GDS
==============================  ==============================================

A chip built with 2.0 takes 2.1 by new masks for the layers that the
following table lists, which ``masks.txt`` gives with the XOR area of
each. Every other layer, the base layers, Metal1, TopVia1, TopMetal1,
TopVia2 and TopMetal2 included, is equal in both GDS files, so the chip's
own TopMetal2 grid and its connection to the block stay as they are.

=====================  ================================================
Mask                   Reason
=====================  ================================================
Metal2, Via1           pin access of the nine spare cells and of the
                       three 2.0 pins whose nets change
Metal3, Via2           the short connections inside spare groups 7
                       and 13, and the rerouted address and read nets
Metal4, Via3,          the 740-um wire from the buffer beside
Metal5, Via4           ``accum_ended`` to the fold's decode, and the
                       long runs of ``_00710_``, ``_00711_``, ``_00724_``
                       and ``_02405_`` to group 13
=====================  ================================================

The clock tree is unchanged, so the clock arrivals at the reference pins
given in section 10 hold. The read-in check (section 8) runs on the 2.1
views with the same parts, tolerances and failing cases
(``make eco2-checks``).

12. Release 2.2, the low-power respin
=====================================

Release 2.2 is version 3 laid out anew in the 2.0 outline with a
clock-gate patch (doc/specification.rst, section 16). Its function,
registers, ``ID``, pins, clocks, modes and port budgets are 2.1's, so a
chip top takes it in place of 2.1 with the same abstract. ``make
lp-handoff`` builds the views into ``build/lp/handoff/``, and the LEF, the
Liberty views and the spare table are committed in ``views/2.2/``. For the
chip's top level the views change as the following table gives.

==============================  ==============================================
View                            Change from 2.1
==============================  ==============================================
``batten_sqm.lef``              Equal to 2.1's in size, pins, pin shapes,
                                layers and obstructions (``make lp-check-
                                pins``). The pins' antenna figures differ,
                                since they follow the new routing to each pin.
``batten_sqm_CORNER.lib``       The same pins. Area 2,024,518 um2 (2,024,576
                                in 2.1). The port arcs time the new tree: at
                                the slow corner the setup constraints of the
                                ``s_axis_*`` inputs differ from 2.1's by up to
                                0.63 ns and the ``m_axis_*`` clock-to-output
                                delays by up to 0.37 ns, within the port
                                budgets of section 7. The minimum period of
                                ``core_clk`` is 7.348 ns (7.323 ns in 2.1) and
                                that of ``fabric_clk`` 5.031 ns (5.993 ns) at
                                the slow corner.
``batten_sqm.v``                A new netlist: version 3 with the ten gates of
                                the clock-gate patch and the spare flops' gate
``batten_sqm_CORNER.spef``      New parasitics of the whole layout
``batten_sqm.gds``              A new layout in the 2.0 outline
SDC files                       ``batten_sqm_func.sdc`` and
                                ``batten_sqm_shift.sdc`` unchanged
``spares.txt``                  The 32 groups at their new places, with the
                                spare flops' gate and its tie cell
==============================  ==============================================

The chip's top must be timed again with the 2.2 Liberty views, and its
antenna check must read the 2.2 LEF. The read-in check (section 8) runs
on the 2.2 views with the same parts, tolerances and failing cases (``make
lp-checks``). A 2.2 block draws less standard-cell power than 2.1
(doc/specification.rst, section 16.4, and record 025): 2.161 mW in idle
and 37.931 mW in the workload run, against 4.628 and 41.192 mW, and
53.92 mW in the sign-off run's own figure, against 57.68 mW.

A metal-only change on 2.2 that needs a spare flop moves the enable of
``spare_clock_gate`` from ``test_mode`` to a tie-high net, so that the
spare flops take the clock in operation. Until then they take it only in
test mode.

13. Release 2.3, the 135 MHz grade
==================================

Release 2.3 is the 2.2 sources laid out anew in the 2.0 outline and
closed at a 135 MHz core clock (doc/specification.rst, section 17). Its
function, registers, ``ID``, pins, abstract, fabric clock, scan mode and
port budgets are 2.2's, so a chip top takes it in place of 2.2 with the
same abstract and a faster core clock. ``make fast-handoff`` builds the
views into ``build/fast/handoff/``, and the LEF, the Liberty views and the
spare table are committed in ``views/2.3/``. What changes for the chip's
top is given in the following table.

==============================  ==============================================
Item                            Change from 2.2
==============================  ==============================================
Core clock                      135 MHz (7.407 ns) in place of 120 MHz, with
                                the same uncertainty (0.25 ns setup, 0.05 ns
                                hold) and derate. ``fabric_clk`` stays at
                                100 MHz and scan shift at 25 MHz.
Sample rate                     270 Msps, two samples a cycle. The host's NCO
                                words scale with the core clock
                                (doc/interface.rst, section 6.3).
Sample bus                      The budget stays 3.3 ns after the mean clock
                                arrival, which leaves 3.86 ns inside the block
                                after the uncertainty (4.78 ns at 120 MHz).
Crossings and reset inputs      Bounded at 7.0 ns in place of 8.0 ns, in the
                                block's own constraints
                                (constraints/clocks_func_fast.sdc and
                                constraints/ports_fast.sdc)
``batten_sqm.lef``              Equal to 2.2's in size, pins, pin shapes,
                                layers and obstructions (``make fast-check-
                                pins``)
``batten_sqm_CORNER.lib``       The same pins. The ``core_clk`` minimum period
                                is 7.178 ns at the slow corner (7.348 ns in
                                2.2), 4.498 ns at the typical and 3.002 ns at
                                the fast corner (``make fast-check-min-
                                period``). The tree is 0.42 ns later at the
                                slow corner, so the sample bus's setup arcs
                                fall by up to 0.81 ns and its hold arcs rise
                                to 2.19 ns (1.52 ns in 2.2), within the
                                budgets of section 7.
``batten_sqm_func.sdc``         Written from the grade's own files: 7.407 ns
                                and bounds of 7.0 ns
``batten_sqm.v``, SPEF, GDS     A new netlist and layout of the 2.2 sources
``spares.txt``                  The 32 groups at their new places, with the
                                spare flops' gate
==============================  ==============================================

The chip's top must be timed again with the 2.3 Liberty views at
7.407 ns. The read-in check (section 8) runs on the 2.3 views with a
135 MHz top (scripts/handoff_top_fast.sdc) and the same parts, tolerances
and failing cases (``make fast-checks``). Every function-mode path at the
slow corner that does not start at an SRAM output pin keeps at least
+0.15 ns in the sign-off run, and no SRAM read lies under +0.15 ns either
(``make fast-check-floor``), so no path of 2.3 is closed to a metal-only
change. The worst path is a read of ``u_eye_ram0`` into its
``read_data_q`` at +0.224 ns, and the worst path that does not start at a
macro is in the butterfly's multipliers at +0.452 ns.

A 2.3 block draws more power than 2.2 in proportion to its clock
(record 029): at 135 MHz its standard cells draw 2.364 mW in idle and
42.483 mW in the workload run, against 2.161 and 37.931 mW for 2.2 at
120 MHz, and the sign-off run's own figure is 58.83 mW, against 53.92 mW.
The chip's supply and its power budget must allow for that.

14. Release 3.0, the long-code derivative
=========================================

Release 3.0 carries version 4 of the function (doc/specification.rst,
section 18): codes of up to 2,047 chips in 2,048 fold bins on two 1024x64
banks, and a period sign pattern for the BeiDou B1I Neumann-Hoffman code.
It runs at 120 MHz with 2.2's clocks, resets, scan mode, port budgets and
pin names, edges and layers, in a new outline with the pins at new
places. ``make long-handoff`` builds the views into
``build/long/handoff/``, and the LEF, the Liberty views and the spare
table are committed in ``views/3.0/``. What changes for the host is given
in the following table.

==============================  ==============================================
Item                            Change from version 3
==============================  ==============================================
``ID``                          0x5351_4D04
``CODE_LEN``                    1 to 2,047
``CODE_PHASE_HI`` (0x000E)      Chip bit 10 of the start phase, 0 for a start
                                chip below 1,024
``SIGN_PATTERN`` (0x000F)       The 20 period signs. It must be written 0 for
                                signals without a Neumann-Hoffman code, and
                                0x7_2B20 for B1I of MEO and IGSO satellites
                                when the epoch's first code wrap is at a
                                Neumann-Hoffman code boundary (an
                                ``AT_COUNT`` start one code period before
                                it; doc/interface.rst, section 6.4).
Fold dump                       4,096 words, for bins 0 to 2,047. A host must
                                take the word count from the header.
Clearing sweep                  1,024 cycles, so an ``AT_COUNT`` start needs
                                a lead of at least 1,026 pairs from its decode
                                edge, and 1,035 pairs from the pair of the
                                first ``core_clk`` edge after the transfer
                                always suffice (doc/interface.rst, section 7)
==============================  ==============================================

What changes for the chip's top is given in the following table.

==============================  ==============================================
Item                            Change from 2.2
==============================  ==============================================
Outline                         2,000.16 x 1,428.84 um (2,857,909 um2), in
                                place of 1,862.88 x 1,330.56 um
Pins                            The same names, edges, layers and budgets at
                                new places: the sample bus on the west edge,
                                the packet port on the north edge over the
                                gap between the snapshot and Welch memories
``batten_sqm.lef``              A new abstract with the new size, pins and
                                obstructions (``views/3.0/``)
``batten_sqm_CORNER.lib``       The same pins. The ``core_clk`` minimum period
                                is 7.939 ns at the slow corner (7.348 ns in
                                2.2), 4.928 ns at the typical and 3.275 ns at
                                the fast corner, since the fold's 1024x64
                                read is the longest path.
Clocks, resets, scan, budgets   Those of 2.2, at 120 MHz
Power                           52.51 mW in the sign-off run (53.92 in 2.2).
                                Its standard cells draw 2.246 mW in idle and
                                40.595 mW in the workload run (2.161 and
                                37.931 mW in 2.2), record 035.
``spares.txt``                  The 32 groups at their new places, with the
                                spare flops' gate
==============================  ==============================================

The chip's top must place 3.0 anew, since its outline and pins differ
from 2.2's, and time it with the 3.0 Liberty views. The read-in check
(section 8) runs on the 3.0 views at a top of two blocks at 120 MHz with
the same parts, tolerances and failing cases (``make long-checks``).

A host of version 3 runs unchanged on version 4 if it reads the fold dump
by its header count, starts its epochs with ``AT_COUNT`` and the longer
lead, and never relied on ``BAD_ADDRESS`` for 0x000E and 0x000F or on
``BAD_VALUE`` for a ``CODE_LEN`` above 1,023. Every other difference is
listed in doc/specification.rst, section 18.2.
