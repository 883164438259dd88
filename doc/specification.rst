.. ===========================================================================
.. specification.rst   Batten-SQM block specification
.. ===========================================================================

========================
Batten-SQM specification
========================

1. Design
=========

Batten-SQM is the chip-domain and spectral analyzer of a GNSS signal-quality
monitor for GPS, GLONASS and SBAS L1 signals. The monitor receiver carries
two of these blocks, one for each antenna. Each block is one flat hard macro
(``batten_sqm``) on IHP SG13G2, clocked at 120 MHz, with eight SRAM macros.

The front-end block delivers two complex 8-bit samples per core cycle
(240 Msps). The block removes the carrier, folds the samples onto the
1,023 chips of the spreading code to recover the received chip sequence,
collects eye statistics of the in-phase signal over the chip, and estimates
the power spectrum of the raw samples by Welch averaging of Hann-windowed
512-point FFT frames. A host reads and writes the block through a packet
port on AXI4-Stream (doc/interface.rst). Every result is bit-exact to the
reference model (``model/sqm_model.py``).

The data flow is shown in the following list, from the west edge to the
memories:

- ``u_input`` registers the sample bus.
- ``u_wipeoff`` multiplies each sample by the conjugate local carrier.
- ``u_code_nco`` gives each sample its chip (fold bin) and chip phase.
- ``u_fold`` sums wiped-off samples into their bins (``u_fold_ram0``,
  ``u_fold_ram1``).
- ``u_eye`` counts each sample's in-phase level against its chip phase
  (``u_eye_ram0``, ``u_eye_ram1``).
- ``u_snapshot`` stores 1,024 raw samples (``u_snapshot_ram``).
- ``u_transform`` windows, transforms and squares three frames of each
  snapshot (``u_fft_ram0``, ``u_fft_ram1``).
- ``u_welch`` adds the power of each frame into its bins (``u_welch_ram``).
- ``u_packet`` and ``u_control`` run the host port, the registers, the
  epochs, the clearing sweep, the dumps and the clock gates.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are given in the following table.

==============  ========  ==========  ==================================================
Clock           Function  Shift       Loads
==============  ========  ==========  ==================================================
``core_clk``    8.333 ns  40 ns       All signal processing, every SRAM, the core side of
                                      both FIFOs
``fabric_clk``  10.0 ns   40 ns       The AXI4-Stream interfaces and the fabric side of both
                                      FIFOs
==============  ========  ==========  ==================================================

The two clocks are asynchronous in function. In shift mode both come from
the tester at 25 MHz and are timed together.

2.2 Resets
----------

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted
asynchronously and released through a two-stage synchronizer in their own
domain (``sqm_reset_sync``). Each reset is also sampled into the other
domain by a two-stage synchronizer (``sqm_sync``), so that the other side
learns of it without using it as a reset. A reset must be held for at
least 16 cycles of each clock. This covers the three edges that the other
domain needs to see the reset, the five edges that a FIFO pointer takes to
cross, and the flush of both FIFO sides (section 5.4). The outcome of each
reset alone is specified in doc/interface.rst, section 8.

2.3 Modes
---------

The modes are given in the following table.

=========  =============  ===========  =================================================
Mode       ``test_mode``  ``scan_en``  Behaviour
=========  =============  ===========  =================================================
``func``   0              0            Normal operation
``shift``  1              1            Scan chains shift. Every clock gate is open, internal
                                       resets are held inactive with ``core_rst_n`` and
                                       ``fabric_rst_n`` at 1, every SRAM has ``MEN`` low
=========  =============  ===========  =================================================

3. Signal processing
====================

Every product is rounded half up: half an LSB of the result is added, and
the sum is shifted right arithmetically. ``rhu(x, n)`` below denotes
``(x + 2^(n-1)) >>> n``. Saturation ``sat_b(x)`` clamps x to the signed
range of b bits, or the unsigned range where the text says so.

3.1 Carrier wipe-off
--------------------

The carrier NCO holds a 32-bit phase ``phi``. For a valid cycle the lane 0
sample takes ``phi`` and lane 1 takes ``phi + CARR_FREQ``, and ``phi``
then advances by twice ``CARR_FREQ``, modulo 2^32. At the epoch's first
cycle lane 0 takes ``CARR_PHASE``.

The table index is ``k = phi[31:22]``. The 10-bit tables hold
``C[k] = floor(511 cos(2 pi k / 1024) + 0.5)`` and
``S[k] = floor(511 sin(2 pi k / 1024) + 0.5)``, generated by
``model/gen_tables.py`` into ``rtl/sqm_sine_table.v``. The wiped-off
sample is the input times ``C - jS``:

- ``I = rhu(i C + q S, 6)``
- ``Q = rhu(q C - i S, 6)``

Both are 12-bit signed. The rounded tables reach ``|C| + |S| = 723``
(k = 899), so ``|I|`` and ``|Q|`` reach at most 1,446 and need no
saturation.

3.2 Code NCO
------------

The code NCO holds a 48-bit phase ``P``: the chip index in bits 47:38 and
a 38-bit fraction. Each sample takes the current ``P``, and ``P`` then
advances by the 36-bit rate ``R = {CODE_RATE_HI, CODE_RATE_LO}``. When the
advanced chip index equals ``CODE_LEN`` it is set to 0 with the fraction
kept. This is a code wrap, and the next sample is the first of a new
period. A ``CODE_PHASE`` chip at or above ``CODE_LEN`` therefore counts up
to 1,023 and rolls over to 0 without a wrap.
Because ``R`` is below 2^36 (a quarter chip), a cycle's two samples lie
in one bin or in two adjacent bins, and a bin lasts at least four samples.
At the epoch's first cycle lane 0 takes
``P = {CODE_PHASE[31:22], CODE_PHASE[21:0], 16'b0}``.

A sample's fold bin is its chip index, and its chip phase for the eye is
fraction bits 37:34.

The 38-bit fraction keeps the drift of the nearest programmable rate under
1/32 chip over 2,048 GPS periods. The GPS rate is 1.023 Mchip/s at
240 Msps, or 1,171,667,078.35 units of 2^-38 chip per sample. The nearest
increment is 0.35 unit off, which over 2,048 x 240,000 samples gives a
drift of 6.3e-4 chip. Any rate is within 0.5 unit of an increment, which
bounds the drift at 9e-4 chip.

3.3 Fold
--------

Samples of one bin visit (consecutive accumulating samples of one period
with the same chip index) are summed into a pre-sum, which is then added
into the bin's sums. A cycle's samples of the visit are first added
exactly, and the result is added into the pre-sum with saturation to 32
bits. The bin's I and Q sums are updated as ``sat_32(sum + presum)``.
Either saturation sets ``FOLD_SAT``. A visit ends at a change of chip
index, at a code wrap and at the end of accumulation.

Bins with an even index are held in ``u_fold_ram0`` and odd ones in
``u_fold_ram1``, at word ``bin >> 1``, as ``{Q sum, I sum}``.

3.4 Eye statistics
------------------

For each accumulating sample the lane's eye memory word
``level x 16 + chip phase`` is incremented, where
``level = (I + 2048) >> 7`` (0 to 31). The count saturates at 2^32 - 1,
which sets ``EYE_SAT``. Lane 0 uses ``u_eye_ram0`` and lane 1
``u_eye_ram1``.

3.5 Snapshot
------------

A snapshot holds 512 valid cycles of raw input samples, one cycle a word as
``{Q1, I1, Q0, I0}``. The snapshot schedule is given in doc/interface.rst,
section 7.2.

3.6 Window
----------

Frame f of a snapshot holds samples ``x[m] = i + jq`` of samples
``256 f + m``, m = 0 to 511. The window is
``W[m] = floor(32767 x 0.5 (1 - cos(2 pi m / 512)) + 0.5)``, and each
component is windowed as ``rhu(x W, 7)``, a 16-bit value. ``W[128]`` and
``W[384]`` are exact halves that round up to 16,384, so the tables are
generated with exact arithmetic (a double-precision evaluation gives
16,383 at m = 128). ``W[m] + W[m + 256]`` is 32,767 for every m but 128,
where it is 32,768. The scaling schedule uses this sum.

3.7 FFT
-------

The FFT is a 512-point radix-2 decimation in time, computed in place at 16
bits. The windowed sample m is stored at address ``bitrev9(m)``. Stage s
(1 to 9) pairs addresses j and ``j + 2^(s-1)`` in each group of ``2^s``,
with twiddle exponent ``e = (j mod 2^(s-1)) x 2^(9-s)``. The twiddle is
``Wr = floor(32767 cos(2 pi e / 512) + 0.5)`` and
``Wi = floor(-32767 sin(2 pi e / 512) + 0.5)``, from
``rtl/sqm_twiddle_table.v``. For the butterfly of A and B:

- ``Tr = rhu(Br Wr - Bi Wi, 15)`` and ``Ti = rhu(Br Wi + Bi Wr, 15)``
- stage 1: ``A' = sat_16(A + T)``, ``B' = sat_16(A - T)``
- stages 2 to 9: ``A' = sat_16(rhu(A + T, 1))``, ``B' = sat_16(rhu(A - T, 1))``

Bin k of the output is at address k. ``T`` is not saturated and needs 17
bits, and ``A + T`` needs 18. No 8-bit input can saturate stage 1 or 2.

3.8 Scaling schedule
--------------------

The schedule (no scaling in stage 1, a halving in each of stages 2 to 9)
is set from the round-off noise model of "Statistical Analysis of
Round-off Noise in First-Order IIR DSP Systems", section II, so that a
full-scale complex tone at any frequency and phase never overflows.

A full-scale tone has magnitude 127, or 127 x 32767 / 128 = 32,511 after
the window. A butterfly's output is at most the sum of its inputs'
magnitudes, so after stage s a node holds at most the windowed magnitudes
of its ``2^s`` input samples, scaled by the stage's factors. In stage 1
those samples are m and m + 256, whose window values add to 32767, so the
bound is 32,511 without scaling. Each later stage doubles the sample count
and the window sum, so a halving in each of stages 2 to 9 keeps every node
at or below 32,511 plus the rounding bias (under 9 LSB). One stage fewer
of scaling would exceed 16 bits at stage 9, and one more would halve the
output and lose 6 dB.

Section II models each rounding as an error uniform over one step, with
variance ``d^2 / 12`` for step d, uncorrelated with the signal and from
sample to sample. Here d is one LSB. In stages 2 to 9 each node receives
the twiddle product's rounding (variance 1/12, halved in amplitude by the
scaling, so 1/48) and the halving's own rounding of one bit, which is 0 or
1/2 and so has variance 1/16 and a mean of 1/4. Stage 1 has the product's
rounding alone, 1/12. Either way each node of each stage gains 1/12 LSB^2
of noise per component. Each later halving stage adds two nodes and
quarters their variance, so noise from stage s reaches the output with a
gain of ``2^-(9-s)``. The random part of the output noise per component
is therefore ``(1/12)(1 + 1/2 + ... + 1/256) = 0.166 LSB^2``. The halving's
mean of +1/4 LSB is not random: the means add coherently along each path
and give a bias of 0.50 LSB, worth another 0.366 LSB^2. The output error
is thus 0.532 LSB^2 per component, or 0.73 LSB rms, which the model
measures (0.72 to 0.76 LSB rms over full-scale tones). A full-scale tone
lies 90 dB above this noise, and the noise of the 8-bit input (16 LSB^2
per component at the output) lies 14.8 dB above it. The largest node
value over full-scale tones is 32,575, 192 LSB below the limit, and an
on-bin tone peaks at 32,488 to 32,538.

