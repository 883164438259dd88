.. ===========================================================================
.. 021_eco2_change_list.rst   Change list of ECO 2 before the first route
.. ===========================================================================

=========================================================
Record 021: change list, spares and estimates of ECO 2
=========================================================

1. Change
=========

ECO 2 gives version 3 of the function (doc/interface.rst, section 7.1) on
the routed compact database of release 2.0, in spare cells and metal
alone. The RTL patch eco/patches/03_drain_without_valid.patch states the
function. Its synthesis is only the reference of equivalence, so the
change itself was written by hand in eco/eco2_changes.tcl, in the cell
types of the spare groups. The following table gives its parts: the
buffered end of accumulation, the fold's open visit closed by it, the
closing cycle of the fold's decode, and bit 0 of ``ID`` (the inverted
read bit at ``_25054_`` A1).

==================  =================================================  =======================
Part                Function                                           Spare cells
==================  =================================================  =======================
Buffer              ``eco2_accum_ended`` = ``u_code_nco.accum_ended``  ``spare_12_buf_2_0``
``track_open`` D    ``_23030_`` & ~``eco2_accum_ended``                ``spare_7_inv_1_0``,
                                                                       ``spare_7_nor2_1_0``
``decode_valid`` D  ``_02804_`` | (``eco2_accum_ended`` &              ``spare_7_a21oi_1_0``,
                    ``u_fold.track_open``)                             ``spare_7_inv_1_1``
``_25054_`` A1      ``_02405_`` & ~(``_00724_`` & ``_00711_`` &        ``spare_13_nand2_1_0``,
                    ``_00710_``)                                       ``spare_13_inv_1_0``,
                                                                       ``spare_13_nor2_1_0``,
                                                                       ``spare_13_mux2_1_0``
==================  =================================================  =======================

In the 2.0 netlist ``_23030_`` is the D input of ``u_fold.track_open``
(``lane1_on`` or the held open state), ``_02804_`` is ``fe_valid &
epoch_active``, the D input of ``u_fold.decode_valid``, and ``_02405_`` is
bit 0 of the register read multiplexer, inverted, ahead of the enable of
``u_packet.u_decoder.read_value[0]``. Address 0 is decoded from
``_00724_`` (``field[3:2]`` zero) and the inverters of ``field[1]``
(``_00711_``) and ``field[0]`` (``_00710_``), because ``field[1]`` already
drives eight loads. The mux's A1 stays on its tie-low net, so a read of
address 0 forces the inverted bit low. The ``ID`` change needs 4 cells, the
fold 4 and the buffer 1, against 19 new cells for ECO 1's ``ID`` change
alone.

The edit stage (eco/eco2_edit.tcl) moves 27 pins on 12 cells: 9 spare
cells and the three 2.0 pins whose nets change (``track_open`` D,
``decode_valid`` D, ``_25054_`` A1). No cell is added, removed, resized
or moved, and every touched net has one driver and at most 8 loads
(``u_code_nco.accum_ended`` 7, ``_00710_`` 7, ``_00724_`` 7,
``u_fold.track_open`` 6).

2. Spares and distances
=======================

The fold's decode flops stand at (381, 378) and (492, 374) um, so group 7
at (467, 351) um is the nearest. ``accum_ended`` is at (257, 862) um, near
the control. Its flop would otherwise drive a 740-um wire beside its five
control loads, so the buffer of group 12, 79 um from the flop, drives the
long wire alone. Group 13 at (501, 896) um is 74 to 89 um from the address
decode. Distances are Manhattan, from cell origin to cell origin, on the
edited database.

=======================  ================================  =============
Spare                    Farthest connection               Distance, um
=======================  ================================  =============
``spare_12_buf_2_0``     ``spare_7_a21oi_1_0`` A1          742
``spare_7_inv_1_0``      ``_45677_`` Y (``_23030_``)        112
``spare_7_nor2_1_0``     ``track_open`` D                  119
``spare_7_a21oi_1_0``    ``_45675_`` B_N (``_02804_``)      311
``spare_7_inv_1_1``      ``decode_valid`` D                 45
``spare_13_nand2_1_0``   ``_24459_`` A1 (``_00711_``)       309
``spare_13_inv_1_0``     ``_23373_`` B (``_00724_``)        177
``spare_13_mux2_1_0``    ``_25052_`` X (``_02405_``)        260
``spare_13_nor2_1_0``    ``spare_13_mux2_1_0`` S            8
=======================  ================================  =============

3. Timing estimate
==================

eco/eco2_estimate.tcl timed the 2.0 database and the edited one, both with
placement estimates of every wire, in function mode at the slow and fast
corners. The following table gives the worst slack through each pin that
the change drives, in ns.

==================================================  ==========  ==========  ==========  ==========
Pin                                                 Setup 2.0   Setup 2.1   Hold 2.0    Hold 2.1
==================================================  ==========  ==========  ==========  ==========
``u_fold.track_open$_DFFE_PP0P_/D``                 4.543       3.807       0.446       0.602
``u_fold.decode_valid$_DFF_PP0_/D``                 5.680       5.505       0.565       0.409
``u_packet.u_decoder.read_value[0]$_DFFE_PP_/D``    2.796       2.193       0.369       0.369
==================================================  ==========  ==========  ==========  ==========

The 30 other loads of the reused drivers lose at most 0.675 ns of setup
(``_25051_`` B, on ``_00724_``, from 5.319 to 4.644 ns). Their worst setup
slack is then 1.391 ns (``_23373_`` B) and their worst hold slack 0.232 ns
(``hold14044`` A). The change's paths are not near 2.0's worst setup path
(+1.138 ns, the fold's read-modify-write loop), and none is estimated
below +1.3 ns of setup or +0.23 ns of hold.

4. Route goal
=============

The edit stage counted, from the 2.0 wires and before any route, 23 nets
of the change list (9 new nets, 8 reused 2.0 nets and 6 tie nets whose
pins leave) and 31 more nets with Metal1 or Metal2 wire within 1 um of a
cell whose pins changed. These are freed for pin access, since a spare's
output had no net in 2.0 and so no access. With 6 more for the router's
moves, ``nets_rerouted`` is at most 60 in
signoff/batten_sqm_compact_eco2.toml, set before the first route.
