.. ===========================================================================
.. interface.rst   Ports, packets and registers of Batten-SQM
.. ===========================================================================

======================================
Batten-SQM port and register interface
======================================

1. Overview
===========

Batten-SQM is controlled and read entirely through its packet port, a pair
of 32-bit AXI4-Stream interfaces clocked by ``fabric_clk``. The host sends
command packets on ``s_axis_*`` and receives exactly one response packet on
``m_axis_*`` for every command packet, in command order. Samples arrive on
the ``smp_*`` bus, clocked by ``core_clk``, with no handshake.

All multi-bit fields are unsigned unless stated otherwise. Samples and sums
are two's complement. Bit 0 is the least significant bit.

2. Ports
========

The block's ports are listed in the following table.

=================  =====  =====  ============  =====  ==========================================
Port               Dir    Width  Clock         Edge   Function
=================  =====  =====  ============  =====  ==========================================
``core_clk``       in     1                    west   Core clock, 120 MHz (135 MHz in 2.3)
``core_rst_n``     in     1      async         west   Core reset, active low
``smp_valid``      in     1      core_clk      west   Sample pair valid
``smp_i0``         in     8      core_clk      west   Lane 0 (earlier) in-phase sample
``smp_q0``         in     8      core_clk      west   Lane 0 quadrature sample
``smp_i1``         in     8      core_clk      west   Lane 1 (later) in-phase sample
``smp_q1``         in     8      core_clk      west   Lane 1 quadrature sample
``fabric_clk``     in     1                    north  Fabric clock, 100 MHz
``fabric_rst_n``   in     1      async         north  Fabric reset, active low
``s_axis_tdata``   in     32     fabric_clk    north  Command beat
``s_axis_tvalid``  in     1      fabric_clk    north  Command beat valid
``s_axis_tlast``   in     1      fabric_clk    north  Last beat of a command packet
``s_axis_tready``  out    1      fabric_clk    north  Command beat accepted
``m_axis_tdata``   out    32     fabric_clk    north  Response beat
``m_axis_tvalid``  out    1      fabric_clk    north  Response beat valid
``m_axis_tlast``   out    1      fabric_clk    north  Last beat of a response packet
``m_axis_tready``  in     1      fabric_clk    north  Response beat accepted
``test_mode``      in     1      static        east   Test mode, 0 in function
``scan_en``        in     1      static        east   Scan shift enable, 0 in function
``scan_in``        in     8      core_clk      east   Scan chain inputs
``scan_out``       out    8      core_clk      east   Chain outputs, 0 while ``scan_en`` is 0
=================  =====  =====  ============  =====  ==========================================

A beat is transferred on a rising edge of ``fabric_clk`` at which both
``tvalid`` and ``tready`` are 1. Once ``m_axis_tvalid`` is 1 it stays 1,
and ``m_axis_tdata`` and ``m_axis_tlast`` hold their values, until the beat
is transferred. The block reads ``s_axis_tdata`` and ``s_axis_tlast`` only
in transfer cycles.

3. Samples
==========

Each rising edge of ``core_clk`` with ``smp_valid`` at 1 delivers two
complex samples, lane 0 first in time. Each component is an 8-bit two's
complement value (-128 to 127). Cycles with ``smp_valid`` at 0 carry no
samples and advance nothing. The block counts valid cycles in the
read-only register ``VALID_COUNT``, from the third rising edge of
``core_clk`` after ``core_rst_n`` rises (the fourth, as the reset
synchronizer resolves). The count wraps at 2^32 and runs whether or not an
epoch is active.

4. Command packets
==================

A command packet is one header beat, followed by data beats for the
commands that have them. The header holds the opcode in bits 31:24.
The commands are listed in the following table.