The butterfly still saturates. A clipped full-scale input has a
fundamental of 4/pi x 127 = 161.7, above full scale, and would otherwise
wrap.

3.9 Power and Welch sums
------------------------

The power of bin k is ``P[k] = rhu(Xr^2 + Xi^2, 7)``, at most 2^24 - 1.
Each frame adds P into the 40-bit unsigned Welch sum of its bin with
saturation at 2^40 - 1, which sets ``WELCH_SAT``. A full-scale tone gives
at most 8,264,751 (model, over frequencies and phases), so 2^17 frames
reach 1.083e12, below 2^40 = 1.100e12. The longest epoch (2,048 GPS
periods, 245.76 million cycles) holds at most 21,819 snapshots, or 65,457
frames, within 2^17. A saturation flag is set only when a clamp changes
a result.

4. Epoch control
================

``u_control`` runs the epoch states of doc/interface.rst, section 7. It
counts code wraps during accumulation, ends accumulation after
``PERIODS`` wraps or as a stop gives, and drains the pipelines. During
the clearing sweep it drives one address a cycle, 0 to 511, to every
accumulating memory with a zero write.

The code NCO decides the end of accumulation in the cycle after the edge
that takes the last sample pair, and ``accum_ended`` reaches the state
machine four cycles later. In version 1 a ``STOP`` decoded in those four
cycles still counts as one during accumulation. In version 2 the NCO's
next mode is also sent to ``u_control`` as ``accum_closing``, and a
``STOP`` decoded once it is set changes no flag (doc/interface.rst,
section 7.1). The path from the NCO's period compare through
``accum_closing`` to the stop flags is the longest one that the change
adds.

The pipeline carries each sample's accumulate flag with it. Accumulation
begins and ends between samples, so a cycle's two lanes can fall on
either side. Units whose clock gate closes clear their valid flags on the
last enabled edge, so no stale sample reaches the next epoch.

5. Memories
===========

5.1 Instances
-------------

The SRAM instances are listed in the following table.

