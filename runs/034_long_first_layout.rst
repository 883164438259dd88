.. ===========================================================================
.. 034_long_first_layout.rst   First layout of release 3.0
.. ===========================================================================

==============================================
Run 034: release 3.0, the first layout
==============================================

1. Result
=========

The first 3.0 layout, from arrangement F of record 033, met every timing,
tree and outline target at 120 MHz. It was built by ``make long-flow``
from commit 3baf528 with the version 4 sources (RTL patch 01 and the bench
patch as it then stood, which changes no RTL), and timed by a trial
sign-off run (``signoff run signoff/batten_sqm_long.toml --out
build/signoff/long_try1``). That run passed 29 checks and failed only
``rebuilt`` (no views/3.0 yet) and ``record`` (no row of the configuration
yet)::

    SIGNOFF FAIL batten_sqm_long (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults
    figures: bench_frame_cycles=3752 synth_cells=28860 die_area_um2=2.8579e+06 power_mw=52.506 period_ns=8.333 setup_slack_ns=0.39894 hold_slack_ns=0.063034 die_aspect=1.3998

The fold reads are the block's longest paths, as planned, and keep
+0.398 ns after the route. No other class comes within +0.59 ns.

2. Fold reads
=============

Every fold read register stands at its output pin with no cell ahead of
it, held there by the place stage (``sram_read_registers``). The read
paths at each stage are given in the following table
(``make long-read-paths``, ``make long-read-paths-final``). The placed and
tree figures use wires estimated from the placement, the final ones the
sign-off run's extraction. The lead of a path is the clock arrival at its
register less that at the macro's clock pin. Each path is listed in
runs/034_fold_read_paths.txt.

======================  =================  ===================  ===================  ===================
Stage                   Bank               Wire (um)            Lead (ns)            Slack (ns)
======================  =================  ===================  ===================  ===================
placement, ideal        ``u_fold_ram0``    24.7 to 32.4         0                    +0.087 to +0.093
placement, ideal        ``u_fold_ram1``    24.7 to 32.5         0                    +0.086 to +0.093
tree                    ``u_fold_ram0``    24.7 to 32.4         0.365 to 0.441       +0.394 to +0.465
tree                    ``u_fold_ram1``    24.8 to 33.4         0.375 to 0.453       +0.388 to +0.470
route, sign-off RC      ``u_fold_ram0``    24.7 to 32.4         0.379 to 0.407       +0.406 to +0.437
route, sign-off RC      ``u_fold_ram1``    24.8 to 33.4         0.382 to 0.451       +0.398 to +0.471
======================  =================  ===================  ===================  ===================

With ideal clocks the read keeps +0.09 ns, close to the +0.17 ns that the
plan estimated for 2.2's arrangement, less the longer route of the
1024x64 macro's output pins. The lead of the tree brings the rest. The
wire is the distance from the pin to the first two rows beyond the
keep-out, so it cannot shrink further, and a longer lead would take the
skew over its limit (review L2).

3. Clock tree
=============

The leads of the SRAM clock pins are given in the following table, from
the tree stage's estimate (``cts/sram_lead.txt``, the lead against the
mean arrival at the wrapper's registers) and from the own clock-tree check
on the routed layout.

==================================  ==============  ==============
SRAM clock pin                      Tree (ns)       Routed (ns)
==================================  ==============  ==============
``u_eye_ram0`` A_CLK, B_CLK         0.408, 0.406    0.330 to 0.413
``u_eye_ram1`` A_CLK, B_CLK         0.333, 0.349    for the twelve
``u_fft_ram0`` A_CLK, B_CLK         0.352, 0.350    pins
``u_fft_ram1`` A_CLK, B_CLK         0.340, 0.336
``u_fold_ram0`` A_CLK               0.336
``u_fold_ram1`` A_CLK               0.355
``u_snapshot_ram`` A_CLK            0.338
``u_welch_ram`` A_CLK               0.343
==================================  ==============  ==============

The rest of the tree (5,231 pins, the SRAM clock pins held off) spreads
over 0.093 ns as the builder left it (``cts/clock_spread_tree.txt``).
After the leads and the branch balance, all 5,243 pins span 1.584 to
2.019 ns at the stage's estimate (``cts/clock_spread.txt``), a skew of
0.435 ns, whose earliest pin is an SRAM clock pin and latest a flop. 2.2
read 0.105 and 0.493 ns at the same points. The routed tree keeps
0.487 ns of skew (0.557 ns in 2.2) with an insertion delay of 1.854 ns,
within 0.6 and 2.7 ns. The wrapper gates stand 32 to 47 um from their macros'
clock pins, placed and fixed by the place stage (``sram_gate_reach``).

The levels of the routed tree are given in the following table
(``python3 scripts/tree_levels.py build/long/flow/final/batten_sqm.def``),
beside those of 2.2 and 2.3 in run 031. Buffers are counted from the
``core_clk`` port to the sink, and the builder's depth counts its own
buffers and the clock gates, as its log prints it.

==================  ============  ============  ============
Sinks               2.2           2.3           3.0
==================  ============  ============  ============
flops, buffers      7 to 10       10 to 12      7 to 10
SRAM pins, buffers  6 to 8        7 to 10       6 to 8
gates, buffers      2 to 7        4 to 9        2 to 7
builder depth       9 to 10       12 to 13      9 to 11
==================  ============  ============  ============

3.0 has 2.2's levels. The tree settings are 2.2's in all three releases,
and the builder alone set the depth. Run alone on the 2.2 and 2.3
placements of run 031, it reproduced each tree, and crossing placements
and periods put about two of 2.3's three extra levels on the 2.3
placement and one on the shorter period. Which feature of a
placement the builder's balancing answers with a deeper tree was not
found. ``-max_skew 0`` gives the same tree.

4. Route
========

The route ended with no DRC fault and no antenna fault, and the last
global route left 1 track of overflow, as in 2.2. The flow's own timing of
the final layout (nominal parasitics) read +0.383 ns of setup and
+0.054 ns of hold at the fast corner, and the sign-off run +0.399 and
+0.063 ns. The design area is 1,918,529 um2 (71% of the core).

5. Not run
==========

The own checks that read the sign-off run's folder (``build/signoff/long``)
could not run on the trial run's folder: the setup floor and the read-in
check's timing comparison failed for a missing report. They ran in the
full release run (record 035).