======  =============  ==================================  ==========  ======================================
Opcode  Name           Header bits 23:0                    Data beats  Action
======  =============  ==================================  ==========  ======================================
0x01    ``REG_WRITE``  address in bits 15:0                1           Writes one register
0x02    ``REG_READ``   address in bits 15:0                0           Reads one register
0x03    ``START``      bit 0 ``AT_COUNT``, bit 1 ``KEEP``  0           Starts an epoch
0x04    ``STOP``       0                                   0           Ends the running epoch
0x05    ``DUMP``       memory in bits 3:0                  0           Reads out one memory
0x06    ``LOAD``       word in bits 15:4, memory in 3:0    1           Writes one word of a memory
======  =============  ==================================  ==========  ======================================

For ``LOAD`` the word index counts in the dump order of section 9.
Header bits that the table does not name must be 0, or the packet is
refused with ``BAD_OPCODE``.

A packet is malformed when ``tlast`` comes on a beat other than the last
one that its opcode expects, or does not come on that beat. A malformed
packet has no effect. Its beats are discarded up to and including the
beat that carries ``tlast``, and a single response with status
``MALFORMED`` and the packet's opcode is sent. An unknown opcode is
treated the same way with status ``BAD_OPCODE``, and its response header
carries bit 7 set over the opcode's bits 6:0. ``BAD_OPCODE`` takes
precedence over ``MALFORMED``. For ``REG_WRITE`` the statuses are checked
in the order ``BAD_ADDRESS``, ``BUSY``, ``BAD_VALUE``, and for ``DUMP`` and
``LOAD`` in the order ``BAD_ADDRESS``, ``BUSY``.

5. Response packets
===================

Every response starts with a header beat. The header's fields are given
in the following table.

=====  ==========================================================
Bits   Field
=====  ==========================================================
31:24  command opcode with bit 7 set (0x81 to 0x86)
23:16  status (section 5.1)
15:0   register address for ``REG_WRITE`` and ``REG_READ`` (errors
       included), payload word count for a served ``DUMP``, otherwise 0
=====  ==========================================================

A response with status ``OK`` to ``REG_READ`` or ``DUMP`` carries payload
beats after the header and ends with a trailer beat. Every other response
is the header alone, with ``tlast`` on it. The trailer is
``0xFF00_0000`` for a complete packet. The last beat of a response always
carries ``tlast``.

An aborted response ends early with the trailer ``0xFF07_0000`` (status
``ABORTED``). This happens only when ``core_rst_n`` is asserted while a
response is being sent (section 8). A host recognizes it by the trailer
value and by ``tlast`` arriving before the length that the header
announces.

5.1 Status codes
----------------

The status codes are listed in the following table.

=====  ===============  ============================================================
Code   Name             Meaning
=====  ===============  ============================================================
0      ``OK``           The command was carried out
1      ``BAD_OPCODE``   Unknown opcode or nonzero reserved header bits
2      ``BUSY``         Refused because an epoch is running (sections 6.2 and 7)
3      ``MALFORMED``    ``tlast`` early or missing
4      ``BAD_ADDRESS``  No register at that address, or a read-only register written,
                        or a memory number that does not exist
5      ``BAD_VALUE``    A register value outside its legal range
6      ``NOT_RUNNING``  ``STOP`` without a running epoch
7      ``ABORTED``      Used only in the trailer of an aborted response
=====  ===============  ============================================================

A refused command has no effect.

6. Registers
============

Registers are 32 bits wide and addressed by word. Unused bits read as 0
and must be written as 0. Every register returns to its reset value on a
core reset. The register map is given in the following table.