====================  ===================================  ==============================
Instance              Macro                                Word
====================  ===================================  ==============================
``u_fold_ram0``       RM_IHPSG13_1P_512x64_c2_bm_bist      {Q sum, I sum}, even bins
``u_fold_ram1``       RM_IHPSG13_1P_512x64_c2_bm_bist      {Q sum, I sum}, odd bins
``u_welch_ram``       RM_IHPSG13_1P_512x64_c2_bm_bist      {24'b0, Welch sum}
``u_snapshot_ram``    RM_IHPSG13_1P_512x32_c2_bm_bist      {Q1, I1, Q0, I0}
``u_fft_ram0``        RM_IHPSG13_2P_256x32_c2_bm_bist      {Q, I}, addresses of even parity
``u_fft_ram1``        RM_IHPSG13_2P_256x32_c2_bm_bist      {Q, I}, addresses of odd parity
``u_eye_ram0``        RM_IHPSG13_2P_512x32_c2_bm_bist      count, lane 0
``u_eye_ram1``        RM_IHPSG13_2P_512x32_c2_bm_bist      count, lane 1
====================  ===================================  ==============================

An FFT address a (9 bits) is held in bank ``parity(a)`` at word ``a[7:0]``.
The two operands of a butterfly differ in one address bit, so they always
lie in different banks.

5.2 Wrappers
------------

Each macro sits in a wrapper (``sqm_sram_1p512``, ``sqm_sram_2p``) that
ties ``A_DLY`` and ``B_DLY`` to 1, ties the BIST inputs off and forces
``MEN`` low in test mode. The wrapper registers the address, data, mask
and enables of a request at the end of the cycle t in which it is
presented, next to the macro's pins. The macro performs the access at the
end of cycle t+1, and its output is registered at the end of t+2, so read
data is valid at the wrapper's output in cycle t+3. The registers and the
macro are clocked by one clock gate inside the wrapper, with no finer gate
below it. Its enable is the OR of every user's request for the memory
(its unit, the clearing sweep and the dump sequencer), and must be 1 in
cycles t to t+2. Two-port wrappers read on port A and write on port B.

5.3 Read-modify-write loops
---------------------------

The fold, eye and Welch memories are updated by read-modify-write. In the
following table, cycle t is the cycle in which a read request is presented
to the wrapper.

==========  =====================================================================
Cycle       Work
==========  =====================================================================
t           Read request, with bypass selects registered from compares in t-1
t+1         SRAM read at the end of the cycle
t+2         Read data registered next to the macro
t+3         Bypass select and add, result presented as the write request
t+4         SRAM write at the end of the cycle
==========  =====================================================================

The eye loop takes one update per lane in every cycle, so updates at
distances 1, 2 and 3 may hit one word, and at distance 3 the read and the
earlier write would fall on one edge. The newest value in flight is taken
from the pipeline, and the read request is dropped for that update, so
that no edge reads and writes one word on the two ports. The fold and
Welch memories are single-port: read requests are presented only in even
cycles and write requests in odd ones, and each bank takes at most one
update every two cycles. A fold update that hits the word of the update
before it (possible only with a code length of 1) takes that update's
result.

5.4 Packet FIFOs
----------------

A command FIFO (fabric to core) and a response FIFO (core to fabric), each
16 words of 33 bits (data and ``tlast``), cross between the clocks with
Gray-coded pointers. A pointer crosses through four flip-flop stages, and
the other domain's reset state through two, so that a side always learns
of the other side's reset before it sees the reset pointer. While a side
sees the other domain in reset, it stops accessing the FIFOs and clears
its own pointers. Neither reset clears flip-flops of the other domain.

6. Transform schedule
=====================

With ``BFLY_MULTS`` at 4 the transform performs one butterfly a cycle on
four 16x16 multipliers, each pipelined over two stages. A frame runs the
phases of the following table one after another, so a frame's load never
overwrites a word that the previous frame's power pass has not read.

==================  ==============  ============================================
Phase               Cycles          Work
==================  ==============  ============================================
window and load     256             two samples a cycle, four products a cycle
FFT                 9 x (256 + D)   one butterfly a cycle, D cycles of drain
power and Welch     1,024           one bin every two cycles
==================  ==============  ============================================

Every pass, the load included, is followed by a drain of D = 8 cycles, so
no read sees a word not yet written. In stage s butterfly n (0 to 255)
pairs address a, which is n with a 0 inserted at bit s-1, with
a + 2^(s-1), and its twiddle exponent is the low s-1 bits of n moved to the
top of the 8-bit index. A frame takes exactly 3,663 cycles
(10 x (256 + 8) + 1,023), and the three frames of a snapshot 10,998 from
its ready pulse, within S. The snapshot memory is free again 7,583 cycles
after the pulse. The power of a bin never exceeds 2^24 - 1 without a
clamp, because both components of the last stage can't reach -32,768
together (``|T| <= 46,340.21 < 32,767.5 sqrt(2)``).

With ``BFLY_MULTS`` at 2 or 3, the two-multiplier schedule is built: a
butterfly takes two cycles and the load takes 512. A frame then takes
6,224 cycles and a snapshot 18,681, within its S of 19,456. The snapshot period
``S`` (doc/interface.rst, section 7.2) is 11,264 valid cycles for four
multipliers and 19,456 otherwise, which gives 3,755 and 6,485 cycles a
frame with samples on every cycle. ``FIGURE frame_cycles`` from the
workload run measures this.

The frame period is counted in ``core_clk`` cycles and does not depend on
the ratio of ``core_clk`` to ``fabric_clk``. With four multipliers the
frames end 3,664, 3,662 and 3,938 cycles apart, 11,264 cycles for three
(3,754.67 a frame). The bench's figure is the span between two polls of
``EPOCH_FRAMES`` through the packet port, six frames apart, divided by
six. The polls run on ``fabric_clk`` with the bench's seeded gaps, so the
figure lies within about ten cycles of 3,754.67, as the phase of each
poll against its frame falls: 3,758 at 120 MHz and 3,748 at 135 MHz in
the sign-off runs of 2.2 and 2.3, with the same RTL. Runs of the same
bench with other seeds gave 3,755 to 3,759 at 120 MHz and 3,752 to 3,755
at 135 MHz, and a probe that counted the frames' own pulses gave 22,528
cycles for six frames at both clocks.

7. Clock gating and idle power
==============================

Each unit has one coarse clock gate (``sqm_clock_gate``, an
sg13g2_slgcp_1 whose test enable is ``scan_en``). The gates are enabled as
given in the following table.

=================================  ============================================
Unit                               Gate enabled
=================================  ============================================
``u_input`` data, ``u_wipeoff``    epoch running (clearing to draining)
``u_code_nco``, ``u_fold``,
``u_eye``
``u_snapshot``, ``u_transform``    epoch running, or frames left to transform
``u_welch``
``u_packet``, ``u_control``        always (the core side of ``u_packet`` and
                                   ``VALID_COUNT`` run in idle)
=================================  ============================================

In idle, with samples streaming, only ``u_packet``, ``u_control``, the
``smp_valid`` register and the clock trunk toggle. The idle ratio is the
standard-cell power of the ``idle`` run over that of the ``workload`` run,
both on the final netlist, and must be at most 15%.

8. Scan
=======

Every flip-flop is a scan flip-flop on one of eight chains whose lengths
differ by at most one. A chain that passes between the clock domains does
so through a lockup latch (sg13g2_dllrq_1). No chain ends on the first
stage of a synchronizer. Flip-flops are swapped after the floorplan and
stitched by location after the first global placement. Each ``scan_out``
is the last flip-flop of its chain ANDed with ``scan_en``, so every scan
output is 0 in function mode. The chains end on flip-flops without a
reset, which would otherwise leave the scan outputs unknown after reset.

9. Floorplan and power grid
===========================

The die has an aspect ratio of 1.4:1 with the long side east-west, and the
core lies 20 um inside it. The core is sized so that standard cells and
macros fill 53% of it, from the first full synthesis, and is fixed at RTL
freeze (the compact derivative has an outline of its own, section 14). The macros (1,023,860 um2 together) are placed by the floorplan
script from the core box and their LEF sizes. The north row is placed R0
with its pins facing south, the south row MX with its pins facing north,
and a back-to-back middle band divides the core into a transform channel
(north) and a chip-domain channel (south). West of the macros, a column
240 um wide (220 um of rows beside the macro halo) runs the full height of
the core. A passage east of the middle band joins the two channels. Signals
use Metal1 to Metal5, and only Metal5 crosses the macros.

The units are placed as given in the following table.

======================================  ==================================================
Unit                                    Place
======================================  ==================================================
Input register, wipe-off, both NCOs     south part of the west column, by the sample pins
Fold and eye loops                      chip-domain channel, the fold to the west
Packet unit                             under the gap in the north row, where its pins
                                        are, and west along the transform channel
Welch loop                              between the snapshot and Welch memories
Butterfly and multipliers               east end of the transform channel and the passage
======================================  ==================================================

The front end is held in the column by a region during global placement.
The region spans the column's 220 um and rises from the core's south edge
until the front end's cells fill half of its rows. With 103,080 um2 of
front-end cells after port buffering and tie insertion, it is 937 um high
and takes in the 32 sample data pins. A cell belongs to the front end when its
name lies in ``u_input``, ``u_wipeoff`` or ``u_code_nco``, or when every
load that it drives does. The carrier NCO is part of ``u_wipeoff``. The
region is removed after global placement, because repair and clock buffers
join no group and would be pushed out of it. The north part of the column
is open to other cells and takes part of the packet unit.

The transform channel holds about 295,000 um2 of butterfly and packet
cells against 437,000 um2 of rows, so both spread past the FFT banks and
the gap. The butterfly sits nearer the snapshot and Welch memories than
the FFT banks, and the passage carries part of it beside the dump and
control wiring between the channels.

The power grid joins the Metal1 follow-pin rails to vertical TopMetal1
straps, which are the block's supply pins. Horizontal Metal5 straps cross
the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``).
Nothing is drawn on TopMetal2, which belongs to the chip. The static drop
must stay within 3% of the supply on each rail, with the block fed at its
TopMetal1 pins.

10. Size
========

The sizing parameter ``BFLY_MULTS`` sets the multipliers shared by window,
butterfly and power. It is 4, the largest accepted value, which was
planned to give about 31,000 cells. Synthesis of the frozen RTL gives
28,437 cells in the flat netlist (28,875 with the units kept apart for
counting), because the FIFO words of the packet port are clock-gated and
lose their enable multiplexers. The count is below the estimate with the
parameter already at its largest, and is reported as it is. The cells of
each unit, from the synthesis with the units kept apart, are given in the
following table.

=================  =======  =================================================
Unit               Cells    Note
=================  =======  =================================================
``u_transform``    9,997    35% of the block, within the expected 25% to 40%
``u_packet``       5,013    two 16-word FIFOs, decoder, registers, dump
``u_wipeoff``      4,983    two lanes of tables and complex products
``u_fold``         3,745    pre-sums and the shared read-modify-write pipeline
``u_eye``          1,209    two lanes with three bypasses each
``u_code_nco``     1,182
``u_welch``        684
``u_control``      604
``u_snapshot``     290
SRAM wrappers      913      pin and capture registers of eight macros
``u_input``        35
top level          37       reset synchronizers and ties
**total**          28,875
=================  =======  =================================================

11. Clock tree
==============

