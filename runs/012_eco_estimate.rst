.. ===========================================================================
.. 012_eco_estimate.rst   Size of ECO 1 and its trial layouts
.. ===========================================================================

=================================
Run 012: size of ECO 1 and trials
=================================

1. Netlist difference
=====================

ECO 1 gives version 2 of the ``STOP`` outcome (doc/interface.rst, section
7.1). The patched RTL was synthesized with the 1.0 script, and
``make eco-diff`` compared it with the final 1.0 layout netlist on 6,144
random patterns (three blocks of 2,048 with leaves mostly 0, even and
mostly 1). Every changed input was then proved equal to the patched
netlist by an SMT solver. The result of the last trial, with the patch of
commit 10a0818, is given in the following lines of build/eco1/diff/report.txt.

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

The two ``read_value`` bits carry the new ``ID``, and the three control
flags the gated ``STOP``. No register is added or removed, so the chains
and the clock tree keep every sink.

2. Targets
==========

The goals of signoff/batten_sqm_eco1.toml were set from this difference
before any figure of the ``frozen`` check had been read. The method and the
allowances are given in the following table.

=================  =============  ===========================================  ======
Figure             Difference     Allowance                                    Goal
=================  =============  ===========================================  ======
``cells_added``    60             20 buffers or cells of the repair stage      80
``cells_removed``  29             6 for a repair that removes buffers          35
``cells_resized``  0              10 for a repair that sizes cells             10
``cells_moved``    0              none, every 1.0 cell is locked               0
``nets_rerouted``  158            about 1.5 more nets for each touched one,    400
                                  for the neighbours that the router moves
=================  =============  ===========================================  ======

3. Trials
=========

Five trial layouts were made with ``make eco-layout`` on the final
database of the 1.0 build (run 010's). Their slack at the slow corner in
function mode, from the flow's final stage, is given in the following
table. The neighbours are nets that the edits did not touch and whose
wires changed, counted from the two DEFs.

=========================================  =====  =======  ========  ==========  ==========================
Trial                                      Added  Removed  WNS (ns)  Neighbours  Note
=========================================  =====  =======  ========  ==========  ==========================
aligning transition gated, any net reused  105    38       -0.199    not read    5 fanout misses, repair
                                                                                 padded hold on 1.0 cells
the same, repair on ECO cells only         105    38       +0.072    not read    2 fanout misses left
aligning transition as in 1.0, fanout      60     29       +0.815    23          no miss, no repair
bound on reused nets, plain route
the same, route with 1.0 wires held        60     29       +0.547    23          longer new wires
the same, new logic sized before routing   72     29       +1.114    23          the 1.0 worst path limits
=========================================  =====  =======  ========  ==========  ==========================

The first trial gated the aligning state's transition with
``accum_closing``, which put the NCO's period compare ahead of the state
register and the drain counter. Its worst path ran from
``u_code_nco.nco_valid`` through 15 cells of the NCO and 9 new cells into
``u_control.drain_count[2]``. The flow's own repair stage then also padded
152 hold endpoints elsewhere, because it repairs the whole design. The
ECO now has its own repair stage, which holds every 1.0 cell and untouched
net, and the aligning state's transition is kept as in 1.0, so that only
the flags see ``accum_closing``. Reused layout nets now stay one load
under the fanout limit of 8.

With the plain incremental route, the router moved 23 untouched nets,
none of them a clock net, and mended one antenna fault of a new net with a
layer jump. The route with every other net made special
(``eco/eco_hold.tcl``) first failed for want of pin access on 25 pins of
new cells, so the nets with a wire on Metal1 or Metal2 within 1 um of a new
cell are left free (124 to 147 nets). The router then moved the same 23
nets, all of them beside new cells. The held route made the new wires
longer: an ``a21oi_1`` drove 37 fF across from the NCO to the control
unit, and the ECO paths fell to +0.547 ns. Sizing and buffering the new
logic on placement estimates before routing, with the 1.0 logic held,
added 12 buffers and gave the ECO paths more slack than the 1.0 worst path
(+1.114 ns).

A partial sign-off of the last trial (``--only frozen,goals,slack,...``)
gave the figures of the following table against the goals.

=================  =======  ======
Figure             Trial    Goal
=================  =======  ======
``cells_added``    72       80
``cells_removed``  29       35
``cells_resized``  0        10
``cells_moved``    0        0
``nets_rerouted``  222      400
=================  =======  ======

Its setup slack was +1.094 ns and its hold slack +0.038 ns. The whole
sign-off of the ECO layout and the own checks on it are in run 013.