=======  ====================  ====  ===========  ==========================================================
Address  Name                  Type  Reset        Content
=======  ====================  ====  ===========  ==========================================================
0x0000   ``ID``                RO    see below    Block identifier and version
0x0001   ``STATUS``            RO    0            Epoch state and flags (section 6.1)
0x0002   ``CARR_FREQ``         RW    0            Carrier phase increment per sample, 2^-32 cycle units
0x0003   ``CARR_PHASE``        RW    0            Carrier phase of the epoch's first sample
0x0004   ``CODE_RATE_LO``      RW    0            Code phase increment per sample, bits 31:0, 2^-38 chip units
0x0005   ``CODE_RATE_HI``      RW    0            Code phase increment, bits 35:32 in register bits 3:0
0x0006   ``CODE_LEN``          RW    1023         Code length in chips, 1 to 1,023 (1 to 2,047 in version 4)
0x0007   ``CODE_PHASE``        RW    0            Code phase of the epoch's first sample: chip in bits 31:22,
                                                  fraction bits 37:16 in bits 21:0
0x0008   ``PERIODS``           RW    2048         Code periods to accumulate, 1 to 2,048
0x0009   ``START_COUNT``       RW    0            ``VALID_COUNT`` value at which an ``AT_COUNT`` epoch starts
0x000A   ``VALID_COUNT``       RO    0            Valid sample cycles since core reset (section 3)
0x000B   ``EPOCH_START``       RO    0            ``VALID_COUNT`` of the last epoch's first cycle, kept
                                                  until the first cycle of the next epoch
0x000C   ``EPOCH_PERIODS``     RO    0            Whole code periods accumulated by the last or running epoch
0x000D   ``EPOCH_FRAMES``      RO    0            Frames added into the Welch sums by the last or running epoch
0x000E   ``CODE_PHASE_HI``     RW    0            Version 4: chip bit 10 of the epoch's first sample in bit 0
0x000F   ``SIGN_PATTERN``      RW    0            Version 4: period signs in bits 19:0 (section 6.4)
=======  ====================  ====  ===========  ==========================================================

``ID`` reads 0x5351_4D01 in release 1.0 (version 1), 0x5351_4D02 in
releases 1.1 and 2.0 (version 2) and 0x5351_4D03 in releases 2.1, 2.2
and 2.3 (version 3), and 0x5351_4D04 in release 3.0 (version 4). Versions 1 and 2 differ only in the outcome of a ``STOP``
that is decoded after the epoch's last sample, and versions 2 and 3 only
in how draining ends when no valid cycle follows that sample
(section 7.1). Version 4 holds codes of up to 2,047 chips in 2,048 fold
bins and adds ``CODE_PHASE_HI`` and ``SIGN_PATTERN``. Its other
differences from version 3 are listed in doc/specification.rst,
section 18.2. In versions 1 to 3, 0x000E and 0x000F are unlisted
addresses.

A write to an unlisted address or to a read-only register is refused with
``BAD_ADDRESS``. The checks are made in the order address, busy, value. A write of a value outside the legal range (``CODE_LEN``
0 or above 1,023, ``PERIODS`` 0 or above 2,048, ``CODE_RATE_HI`` above 15)
is refused with ``BAD_VALUE``. In version 4 ``CODE_LEN`` may be up to
2,047, and a write of ``CODE_PHASE_HI`` above 1 or of ``SIGN_PATTERN``
above 0xF_FFFF is refused with ``BAD_VALUE``.

6.1 STATUS
----------

The fields of ``STATUS`` are given in the following table.

=====  ================  ===============================================================
Bits   Field             Meaning
=====  ================  ===============================================================
2:0    ``STATE``         0 idle, 1 clearing, 2 armed, 3 aligning, 4 accumulating,
                         5 draining, 6 dumping
8      ``FOLD_SAT``      A fold pre-sum or sum saturated in this epoch
9      ``EYE_SAT``       An eye count saturated in this epoch
10     ``WELCH_SAT``     A Welch sum saturated in this epoch
11     ``INCOMPLETE``    The epoch was ended by a ``STOP`` before its first code wrap
                         or by a second ``STOP``
12     ``STOP_PENDING``  A ``STOP`` was taken while accumulating, and accumulation ends at
                         the next code wrap. The bit stays set until the next ``START``
=====  ================  ===============================================================