Each clock has its own tree, built after placement with at most eight
loads on a buffer, as the library's fanout limit requires. The SRAM clock
pins hang on the register tree of their wrapper and are placed 0.30 to
0.50 ns ahead of their own registers at the slow corner, which gives the
SRAM inputs hold margin at no cost to their setup slack of over 5 ns.
Each SRAM clock pin has a buffer of its own beside the wrapper's clock
gate, so that the gate, whose drive is weak, does not drive the long wires
to the macro. The targets are 0.6 ns of skew and 2.7 ns of insertion delay
on ``core_clk``, SRAM clock pins included. Because the SRAM pins lead, a
wrapper branch whose SRAM pins arrive more than 0.47 ns before the latest
register (placement estimate) is delayed as a whole by buffers ahead of
its gate, which keeps its lead. The figures of the routed layout are given
in runs/README.rst.

12. RTL freeze
==============

The RTL was frozen at commit 2f5bf2c. The outline was then fixed from the
frozen netlist: 496,309 um2 of cells and 1,023,861 um2 of macros fill
53.13% of a core of 2,013.12 x 1,421.28 um, and the die is
2,053.44 x 1,466.64 um (aspect 1.400). After the freeze an RTL change needs
a reason from a report, a review or a failing test, named in its commit.

13. ECO 1 and release 1.1
=========================

Release 1.1 is release 1.0 with ECO 1, which gives version 2 of the
``STOP`` outcome and ``ID`` 0x5351_4D02. The 1.0 RTL, bench and flow stay
as they are, so that ``make signoff`` still rebuilds and signs off 1.0.
The change is kept as patches in eco/patches, which make applies to a copy
of the sources under build/eco1/src. The patched RTL is synthesized with
the 1.0 script (28,546 cells), and this netlist is the reference of the
equivalence checks. It is not laid out.

The layout of 1.1 is made on the final 1.0 database in these steps:

1. eco/netlist_diff.py simulates the patched netlist and the 1.0 layout
   netlist on the same random patterns, with every register, macro and
   port as a free input, and lists the register inputs whose function
   differs.
2. The new logic of each such input is copied from the patched netlist.
   A net of it is taken from the layout instead where a layout net gives
   the same patterns and an SMT proof shows the two equal. Each changed
   input is then proved equal to the patched netlist as a whole, and the
   1.0 cells that lose their last load are removed.
3. eco/eco_place.tcl makes these edits, places each new cell at the mean
   of the cells on its nets, and legalizes the new cells with every 1.0
   cell locked. The new logic is then sized and buffered on placement
   estimates for 1.0 ns of setup margin, with every 1.0 cell and every
   untouched net held. Fill gives way and is placed again.
4. eco/eco_hold.tcl routes the nets whose pins changed on a copy of the
   layout in which every other net is made special, so that its wires
   cannot move. Only the nets with a wire on Metal1 or Metal2 within 1 um
   of a new cell stay free, because the router must reach the new pins.
   eco/splice_def.py then takes the new wiring into the patched DEF.
5. eco/eco_route.tcl checks the spliced layout and stops on any antenna
   fault that the router's layer jumps in step 4 left, and
   eco/eco_repair.tcl
   repairs only the new cells and the nets that they touch, in function
   and then in shift mode, where a miss is found.
6. The 1.0 final stage writes the views, the GDS and the timing reports.

Every register keeps its name, and no flip-flop is added, so the scan
chains and the clock tree stay as they were.


14. Compact derivative (release 2.0)
====================================

The compact derivative ``batten_sqm_compact`` is the function of release
1.1 (version 2, ``ID`` 0x5351_4D02) laid out anew in a smaller outline,
with spare cells for a later metal-only change. Its top module, ports,
clocks, modes and port prefixes, and every target of sections 1 to 11, are
those of the block. The outline is its own target: 65% starting
utilization of the 1.1 netlist with its spare cells, in place of the 53%
that 1.0 and 1.1 keep. It is signed off with ``signoff/batten_sqm_compact.toml``,
which includes the locked ``signoff/batten_sqm_compact.limits.toml``.

14.1 Sources and settings
-------------------------

The sources are the 1.0 sources with ECO 1's RTL patch, made as the ECO
makes them (build/eco1/src), and the bench is the version 2 bench of the
same folder. compact/compact.mk runs the Makefile's own targets again with
the derivative's build folder (build/compact/flow), sources, sign-off
configuration and views. Its settings file, compact/settings.tcl, is read by
every layout stage and by the floorplan check after flow/settings.tcl and
sets only what differs from 1.0: the utilization, the macro plan, the
split of the middle band, the front-end column, the placement density and
the spare groups. The stage scripts are those of 1.0. Where a shared script
gained a setting, its 1.0 value leaves the 1.0 and 1.1 layouts as they were
(runs/017 says how that was compared).

14.2 Outline
------------

compact/plan.py derives the outline and the channel figures of this
section. The 1.1 synthesis has 496,469 um2 of standard cells and the
macros 1,023,861 um2. The 32 spare groups of section 14.5 add 5,167 um2
(1.04% of the standard-cell area), which the floorplan script counts
before it sizes the core. At 65% the core must hold 2,346,918 um2. With
the aspect 1.4:1 of the die and margins of whole sites and rows, as for
1.0, the core is 1,822.56 x 1,285.20 um and the die
1,862.88 x 1,330.56 um: 2,478,674 um2, aspect 1.400, 17.7% below 1.0's
3,011,657 um2 and under the locked bound of 2,490,000 um2. The floorplan
check holds the floorplan to 65% within half a point, counting the planned
spare area.

14.3 Macro arrangement
----------------------

1.0's fold row (the front-end column, both 784-um fold banks side by side
and their keep-outs) would need 1,869 um of core width, and no row takes
three macros, so the macros stay in four rows of two, each upright
(R0 or MX), with the 20-um keep-outs of 1.0. The rows are placed as in the
following table, with x and y of the lower-left corners in die
coordinates (um).

==================  =====  ======  =========================  ===================
Macro               Row    Orient  Place                      Pins face
==================  =====  ======  =========================  ===================
``u_welch_ram``     north  R0      (40.32, 1,096.20)          transform channel
``u_fft_ram1``      north  R0      (1,119.84, 1,149.12)       transform channel
``u_snapshot_ram``  upper  MX      (294.24, 646.38)           transform channel
``u_fft_ram0``      upper  MX      (1,119.84, 703.08)         transform channel
``u_eye_ram0``      lower  R0      (294.24, 415.80)           chip-domain channel
``u_eye_ram1``      lower  R0      (1,137.12, 415.80)         chip-domain channel
``u_fold_ram0``     south  MX      (40.32, 45.36)             chip-domain channel
``u_fold_ram1``     south  MX      (864.96, 45.36)            chip-domain channel
==================  =====  ======  =========================  ===================

The data flow sets the order. The front end sits in a column at the west
edge beside the ``smp_`` pins, 254 um of rows wide, from the fold row's
keep-out up to the north row's. The fold banks (south row, pins north) and
the eye banks (lower half of the middle band, pins south) face each other
across the chip-domain channel, whose west end meets the column. In the
transform channel the Welch and snapshot memories face each other in the
west, next to the column and the front end that feeds the snapshot, and
the FFT banks face each other in the east, so that the butterfly can sit
between its two banks without a region that forces it there (record 007
found that such a region fails placement). The packet port stands over
the gap between the north row's macros (844.8 to 1,099.8 um), with the
packet unit below it. The middle band leaves a passage 100 um wide between
``u_snapshot_ram`` and ``u_fft_ram0`` above and ``u_eye_ram0`` and
``u_eye_ram1`` below, for the dump and control wiring between the
channels, since Metal5 over the macros carries only east-west wires.

The middle band divides the 441 um of free height between the macro rows
so that 41% lies south of it. Between the keep-outs the chip-domain
channel is then 141.8 um high and the transform channel 219.6 um, against
about 248 um for each in 1.0: 43% and 12% lower. The butterfly, the
packet unit, the Welch loop and the snapshot need the taller channel, the
fold and eye loops the lower one.

14.4 Channel loads and routing demand
-------------------------------------

The placed cell area of each unit is estimated from 1.0: its synthesized
area with the units kept apart (``make synth-units`` on the 1.0 sources),
with the SRAM wrappers counted with the unit of their macro, times 1.313,
1.0's growth from synthesis (496,469 um2) to its final layout (652,000
um2). Each unit's cells are shared out among the zones next to its macros,
pins and neighbours as compact/plan.py states. The zones are bounded as
``make units`` bounds them: the column, the two channels between the
macro rows' keep-outs east of the column, the passage, and the rest of the
rows (beside the shorter macros, under the packet pins and at the rows'
east ends). The estimate for the chosen arrangement is given in the
following table.

