.. ===========================================================================
.. 003_first_signoff.rst   First whole sign-off run
.. ===========================================================================

==============================
Run 003: first whole sign-off
==============================

1. Result
=========

The whole sign-off ran on the layout of record 002 (4-thread build) with 8
cores and a limit of two hours. The limit ended it two minutes into the
kit's DRC deck, so drc, goals, faults, project, levels and record gave no
result, and the run left no verdict, no ``report.json`` and no entry in
``signoff.csv``. Every other check finished. Setup and hold in function
mode passed at all three corners. The failures are listed below, and each
stands in ``signoff/pending``.

2. Failures
===========

The failing items and their figures are given in the following table.

===================================  ==================================================
Item                                 Figure
===================================  ==================================================
``crossings:unlisted/func``          1073 crossings with no entry
``crossings:qualified/...storage*``  the entry matches no crossing
``electrical:port_buffers``          ``fabric_rst_n`` has no port buffer
``slack:hold/shift/*``               -0.297 ns slow, -0.218 typical, -0.184 fast
``slack:output_hold/shift/*``        -0.122 ns slow, -0.124 typical, -0.120 fast
``gatesim`` (3 runs)                 134 and 211 of 512 snapshot words differ
``lvs:run``                          the check stopped with an AttributeError
===================================  ==================================================

Some lines of the report::

    fail unlisted/func: 1073 crossings with no [[crossing]] entry: u_packet.u_command_fifo.g_word[9].word_data[32] (fabric_clk) to u_packet.u_decoder.beat_last (core_clk), ...
    fail port_buffers: 1 ports meet logic with no buffer or pad between: fabric_rst_n
    fail hold/shift/slow_1p08V_125C: -0.29674 ns (at least 0), u_packet.u_command_fifo.write_gray[0]$_DFFE_PP0P_/Q to u_packet.u_command_fifo.u_write_pointer_sync.stage[0][0]$_DFF_PP0_/D; 5 of 11586 endpoints miss
    fail output_hold/shift/slow_1p08V_125C: -0.12219 ns (at least 0), u_packet.u_command_fifo.g_word[3].word_data[6]$_DFF_P_/Q to scan_out[7]
    error run: signoff itself failed (AttributeError("'NoneType' object has no attribute 'begin_shapes_rec'"))

3. Causes and fixes
===================

The qualified crossing entry named the FIFO words by an earlier RTL name
(``storage*``), so none of the FIFO reads was covered, and the last scan
chain ended at a fabric_clk flop, which drove ``scan_out[7]``. The entry
now names ``g_word[*].word_data``, and the chains end on core_clk flops
(record 004).

The shift-mode hold misses and the port buffer are covered in record 004.

The gate-level runs fail in the testbench, where unwritten snapshot words
start at a random value on the netlist. The RTL runs of the same tests
pass, and the testbench is being mended.

The LVS check looks up every fill and decap cell of the kit in the GDS,
also those that no instance uses, and the GDS of the layout tool held only
the placed cells. Every cell of the kit's library is now copied into the
GDS by ``flow/gds_cells.py``.

4. Figures
==========

The worst slack by mode and corner is given in the following table, for
this run and for the rebuilt layout of record 004 (``--only`` slack,
electrical, crossings and clocks, all of which passed there).

=======  ==========  ===============  ==============  ===============  ==============
Mode     Corner      setup, 003       hold, 003       setup, 004       hold, 004
=======  ==========  ===============  ==============  ===============  ==============
func     slow        +0.919 ns        +0.167 ns       +0.891 ns        +0.189 ns
func     typical     +2.191 ns        +0.114 ns       +2.279 ns        +0.111 ns
func     fast        +2.512 ns        +0.056 ns       +2.568 ns        +0.044 ns
shift    slow        +7.617 ns        -0.297 ns       +6.955 ns        +0.218 ns
shift    typical     +7.769 ns        -0.218 ns       +7.386 ns        +0.121 ns
shift    fast        +7.850 ns        -0.184 ns       +7.628 ns        +0.043 ns
=======  ==========  ===============  ==============  ===============  ==============

5. Not checked
==============

The kit's DRC deck, the goals, the fault and project checks and the record
were not reached, and LVS did not run to its end. A whole run takes over two
hours here, mostly in gate-level simulation, mutants and power, so
``make signoff`` now allows four hours. Runs of the DRC deck and of LVS
alone on the layout of record 004 were started but had not finished when
this record was written, so the GDS with every kit cell is not yet proven
against LVS.