The flags are cleared by ``START`` (with or without ``KEEP``) and by a
core reset. A flag is set only when a clamp changes a result.

6.2 Register writes during an epoch
-----------------------------------

While an epoch is running (``STATE`` 1 to 5), writes to ``CODE_LEN``,
``CODE_PHASE``, ``CARR_PHASE``, ``PERIODS``, ``START_COUNT``,
``CODE_PHASE_HI`` and ``SIGN_PATTERN`` are refused with ``BUSY``. Writes to ``CARR_FREQ``, ``CODE_RATE_LO`` and
``CODE_RATE_HI`` are accepted at once and read back at once. The carrier
and code NCOs take the new increments:

- at once, if the epoch has not yet had its first code wrap;
- otherwise from the valid cycle after the cycle that holds the next code
  wrap. When that wrap falls between the two lanes, the first sample of
  the new period still uses the old increments.

Note that ``CODE_RATE_LO`` and ``CODE_RATE_HI`` are taken together, so a
host that changes both should do so within one code period.

6.3 NCO words and the core clock
--------------------------------

Both NCOs advance once per sample, and the block takes two samples per
cycle of ``core_clk``, so the sample rate is twice the core clock
(240 Msps at 120 MHz, 270 Msps at 135 MHz in release 2.3). For a carrier
frequency f (Hz, signed) and a chipping rate r (chips per second), the
host writes

- ``CARR_FREQ`` = round(2^32 x f / (2 x f_core)), taken modulo 2^32, so that
  a negative frequency is written as its two's complement;
- the 36-bit code rate round(2^38 x r / (2 x f_core)), bits 31:0 in
  ``CODE_RATE_LO`` and bits 35:32 in ``CODE_RATE_HI``.

The same signal therefore needs other words on a 135 MHz block than on a
120 MHz one. Examples are given in the following table.

==========================  ===============================  ===============================
Quantity                    Word at 120 MHz (240 Msps)       Word at 135 MHz (270 Msps)
==========================  ===============================  ===============================
Carrier +1 kHz              ``CARR_FREQ`` 0x0000_45E8        ``CARR_FREQ`` 0x0000_3E23
Carrier -1 kHz              ``CARR_FREQ`` 0xFFFF_BA18        ``CARR_FREQ`` 0xFFFF_C1DD
Carrier +10 kHz             ``CARR_FREQ`` 0x0002_BB0D        ``CARR_FREQ`` 0x0002_6D61
GPS C/A, 1.023 Mchip/s      LO 0x45D6_3886, HI 0             LO 0x3E13_C077, HI 0
GLONASS C/A, 0.511 Mchip/s  LO 0x22E2_5F4D, HI 0             LO 0x1F02_1BD3, HI 0
==========================  ===============================  ===============================

Release 3.0 runs at 120 MHz. For BeiDou B1I (2.046 Mchip/s, ``CODE_LEN``
2,046) the host writes ``CODE_RATE_LO`` 0x8BAC_710D and ``CODE_RATE_HI``
0, and the carrier words of the table, for example ``CARR_FREQ``
0x0001_5D86 for +5 kHz and 0xFFFE_A27A for -5 kHz.

6.4 Period signs
----------------

In version 4 the fold negates every sample of the periods whose bit of
``SIGN_PATTERN`` is 1. Period 0 is the epoch's first accumulated period,
which begins at its first code wrap, and period k takes bit k mod 20.
The eye statistics and the spectrum take the samples unchanged. The B1I
signals of MEO and IGSO satellites multiply each 1-ms period by one chip
of the 20-bit Neumann-Hoffman code (0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 0, 1,
0, 1, 0, 0, 1, 1, 1, 0), so a host whose epoch has its first code wrap at
a Neumann-Hoffman code boundary (an ``AT_COUNT`` start one code period
before it) and writes ``SIGN_PATTERN`` 0x7_2B20 folds coherently over any
number of periods. An epoch that starts at the boundary itself has its
first code wrap one period later, so its period 0 carries the code's
second chip, and it takes the pattern turned by one bit, 0x3_9590. A
pattern of 0 folds as versions 1 to 3 do.