===================  ====================  ============  ============  =======
Zone                 Box (core, um)        Rows (um2)    Load (um2)    Share
===================  ====================  ============  ============  =======
Column               0-254 x 231-1054      208,788       135,939       65.1%
Transform channel    254-1823 x 834-1054   344,185       225,545       65.5%
Chip-domain channel  254-1823 x 231-373    222,088       145,281       65.4%
Passage              979-1080 x 373-834    46,270        23,615        51.0%
Rest of the rows                           197,036       125,616       63.8%
All rows                                   1,018,368     655,996       64.4%
===================  ====================  ============  ============  =======

Every zone stays at or below two thirds of its rows. With 1.0's rows in
the compact core, the transform channel would be 180 um high and carry
105% of its rows, and the fold row would leave a column of 192 um and no
passage, which is why the rows were designed anew.

The connections between the units of the synthesis with the units kept
apart give the routing demand between the zones: 141 nets join the
transform side (packet, control, butterfly, Welch loop, snapshot) to the
chip-domain side (fold and eye loops), 214 the front end to the transform
side and 87 the front end to the chip-domain side. The column and the
passage join the channels north to south. The passage alone has 208
vertical tracks on each of Metal2 and Metal4 (0.48-um pitch), 146 of them
after the 0.3 layer adjustment, for the 141 nets between the sides. No
zone is cut off from the units that it talks to by a macro, so no net
needs to cross a macro. Metal5 offers 398 east-west tracks over each
191-um row and 457 over the 220-um row of the eye banks, less the SRAM
grid's 2-um straps at a 20-um pitch, as spare capacity.

14.5 Spare cells
----------------

The spare cells are 32 groups of the following cells, 161.5 um2 a group,
5,167 um2 in all (1.04% of the synthesized standard-cell area). They count
in the cells and in the outline.

=================  =====  ==============================================
Cell               Count  Connections
=================  =====  ==============================================
sg13g2_inv_1       2      inputs on the group's tie cells, output open
sg13g2_nand2_1     2      as above
sg13g2_nor2_1      2      as above
sg13g2_a21oi_1     1      as above
sg13g2_mux2_1      1      as above
sg13g2_buf_2       1      as above
sg13g2_sdfrbpq_1   1      D tied low, RESET_B tied high, CLK on
                          ``core_clk``, SCD, SCE and Q on its scan chain
sg13g2_tielo       2      at most eight loads each
sg13g2_tiehi       1      the flop's RESET_B and gate inputs
=================  =====  ==============================================

flow/spares.tcl makes them at the end of global placement (the place
stage), before the chains are stitched. 24 groups stand on a grid of six
by four over the core and 8 on a ring of 60 um round the median register
of ``u_control``, so they are denser near the control. A place inside a
macro's keep-out, or within 30 um beyond the keep-out on a macro's pin
side, where read data is captured and hold cells go, moves to the nearest
place at least 8 um outside them. The gates and tie cells are held against
repair (dont_touch). The spare flops are left free for the clock-tree
builder, which puts them on the ``core_clk`` tree, and the scan stitcher
puts them on the chains like every other flop, so full scan and the
chains' balance hold and the scan shift simulation covers them. The
floorplan check finds every group on the placed and on the final layout,
clear of the keep-outs and strips, with its inputs tied, its gate outputs
open and its flop on ``core_clk``. ``make compact-handoff`` writes a table
of every spare cell, its place and its nets (scripts/spare_table.py) beside
the views, and it is committed in views/2.0/spares.txt.

The checks treat the spares as follows:

* Equivalence compares the layout netlist with the patched RTL with
  ``scan_en`` held at 0. The spare gates drive nothing and the spare flops
  drive only the scan data input of the next flop of their chain, so
  neither reaches an output or a compared register, and the proof needs no
  exception for them.
* The four-state check starts the final netlist from X. The spare flops
  are not reset, so each holds X until the first clock edge loads its tied
  D, but no output depends on them: a chain's last flop reaches
  ``scan_out`` only through the AND with ``scan_en``.
* The idle-power figure counts the spares' power like any cell's. The
  spare flops take their clock in both runs and never change state after
  the first edge, and the spare gates never switch, so the spares add
  leakage and the clock pins of 32 flops to both runs.

14.6 Placement
--------------

The front end is held in the column during global placement, as in 1.0,
by a region from the fold row's keep-out up until the front end fills 60%
of its rows (20.16-274.24 x 257.04-926.10 um). Global placement aims at
a density of 0.66, since the placed cells fill about 61% of the rows.
Everything else is placed as in 1.0.

15. ECO 2 and release 2.1
=========================

Release 2.1 is release 2.0 with ECO 2, which gives version 3 of the
function (``ID`` 0x5351_4D03, doc/interface.rst, section 7.1). It is made
from the spare cells of 2.0 and new metal alone: every cell of the 2.0
layout, fill included, stays where it is, so that a chip built with 2.0
takes the change in its metal and via masks only. It is signed off with
``signoff/batten_sqm_compact_eco2.toml``, which includes the locked
``signoff/batten_sqm_compact.limits.toml``.

15.1 Sources
------------

The sources are the 1.0 sources with all four patches of eco/patches, in
a copy of their own (build/eco2/src). Patch 03 is the RTL change and
patch 04 the version 3 bench. ECO 1, and through it 2.0, applies patches
01 and 02 by name, so the new patches reach neither 1.1 nor 2.0. The
patched RTL is synthesized with the 1.0 script, and this netlist is only
the reference of the equivalence checks.

In the fold, ``accum_ended`` from the code NCO joins the visit decode.
It rises four cycles after the end of accumulation is decided, which is
one cycle after the last accumulating bundle has reached the fold, so in
its first cycle at 1 the fold's ``track_open`` holds whether the last
visit is still open. ``track_open`` is then cleared, and ``decode_valid``
is set as if a valid cycle had come. The open visit's sum goes through
the holding registers and the read-modify-write pipeline as in version 2,
where the next valid cycle closed it. With ``smp_valid`` at 1 in that
cycle, both versions give the same state in every register.
``decode_busy`` is not set for the closing cycle, so the fold's ``busy``
can fall for one cycle before the update is held. This is harmless
because ``u_control`` has reloaded its 16 drain cycles in the same cycle
(section 4).

15.2 Change list
----------------

Synthesis rebuilds whole cones and folds the ``ID`` constant into the read
multiplexer, so a netlist difference would ask for cells that no spare
group holds (ECO 1's ``ID`` change took 19 new cells). The change is
therefore written by hand in eco/eco2_changes.tcl, in the groups' cell
types. Each line moves one pin from its net, a tie net or a 2.0 net, to
another net, or connects a spare output to a new net. The following table
gives the change in logic, on the nets of the 2.0 netlist.

====================  =================================================  ======================
Input                 New function                                       Spare cells
====================  =================================================  ======================
``track_open`` D      ``_23030_`` & ~``accum_ended``                     group 7: inv, nor2
``decode_valid`` D    ``_02804_`` | (``accum_ended`` & ``track_open``)   group 7: a21oi, inv
``_25054_`` A1        ``_02405_`` & ~(address 0)                         group 13: nand2, inv,
                                                                         nor2, mux2
(``accum_ended``)     buffer beside its flop for the 740-um wire         group 12: buf_2
====================  =================================================  ======================

``_23030_`` is the 2.0 D input of ``track_open``, ``_02804_`` is
``fe_valid & epoch_active``, and ``_02405_`` is bit 0 of the read
multiplexer, inverted, ahead of the enable of ``read_value[0]``. Address 0
is decoded from ``_00724_`` (``field[3:2]`` zero) and the inverters of
``field[1]`` and ``field[0]``, because ``field[1]`` drives eight loads
already. The spares were chosen by their distance to the drivers and
loads, and the slack of each changed path was estimated on placement
estimates before the first route (runs/021_eco2_change_list.rst). No
reused driver exceeds the fanout limit of 8.

15.3 Layout
-----------

The layout of 2.1 is made on the final 2.0 database in these steps:

1. eco/eco2_edit.tcl makes the pin moves of the change list, with the
   spare cells' dont_touch lifted for each move, and stops if a cell is
   added or removed, a moved pin is not a connected input, a spare output
   was not open, or a touched net has other than one driver and one to
   eight loads. It removes the wires of every touched net and counts the
   nets with Metal1 or Metal2 wire within 1 um of a cell whose pins
   changed, from the 2.0 wires.
2. eco/eco_hold.tcl, ECO 1's held route, routes the touched nets on a
   copy of the layout in which every other net is special, with the
   counted neighbours left free for pin access, and eco/splice_def.py
   takes the new wiring into the edited DEF.
3. eco/eco_route.tcl checks the spliced layout and stops on an antenna
   fault or an unrouted net.
4. eco/eco2_timing.tcl times the routed layout with extracted parasitics
   in function and then in shift mode, and stops on a setup, hold, slew,
   capacitance or fanout miss. A metal-only change adds no repair cell,
   so a miss is mended in the change list with another spare cell.
5. The 1.0 final stage writes the views, the GDS and the timing reports.

Every register keeps its name and no flop is used or added, so the scan
chains and their balance are those of 2.0. scripts/compare_gds_layers.py
compares the 2.0 and 2.1 GDS layer by layer, lists the masks that changed
and fails if a base layer did. The floorplan check reads the change list,
so its spare rules pass the used spares on their new nets and still fail
an unused spare pin that is not tied or open.

16. Low-power respin and release 2.2
====================================

Release 2.2 is version 3 of the function laid out anew in the 2.0 outline
to lower the standard-cell power, above all in idle. Its function,
registers, ``ID`` (0x5351_4D03), ports, pins, outline and clocks are
those of 2.1, so a chip top takes it in place of 2.1 with the same
abstract. It is signed off with ``signoff/batten_sqm_compact_lp.toml``,
which includes the locked ``signoff/batten_sqm_compact.limits.toml`` and
sets a goal of ``power_mw`` at most 57.68 (2.1, run 022).

16.1 Sources
------------

The sources are the 1.0 sources with patches 01 to 05 of eco/patches and
lowpower/patches/01_clock_gates.patch, in a copy of their own
(build/lp/src). Patch 05 is a further bench run (doc/verification.rst,
section 8), so the bench is the version 3 bench with that run added. The
clock-gate patch changes only the clocking of registers: every register
keeps its name, its reset and its own load condition, and each new gate
opens in every cycle in which one of the registers behind it loads. The
gates of the patch are given in the following table.

=====================================  =========================================  ====================================
Gate                                   Opens for                                  Behind it
=====================================  =========================================  ====================================
``u_gate_fold``                        ``unit_en``, a dump of the fold memory,    ``u_fold``'s gate and the gates of
                                       either bank's enable                       ``u_fold_ram0`` and ``u_fold_ram1``
``u_gate_eye``                         ``unit_en``, a dump of either eye          ``u_eye``'s gate and the gates of
                                       memory, either bank's enable               both eye memories
``u_gate_snapshot``                    ``unit_en``, a dump of the snapshot        ``u_snapshot``'s gate and the gate
                                       memory, its enable                         of ``u_snapshot_ram``
``u_gate_transform``                   ``unit_en``, either FFT bank's enable      ``u_transform``'s gate and the
                                                                                  gates of both FFT banks
``u_gate_welch``                       ``unit_en``, a dump of the Welch memory,   ``u_welch``'s gate and the gate of
                                       its enable                                 ``u_welch_ram``
``u_packet.u_gate``                    any gate below it, or the core reset       the four gates below and the 16
                                                                                  word gates of the response FIFO
``u_packet.u_decoder.u_gate``          a command word read, a header or data      ``beat_data``, ``beat_last``,
                                       beat taken, an execute cycle               ``opcode``, ``field``, ``data``,
                                                                                  ``value_ok``, ``read_value``
``u_packet.u_dump.u_gate``             a start, an issued read or write, a        ``mem_select``, ``mem_write``,
                                       returned read                              ``mem_write_data``, ``next_index``,
                                                                                  ``mem_index``, ``returned_data``
``u_control.u_gate``                   a start, an NCO load, a frame, the         ``epoch_start_index``,
                                       clearing sweep, a STOP in clearing         ``epoch_frames``, the sweep's
                                                                                  registers, ``at_count``,
                                                                                  ``stop_after_clear``
``u_control.u_count_gate``             ``in_valid``                               ``valid_count``
=====================================  =========================================  ====================================

The unit gates stand ahead of the units' own gates, so that a unit's
branch of the tree stops in idle where it leaves the trunk. The gates of
the SRAM wrappers stay in the wrappers, beside their macros, with the
macros' lead buffers. The front-end units keep their single gates, which
are their unit gates already. The registers that stay on the free clock
are the synchronizers, the epoch state and its counters of a few bits,
the dump sequencer's pipeline and counts, the FIFO pointers and
``in_valid``.

16.2 Equivalence
----------------

Each clock gate of the patch stands for the enable of the registers behind
it, so the patched netlist is proved equal to the version 3 netlist with
the registers paired by name and every library gate taken as an enable
(``make lp-equivalence``). The checker takes a gate whose output reaches an
SRAM clock pin as a cell, and cannot pair the wrapper gates once a unit
gate stands ahead of them in one netlist alone. The proof therefore
bypasses the five unit gates ahead of SRAM clock pins
(scripts/bypass_gates.py), and the RTL asserts in every bench run that no
gate below one of them opens while it is shut. ``make test-lp-equivalence``
shows the proof failing on a decoder gate that stays shut on execute, and
``make test-lp-gate-check`` the assertions failing on a fold unit gate
that opens for dumps alone. The final netlist is proved equal to the
patched RTL by the placed-netlist proof and by the sign-off run's
``equiv`` and ``rtl`` items.

16.3 Layout
-----------

The layout runs the 2.0 stage scripts with lowpower/settings.tcl, which
sources the compact settings and changes what the following table gives.
Every setting in it defaults, in flow/settings.tcl, to the earlier
behaviour, so 1.0 to 2.1 rebuild to their earlier layouts.

========================  ======================================================================
Setting                   Value in 2.2
========================  ======================================================================
``core_size``             1,822.56 x 1,285.20 um, the 2.0 core, in place of a size from the
                          utilization
``pin_places``            views/2.1/batten_sqm.lef: each pin takes its layer and shape from
                          the 2.1 abstract, because the pin placer moves pins with the netlist
``constraints``           also constraints/test_mode.sdc, which times ``test_mode`` as a
                          static port for the spare flops' gate
``spare_clock_gate``      sg13g2_slgcp_1, a gate for the 32 spare flops
``spare_gate_test_port``  ``test_mode``
``sram_lead_steps``       1, a further delay below the net that feeds a short SRAM pin's own
                          buffer
``clock_skew_aim``        0.40 ns, in place of 0.47 ns
========================  ======================================================================

The spare flops' gate (``spare_clock_gate``, with its tie cell) stands
near the core's centre. Its enable is on ``test_mode`` and its test
enable is tied low, so the spare flops' branch stands still in operation
and the flops shift and capture in test. A metal-only change that needs a
spare flop moves the enable to a tie-high net. The sign-off command's
timer takes a gate whose enable is tied low for a constant clock, whatever
its test enable does, so the other way round would leave the spare flops'
shift paths untimed. The floorplan check judges the core size and the
spare gate, and fails a copy whose gate enable is tied high (``make
lp-check-floorplan``).

The unit gates delay each SRAM wrapper's branch by a gate, and in the
first layout one SRAM lead fell to 0.235 ns. The tree stage therefore
takes one further step for a lead under 0.32 ns at the placement estimate:
a buffer below the net that feeds the short pin's own buffer, which delays
the wrapper's registers and not the pin, and which is undone if the
longest lead of that wrapper leaves the window. The clock-tree check
judges the leads of every SRAM clock pin against 0.3 to 0.5 ns for 2.2
and reports them for the other releases.

16.4 Power
----------

The idle and workload powers are taken from the final routed netlist with
the idle-power check's runs and corner (the bench's ``idle`` and
``workload`` windows at the typical corner). The targets of 2.2 are given
in the following table.

================================  ================  ====================
Figure                            2.1 (run 022)     2.2 target
================================  ================  ====================
Idle standard-cell power          4.628 mW          at most 3.24 mW
Workload standard-cell power      41.192 mW         at most 39.13 mW
Idle ratio                        11.24%            at most 15%
``power_mw`` of sign-off          57.68             at most 57.68
Setup, function mode, slow        +1.104 ns         at least +0.30 ns
================================  ================  ====================

17. Speed grade at 135 MHz and release 2.3
==========================================