The pattern cannot remove data that is not known ahead. The B1I signals of
GEO satellites carry 500-bit/s data without a Neumann-Hoffman code, so
their epochs of more than two periods lose amplitude where a data bit
changes, and GPS and SBAS epochs of more than 20 periods lose amplitude
at the 50-bit/s data edges in the same way.

7. Epochs
=========

An epoch is started by ``START`` and runs through the states of the
following table.

==============  =====================================================================
State           Action
==============  =====================================================================
clearing        512 cycles (1,024 in version 4). Every fold, eye and Welch word
                is written with 0. Skipped when ``KEEP`` is 1.
armed           Waits for the first valid cycle, or, with ``AT_COUNT`` at 1, for the
                valid cycle whose index equals ``START_COUNT``. In that cycle the
                NCOs take ``CARR_PHASE`` and ``CODE_PHASE``, and its index is stored
                in ``EPOCH_START``.
aligning        Waits for the first code wrap. Nothing accumulates.
accumulating    Fold and eye accumulation from the first sample after the first wrap,
                for ``PERIODS`` whole periods. Snapshots are taken for the transform.
draining        The transform finishes the frames of every snapshot taken, and every
                pipeline empties.
==============  =====================================================================

Every end of an epoch, an early one included, passes through draining for
at least 24 cycles. The epoch then returns to idle. ``EPOCH_PERIODS`` counts the whole periods
accumulated, and ``EPOCH_FRAMES`` the frames added into the Welch sums.
Both are cleared by every ``START`` and count up during the epoch.

A ``START`` while an epoch is running is refused with ``BUSY``. A
``START`` with ``KEEP`` at 1 skips the sweep, so the new epoch adds to the
existing sums. This continues an earlier epoch, or tests a memory preset
with ``LOAD``.

An ``AT_COUNT`` epoch starts at ``START_COUNT`` only if the valid cycle
with that index comes in the armed state. A ``START`` is decoded at the
edge that section 7.1 gives for every command, the 8th, 9th or 10th
rising edge of ``core_clk`` after the rising edge of ``fabric_clk`` that
transfers its beat, and takes effect at the next edge, so ``STATE`` reads
clearing (armed with ``KEEP``) from the edge after the decode edge. With
``smp_valid`` at 1 throughout and ``KEEP`` at 0, ``START_COUNT`` must be
at least the index of the sample pair taken at the decode edge plus 1,026
in version 4 (514 in versions 1 to 3). Counted from the pair taken at the
first ``core_clk`` edge after the transfer, a lead of 1,035 pairs (523 in
versions 1 to 3) always suffices. With ``KEEP`` at 1 there is no sweep,
and ``START_COUNT`` must be at least the index of the pair taken at the
decode edge plus 2. A ``START_COUNT`` that passes during the sweep is met
again only when ``VALID_COUNT`` wraps, after 2^32 valid cycles (35.8 s at
120 MHz).

7.1 Stop
--------

The outcome of ``STOP`` depends on the state it meets, as the following
table gives.

===========================================  ===============================================
State when ``STOP`` is decoded               Outcome
===========================================  ===============================================
idle or dumping                              Refused with ``NOT_RUNNING``
clearing, armed or aligning                  The epoch ends at once (the sweep completes
                                             first), ``INCOMPLETE`` is set
accumulating, no stop pending                ``STOP_PENDING`` is set. Accumulation ends at the
                                             next code wrap
accumulating, stop pending                   Accumulation ends at once, mid-period.
                                             ``INCOMPLETE`` is set
draining                                     ``OK``, no effect
===========================================  ===============================================