Release 2.3 is the 2.2 sources laid out anew in the 2.0 outline and
closed at a 135 MHz core clock, for a front end that delivers two samples
a cycle at 270 Msps. Its function (version 3, ``ID`` 0x5351_4D03), cycle
behaviour at the ports, registers, clock gates, pins, outline, fabric
clock and scan mode are 2.2's, so a chip top takes it in place of 2.2 with
the same abstract. It is signed off with ``signoff/batten_sqm_fast.toml``,
which includes the locked ``signoff/batten_sqm_fast.limits.toml`` (the
compact limits with the core period at 7.407 ns and no ``set_max_delay``
above 7.0 ns) and sets a goal of ``power_mw`` at most 62.5 mW: 2.2's
53.92 mW scaled by 135/120, and 3% for the repair of the shorter period.

17.1 Frequency
--------------

The SRAM macros set the frequency. Their read access at the slow corner
is the longest delay in the block: 6.56 ns for the two-port 512x32,
6.42 ns for the single-port 512x64, 6.38 ns for the single-port 512x32
and 5.25 ns for the two-port 256x32 at the lightest load, and 6.89, 6.74,
6.70 and 5.51 ns with the 5% late derate. A read into its first register
therefore needs about 7.27 ns with the 0.25-ns uncertainty and a lead of
about 0.4 ns. At 140 MHz (7.143 ns) only a lead beyond what the 0.6-ns
skew limit allows could close it, so 135 MHz is the grade.

17.2 Sources, constraints and bench
-----------------------------------

The sources are 2.2's (build/lp/src), unchanged: no class of paths needed
an RTL change (section 17.3). The design description of the grade
(build/fast/design.json, written by fast/design_fast.py) is 2.2's with the
core clock at 7.407 ns and the grade's constraint files, so the sign-off
command runs the bench at 135 MHz. The bench is 2.2's: the locked bench
with patches 02, 04 and 05. The project's own gate-level power and
all-ones runs pass ``+period_ns=7.407`` too.

The grade has its own function-mode clock file, port file and read-in
top, which the 120 MHz releases never read. The changes are given in the
following table. Each grade file may differ from the shared file that it
stands in for only in these lines, which ``make fast-check-constraints``
holds.

=================================  ============================  ===================
Grade file (shared file)           Line                          Value
=================================  ============================  ===================
constraints/clocks_func_fast.sdc   ``core_clk`` period           7.407 ns (8.333)
(clocks_func.sdc)                  both crossing bounds          7.0 ns (8.0)
constraints/ports_fast.sdc         reset input bound             7.0 ns (8.0)
(ports.sdc)
scripts/handoff_top_fast.sdc       ``core_clk`` period of the    7.407 ns (8.333)
(handoff_top.sdc)                  read-in check's top
=================================  ============================  ===================

17.3 Layout
-----------

The layout runs the 2.2 stage scripts with fast/settings.tcl, which
sources lowpower/settings.tcl and changes only the constraint files:
``func_clocks``, ``func_ports`` and ``handoff_top_sdc`` name the grade's
files, and the ``constraints`` and ``shift_constraints`` lists are built
from them. Synthesis reads the same pair (``SYNTH_SDC``), so every stage
from synthesis to the final repair works to 7.407 ns with the uncertainty
and derate in. Every setting defaults, in flow/settings.tcl and the
Makefile, to the shared files, so 1.0 to 2.2 rebuild to their earlier
layouts.

Timing was closed at its causes. The final 2.2 layout, timed at 7.407 ns
before any change, had no failing endpoint and 84 within 0.3 ns: 73 SRAM
reads into their first registers (worst +0.132 ns), nine in the
butterfly's multipliers (+0.157 ns) and two in the NCOs (+0.272 ns). The
crossings and reset inputs kept over 4.8 ns under the 7.0-ns bound
(record 028). No class needed an RTL stage or a longer SRAM lead, and the
one change was the repair at the real budget. The first 2.3 layout left
43 endpoints within 0.3 ns, all of them SRAM reads (worst +0.224 ns), and
the worst path that does not start at a macro keeps +0.452 ns
(record 029).

17.4 Targets
------------

The targets of 2.3 are those of 2.2 with the core clock at 135 MHz. The
figures of its own are given in the following table.

========================================  =====================  ============================
Figure                                    2.3 target             Source
========================================  =====================  ============================
Setup, function mode, slow, 7.407 ns      at least 0             sign-off ``slack``
Setup of paths not from an SRAM output    at least +0.15 ns      ``make fast-check-floor``
Crossings and reset inputs                at most 7.0 ns         sign-off ``sdc``
``core_clk`` minimum period of the views  at most 7.407 ns       ``make fast-check-min-period``
``power_mw`` of sign-off                  at most 62.5           sign-off goals
Idle ratio at 135 MHz                     at most 15%            own idle-ratio check
Skew, insertion, SRAM leads               0.6, 2.7, 0.3 to 0.5   own clock-tree check
========================================  =====================  ============================

The floor leaves room for a later metal-only change, since ECO 2's new
wire cost 0.14 ns. A macro's read into its first register needs only 0,
because a metal-only change does not touch it. The power goal allows for
the repair of the shorter period, and the idle ratio is measured with
both runs at 135 MHz, since repair at a shorter period can add cells that
toggle.

18. Long-code derivative and release 3.0
========================================

Release 3.0 carries version 4 of the function (``ID`` 0x5351_4D04) for
stations that also monitor BeiDou B1I, whose open-service code has 2,046
chips at 2.046 Mchip/s with a 1-ms period. The chip-domain fold holds
2,048 code-phase bins in two single-port 1024x64 banks, and a 20-bit
period sign pattern removes the Neumann-Hoffman code that the B1I signals
of MEO and IGSO satellites carry. Every other unit, memory, port, clock,
mode and target of 2.2 stays, at 120 MHz, in a new outline. It is signed
off with ``signoff/batten_sqm_long.toml``, which includes the locked
``signoff/batten_sqm_long.limits.toml`` (the compact limits with a die of
at most 2,880,000 um2) and sets a goal of ``power_mw`` at most 56.6 mW:
2.2's 53.92 mW (run 026) and 5% for the larger fold banks and the new
outline's tree.

18.1 Function of version 4
--------------------------

The host interface of version 4 is given in doc/interface.rst. The
registers that it adds are given in the following table. Both are refused
with ``BUSY`` while an epoch runs, as ``CODE_PHASE`` is.

=======  ===================  ====  =====  ==================================================
Address  Name                 Type  Reset  Content
=======  ===================  ====  =====  ==================================================
0x000E   ``CODE_PHASE_HI``    RW    0      Bit 0: chip bit 10 of the epoch's start phase
0x000F   ``SIGN_PATTERN``     RW    0      Bits 19:0: a 1 in bit k negates the samples of
                                           periods k, k + 20, k + 40 and so on
=======  ===================  ====  =====  ==================================================

``CODE_PHASE`` keeps the layout of version 3 (chip bits 9:0 in bits
31:22), because moving its fields would change the start phase of every
version 3 host word. A write with a bit set above bit 0 of
``CODE_PHASE_HI`` or above bit 19 of ``SIGN_PATTERN`` is refused with
``BAD_VALUE``. ``CODE_LEN`` takes 1 to 2,047.

The code NCO holds an 11-bit chip index, so its phase is 49 bits:
``CODE_PHASE_HI``, ``CODE_PHASE`` and 16 zero bits at the epoch's first
sample. A start chip at or above ``CODE_LEN`` counts up to 2,047 and
rolls over to 0 without a wrap, as section 3 describes for version 3 at
1,023, so the epoch's first code wrap comes when the chip index next
reaches ``CODE_LEN``. The bins 0 to 2,047 follow
the chip index, with bin bit 0 choosing the bank and bits 10:1 the word.

Period 0 is the first accumulated period, which begins at the epoch's
first code wrap. The NCO loads ``SIGN_PATTERN`` into a 20-bit register at
``START`` and turns it by one bit for each wrap that it counts, so bit 0
of that register holds the sign of lane 0's period in every cycle, and
lane 1 takes bit 1 when a counted wrap falls between the lanes. Each
lane's sign goes down the bundle pipeline with its bin. The fold negates
each sample whose sign is 1 ahead of its lane sums and visit decode, so
the read-modify-write loop is the loop of version 3. The wipe-off bounds
every sample to 1,446 in magnitude (section 3), so the negated lane sums stay exact
in 13 bits. The eye statistics and the transform take the samples
without the sign.