When an epoch ends early, the partial period is left in the fold and eye
sums, and ``EPOCH_PERIODS`` counts only the whole periods. A ``STOP`` is
answered from the state in the cycle in which it takes effect, so the
answer and the effect agree. A ``STOP`` decoded at the 1st or 2nd rising
edge of ``core_clk`` after the edge that takes the pair holding the
epoch's last aligning sample still meets aligning, and one decoded from
the 3rd edge on meets accumulating.

The table applies to a ``STOP`` that is decoded in time to act on
accumulation. Let E be the rising edge of ``core_clk`` that takes the
sample pair holding the epoch's last accumulated sample, in lane 0 or in
lane 1. This is the last pair of the ``PERIODS``-th period, or the last
pair before the code wrap at which a pending ``STOP`` ends the epoch. The
outcome of a ``STOP`` decoded near E is given in the following table.

===================  ==========================================  ==========================================
``STOP`` decoded at  Version 2 (``ID`` 0x5351_4D02)              Version 1 (``ID`` 0x5351_4D01)
===================  ==========================================  ==========================================
E or earlier         Outcome of the table above                  Outcome of the table above
E + 1 to E + 4       ``OK``, no effect                           Treated as during accumulation: sets
                                                                 ``STOP_PENDING``, or ``INCOMPLETE`` when a
                                                                 stop was pending
E + 5 or later       ``OK``, no effect                           ``OK``, no effect
===================  ==========================================  ==========================================

A ``STOP`` without effect sets neither ``STOP_PENDING`` nor
``INCOMPLETE``, and leaves ``EPOCH_PERIODS``, ``EPOCH_FRAMES``, the sums
and the snapshots as they would be without it. Note that a ``STOP``
decoded at E itself still acts: a pending ``STOP`` then ends accumulation
before the pair taken at E, so that pair is not accumulated and
``INCOMPLETE`` is set. Without a pending ``STOP``, one decoded in the last
period sets ``STOP_PENDING``, and accumulation ends at the same code wrap
as it would without it, with whole periods and ``INCOMPLETE`` at 0.
An epoch of one period can end while ``STATE`` still reads aligning. A
``STOP`` decoded there at E or earlier ends the epoch at once with
``INCOMPLETE``, as the first table gives for aligning, and in version 2 one
decoded after E has no effect.

In versions 1 and 2, when the last accumulated sample is in lane 1 and
no valid cycle follows it, draining ends only after one more valid cycle.

Version 3 (``ID`` 0x5351_4D03) replaces the previous sentence. Draining
needs no valid cycle: when accumulation ends with the fold's visit of the
last chip still open, the visit is closed in the draining state by the end
of accumulation itself. With E as above, and whatever ``smp_valid`` does
after E:

- when the epoch took no snapshot, or the transform's last frame ends
  before the 22nd rising edge of ``core_clk`` after E, a ``STOP`` decoded
  at the 6th to the 29th edge after E meets the draining state, and one
  decoded at the 30th edge or later meets idle (it is answered ``OK`` and
  then ``NOT_RUNNING``). A ``START``, a ``DUMP``, a ``LOAD`` or a write
  that is refused while an epoch runs (section 6.2) is refused with
  ``BUSY`` up to the 30th edge after E and served from the 31st;
- otherwise a ``STOP`` meets idle no later than the 9th edge after the
  transform's last frame ends, and every other command no later than the
  10th. The last frame ends at most 10,998 cycles after the last
  snapshot's ready pulse (doc/specification.rst, section 6), which rises
  at the 5th rising edge of ``core_clk`` after the edge that takes the
  snapshot's last pair;
- the final ``STATUS``, ``EPOCH_PERIODS``, ``EPOCH_FRAMES`` and every
  fold, eye and Welch sum are those of version 2 with valid cycles
  streaming after E.