The clearing sweep drives the addresses 0 to 1,023 in 1,024 cycles. The
fold banks take all ten bits, and the eye and Welch memories the low nine,
so each of their words is written twice with zero. The fold dump has
4,096 words: word w is bin w >> 1, its I sum for even w and its Q sum for
odd w, so the first 2,048 words are those of version 3. The command
decoder and the dump sequencer count words in 13 bits, and the ``LOAD``
field of 12 bits names every fold word.

18.2 Behaviour that differs from version 3
------------------------------------------

With ``CODE_LEN`` at most 1,023, ``CODE_PHASE_HI`` at 0 and
``SIGN_PATTERN`` at 0, every result, flag, counter and response of
version 4 equals that of version 3, except for the cases of the following
table. The testbench changes exactly these expectations
(doc/verification.rst, section 12).

===  ==================================================  =====================================  ==============================================
No.  Case                                                Version 4                              Reason
===  ==================================================  =====================================  ==============================================
V1   ``ID``                                              0x5351_4D04                            new version
V2   ``REG_READ`` or ``REG_WRITE`` of 0x000E or 0x000F   served (version 3: ``BAD_ADDRESS``)    new registers
V3   ``CODE_LEN`` 1,024 to 2,047                         taken (version 3: ``BAD_VALUE``)       codes up to 2,047 chips
V4   ``DUMP`` of memory 0                                header count 4,096, 4,096 words        2,048 bins
V5   ``LOAD`` of fold words 2,048 to 4,095               served (version 3: ``BAD_ADDRESS``)    2,048 bins
V6   bins 1,024 to 2,047                                 0 after a clearing sweep, otherwise    the banks are not cleared by a reset, a
                                                         as left                                ``START`` with ``KEEP`` or a ``LOAD``
V7   start chip at or above ``CODE_LEN``                 counts to 2,047 before it rolls over   11-bit chip index
                                                         (version 3: to 1,023)
V8   clearing sweep                                      1,024 cycles (version 3: 512)          1,024 words a bank
V9   ``START`` without ``KEEP``: the armed state         512 cycles later, so an epoch          longer sweep
     and every later cycle count of the epoch            without ``AT_COUNT`` takes its first
                                                         pair 512 valid cycles later when
                                                         ``smp_valid`` is 1 throughout
V10  ``AT_COUNT`` start                                  needs a lead of 1,026 pairs from the   longer sweep
                                                         decode edge (version 3: 514)
V11  a fold dump, and a command queued behind it         the dump takes 2,048 more reads, and   4,096 words
                                                         the command waits for them
===  ==================================================  =====================================  ==============================================

A version 3 host that starts its epochs with ``AT_COUNT`` and a lead of
at least 1,026 pairs from the decode edge, and reads the fold dump's count from its header,
therefore sees the results of version 3 followed by 2,048 words of zero. Case V9 moves
the samples that an epoch without ``AT_COUNT`` takes while the stream
runs, so its sums are those of version 3 started 512 valid cycles later.

18.3 Sources
------------

The sources are 2.2's (the 1.0 sources with patches 01 to 05 of
eco/patches and lowpower/patches/01_clock_gates.patch) with
long/patches/01_version4.patch, the RTL of version 4, and
long/patches/02_version4_bench.patch, the bench of version 4, in a copy
of their own (build/long/src). rtl/, tb/ and the earlier patches stay as
they are. The RTL patch changes the register file, the command decoder,
the dump sequencer, the control unit's sweep, the code NCO and the fold,
and adds the wrapper ``sqm_sram_1p1024`` for the fold banks. The wrapper
is ``sqm_sram_1p512`` with a 10-bit address: pin registers, a read
register at the macro's output and the clock gate of 2.2.

18.4 Memories and timing
------------------------

``u_fold_ram0`` and ``u_fold_ram1`` are RM_IHPSG13_1P_1024x64_c2_bm_bist
macros (784.48 x 336.46 um), and the other six memories are 2.2's. The
macro area rises from 1,023,860 to 1,251,544 um2. The 1024x64 read access
at the slow corner is 7.27 ns at the lightest load (7.64 ns with the 5%
late derate), against 6.42 ns for the 512x64, so the fold read is the
block's longest path. In 2.2's arrangement it would keep about +0.17 ns
of its +1.067 ns (run 026). The margin is kept by placing each fold read
register at its macro's output pins with no cell ahead of it, not by a
longer lead: the skew counts the SRAM clock pins and is the largest lead
plus the spread of the rest of the tree, which was 0.089 to 0.162 ns in
2.2 and 2.3, so the fold leads stay within 2.2's, at most about 0.45 ns.

18.5 Layout
-----------

The layout runs the 2.2 stage scripts with long/settings.tcl, which
sources lowpower/settings.tcl and changes what the following table gives.
Every setting in it defaults, in flow/settings.tcl, to the earlier
behaviour, so 1.0 to 2.3 rebuild to their earlier layouts.

=========================  ======================================================================
Setting                    Value in 3.0
=========================  ======================================================================
``core_utilization``       0.65 of the version 4 netlist with its spare cells, in place of 2.0's
                           core: a core of 1,959.84 x 1,383.48 um and a die of 2,000.16 x
                           1,428.84 um (2,857,909 um2, aspect 1.400)
``pin_places``             none: the pins keep their names, edges and layers at new places
``macro_plan``             the snapshot and Welch memories in the north row, the FFT banks side
                           by side in the middle band (split 0.35), the eye banks below them
                           and the fold row east of the front-end column
``front_east_macros``,     the column runs from the core's south edge to the north row, east to
``front_south_macros``     the keep-outs of ``u_fft_ram0`` and ``u_eye_ram0``
``sram_gate_reach``        100 um: each SRAM wrapper's gate is placed in the third row beyond its
                           macro's pin-side keep-out, in line with the clock pins, and fixed
``sram_read_registers``    ``u_fold_ram0`` and ``u_fold_ram1``: their read registers are held in
                           the first two rows beyond the keep-out, in line with their output
                           pins, through global placement
=========================  ======================================================================

The new rows follow the data flow. The front end stands at the west edge
beside the ``smp_`` pins, with the code NCO above the wipe-off, and the
fold and eye loops run east along the chip-domain channel between the
eye and fold banks. The snapshot memory, the FFT banks, the butterfly and
the Welch loop share the transform channel, and the packet unit stands
below its north pins between the snapshot and Welch memories. Placing the
two FFT banks side by side cuts the macro rows from 939 to 884 um of the
core's height, and starting the fold row east of the column gives the
front end the rows beside the fold banks' west end. The placed channel
loads are 54.9% (transform), 58.5% (chip domain) and 55.8% (column), and
arrangements with 2.0's rows or with the fold row at the west edge were
worse at placement and global route (record 033).

The tree builder moves a free wrapper gate towards its registers, and in
the first build five of eight stood 109 to 532 um from their macros. The
place stage therefore fixes each gate beside its macro's clock pins, and
the floorplan check holds every wrapper gate within 100 um of its clock
pins where ``sram_gate_reach`` is set, and reports the distance for every
other layout. It also fails a fold output pin whose net passes another
cell before its read register.

18.6 Targets
------------

The targets of 3.0 are those of 2.2, with the outline and power goals of
its own configuration and the setup floor of 2.3. The figures of its own
are given in the following table.

=========================================  ======================  =================================
Figure                                     3.0 target              Source
=========================================  ======================  =================================
Die area, aspect                           at most 2,880,000 um2,  sign-off goals
                                           1.4
Setup, function mode, slow, 8.333 ns       at least 0              sign-off ``slack``
Setup of paths not from an SRAM output     at least +0.15 ns       ``make long-check-floor``
``power_mw`` of sign-off                   at most 56.6            sign-off goals
SRAM wrapper gate from its clock pins      at most 100 um          own floorplan check
Fold read registers                        at the pins, no cell    own floorplan check
                                           ahead
Skew, insertion, SRAM leads                0.6, 2.7, 0.3 to 0.5    own clock-tree check
Idle ratio                                 at most 15%             own idle-ratio check
Frame period                               at most 4,000 cycles    sign-off goals
=========================================  ======================  =================================

The first layout met every target (records 034 and 035): setup +0.399 ns
(a fold read), the floor +0.594 ns, ``power_mw`` 52.51, skew 0.487 ns,
insertion 1.854 ns, leads 0.330 to 0.413 ns, idle ratio 5.53% and a frame
period of 3,752 cycles. The recorded sign-off from a clean checkout
rebuilt that layout and signed it off, and the release run passed
(record 037).