Versions 2 and 3 behave the same in every cycle when ``smp_valid`` is 1
at the rising edge E + 1, or when the last accumulated sample is in lane
0. They can differ only when the last accumulated sample is in lane 1 and
``smp_valid`` is 0 at E + 1. Version 3 then ends draining as the list
above gives, and version 2 after the first valid cycle that follows E. A
command decoded between the two ends meets idle in version 3 and
draining in version 2. A ``START``, a ``DUMP``, a ``LOAD`` or a write
that is refused while an epoch runs is then served in version 3 and
refused with ``BUSY`` in version 2, and a ``STOP`` is answered
``NOT_RUNNING`` in version 3 and ``OK`` in version 2. Sums, flags and
counters do not differ.

Every command is decoded at the 8th or 9th rising edge of ``core_clk``
after the rising edge of ``fabric_clk`` that transfers its last beat, as
the command FIFO's synchronizer resolves, and at the 9th or 10th when the
transfer falls less than 1.67 ns (the difference of the two clock periods)
before a ``core_clk`` edge. The decode edge is the one at which the
decoder raises a ``START`` or a ``STOP`` to the epoch control and writes a
register. In simulation, where the synchronizer resolves at its first
edge, the decode falls on the 8th edge, or on the 9th in that window. This
holds when the command FIFO holds no other beat and the previous command
has been answered. A ``STOP`` takes effect at the edge after its decode
edge and meets the state that ``STATE`` reads from its decode edge, the
state in which it takes effect. Every other command is checked against
the state that ``STATE`` reads from the edge before its decode edge, so it
meets idle one edge later than a ``STOP``. The host can therefore place
a ``STOP`` against E at the ports. A ``STOP`` whose beat is transferred so
that E is the 10th ``core_clk`` edge after it, or a later one, always
acts. One for which E is the 7th edge or an earlier one never does. Where
E is the 8th or the 9th edge, either outcome can occur.

7.2 Snapshots and frames
------------------------

Snapshot k of an epoch starts at the valid cycle whose index is
``S x k`` valid cycles after the first accumulating valid cycle, and holds
the next 512 valid cycles (1,024 samples). ``S`` is 11,264 for
``BFLY_MULTS`` of 4 and 19,456 otherwise. A snapshot is taken only if
every one of its valid cycles has its lane 0 sample accumulating. Each
snapshot gives three frames (samples 0 to 511, 256 to 767 and 512 to
1,023), and each frame is transformed and added into the Welch sums.
The first accumulating valid cycle is the first whose lane 0 sample lies
in an accumulating period. When period 1 begins in lane 1, that sample is
accumulated, but the snapshot grid starts at the next cycle. The clearing
sweep leaves the snapshot memory as it was.

8. Resets
=========

Each reset is asserted asynchronously and released synchronously to its
own clock. The minimum assertion is 16 cycles of the reset's own clock
and at least 16 cycles of the other clock. A valid cycle's index, as
``VALID_COUNT`` and ``START_COUNT`` use it, is the number of valid cycles
before it, counted from the third rising edge of ``core_clk`` after
``core_rst_n`` rises (the fourth, as the reset synchronizer resolves).
The outcome of each reset alone is given in the following table.

=======================================  ================================================================
Reset                                    Outcome
=======================================  ================================================================
``core_rst_n`` and ``fabric_rst_n``      Everything returns to its reset value. Memory contents are
together                                 undefined until the next ``START`` without ``KEEP``.
``core_rst_n`` alone                     The epoch ends, registers return to reset values, and both
                                         packet FIFOs are emptied. Memory contents are kept but not
                                         guaranteed. The fabric side is not reset (see below).
``fabric_rst_n`` alone                   Both packet FIFOs are emptied. A partly received command is
                                         discarded without effect. A response being built, a dump
                                         included, is dropped, and a dump ends. The epoch, the
                                         registers and the memories are unaffected.
=======================================  ================================================================

During a reset of the core alone, the packet port behaves as follows:

- ``s_axis_tready`` is 0 from the third (or, as the synchronizer
  resolves, the fourth) ``fabric_clk`` edge after ``core_rst_n`` falls until
  two or three edges after the core's internal reset ends. Beats taken
  before it falls are discarded.
- If a command packet was open (its last beat taken without ``tlast``)
  when ``s_axis_tready`` fell, its remaining beats are taken and discarded
  after the reset, up to and including the one with ``tlast``. A packet
  that had not started is received normally after the reset.
- A response beat already offered on ``m_axis_*`` stays offered until it
  is taken. If it was not the last beat of its packet, it is followed by
  the aborted trailer ``0xFF07_0000`` with ``tlast``. The trailer also
  ends a response that was open with no beat on offer (a stalled dump),
  and it can stand in place of a normal trailer, so that a ``REG_READ``
  answer of three beats can end with ``0xFF07_0000``.

After a reset of the fabric alone, ``s_axis_tready`` rises on the fifth
``fabric_clk`` edge after ``fabric_rst_n`` rises (or the sixth, as the
synchronizer resolves). A command that the core had already executed when it saw
the fabric reset takes effect, and only its response is dropped. A command
not yet executed has no effect.

No response is sent for a command that a reset discards.

9. Memory dump and load
=======================

``DUMP`` is served only in idle. It sends a header with the payload word
count, the memory's words in the order of the following table, and the
trailer. ``LOAD`` writes one word given in the same order and format, and
is also served only in idle. Both are refused with ``BUSY`` during an
epoch. Commands that follow a ``DUMP`` wait in the command FIFO until the
dump's last memory read, so a ``START`` queued behind a dump never clears
a word that the dump has not read.

======  ==============  =====  =====================================================
Memory  Content         Words  Order and format
======  ==============  =====  =====================================================
0       Fold sums       2,048  For bin 0 to 1,023: I sum, then Q sum (signed 32-bit).
                               Version 4: 4,096 words, for bin 0 to 2,047
1       Eye counts, 0   512    Index = level x 16 + chip phase (lane 0)
2       Eye counts, 1   512    The same for lane 1
3       Snapshot        512    Cycle 0 to 511: {Q1, I1, Q0, I0}, 8 bits each
4       Welch sums      1,024  For bin 0 to 511: sum bits 31:0, then bits 39:32 in
                               bits 7:0 with bits 31:8 at 0
======  ==============  =====  =====================================================

Every command waits until the memory port of an earlier ``DUMP`` or
``LOAD`` is idle before it is executed. A ``LOAD`` is answered after its
write. ``STATE`` reads 6 from the cycle after a ``DUMP`` header until its
last memory read has completed.

Memory numbers 5 to 15 are refused with ``BAD_ADDRESS``. A ``LOAD`` whose
word index is beyond the memory's word count is refused with
``BAD_ADDRESS``. ``LOAD`` of a Welch high word writes only bits 7:0.
The snapshot memory holds the words last captured. A capture that the end
of accumulation cuts short has already overwritten the first words of the
previous snapshot, so the memory then holds a mixed snapshot.

10. Requests that meet
======================

The outcome of requests that meet on one resource is given in the
following table.

====================================================  =========================================================
Case                                                  Outcome
====================================================  =========================================================
``START`` queued behind ``DUMP``                      The dump's reads finish before the sweep begins
``DUMP`` or ``START`` during an epoch                 Refused with ``BUSY``, at once; later commands are served
``STOP`` during the clearing sweep                    The sweep finishes, the epoch ends, ``INCOMPLETE``
``STOP`` decoded after the epoch's last sample        Section 7.1, by version
Rate write during an epoch                            Section 6.2
Two lanes of one cycle in one fold bin                Summed before the fold update
Eye count hit in consecutive cycles                   Every update counts; the newest value is taken from the
                                                      pipeline and the memory is not read on that edge
Malformed or unknown command                          Section 4
Either reset alone during a transfer                  Section 8
====================================================  =========================================================
