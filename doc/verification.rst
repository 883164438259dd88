.. ===========================================================================
.. verification.rst   Batten-SQM testbench, coverage and mutants
.. ===========================================================================

==========================
Batten-SQM verification
==========================

1. Testbench
============

The top-level testbench (``tb/sqm_tb.sv``) drives the sample bus and the
packet port as the front end and the host would, and checks every result
at the ports. An AXI4-Stream checker (``tb/sqm_axis_check.sv``) watches
both directions of the packet port. The expected memory images come from
the bit-exact model (``model/sqm_model.py``) through the case files in
``tests/cases/``, which ``tests/gen_cases.py`` generates. The bench was
written from the specification and the interface description, not from
the RTL.

The runs are listed in the following table. Each is selected by
``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

===================  ==================================================================
Run                  Content
===================  ==================================================================
``workload``         Sustained epoch with every unit active. Fold, eye and Welch images
                     are compared with the model, and the frame period is measured
                     (``FIGURE frame_cycles``). It gives the activity for power.
``same_counter``     Eye counters hit on consecutive cycles, so that the read and write
                     of one eye word meet.
``idle``             No epoch. It gives the idle activity for the idle ratio.
``fold_nco``         Code and carrier NCO rates, phases and ``AT_COUNT`` starts, with
                     rate changes at a code wrap.
``stop_cases``       ``STOP`` while idle, pending, aligning, twice, at rate 0 and cut at
                     random points during accumulation.
``reset_core``       Core reset in mid-traffic, in mid-command and during a stalled dump,
                     with an access in the first cycle after the reset.
``reset_fabric``     Fabric reset in mid-traffic and during a dump, with a read in the
                     first cycle after the reset and the ready timing of the port.
``resets_together``  Each reset alone and both together at their minimum length, at 18
                     offsets across a register write as it crosses between the
                     clocks, then overlapping resets.
``dump_start``       ``DUMP`` and ``START`` during an epoch and queued behind each other.
``saturation``       Welch sums driven into saturation and the sticky flag.
``packets``          Malformed packets, register accesses, and loads with up to eight
                     in flight.
``clipped``          A clipped full-scale input through the FFT.
===================  ==================================================================

The same runs are simulated by the sign-off command on the synthesized
and the final netlist, from three random start states and from all ones.
Every assertion in the RTL waits until its module's reset has acted (a
flag behind ``ifndef SYNTHESIS``), because a simulation may start from
any state with the internal reset already released. All twelve runs
passed on the RTL from an all-ones start of ``batten_sqm`` in the
simulator, with every assertion enabled, on commit d806190. Before that
change, ``dump_start`` from all ones failed at the first clock edge on the
checks in ``sqm_control``, ``sqm_fold``, ``sqm_eye_lane``, ``sqm_welch``
and ``sqm_transform``.

2. Coverage
===========

Line and branch coverage are collected over all twelve runs by the
sign-off command. The bar is 90% of each. Five points in constant
functions, or in code that constants switch off, are not counted by the
command. No exclusion is listed by the project.

3. Mutants
==========

The sign-off command draws 30 mutants over the whole design and 20 in the
control logic, and needs 85% and 70% of them caught. In the whole run 010
(commit d99c474) it caught 28 of 30 and 18 of 20, with the same survivors
as run 006 but for mutant 94, which run 010 counted as proved equivalent. Mutant 22 (the core
reset state's synchronizer left without reset) is caught by the check in
``reset_fabric`` that ``s_axis_tready`` returns on the fifth fabric edge.
Mutants 9 and 114, which an earlier bench let through, are caught by
``same_counter`` and ``stop_cases``. Hand-made copies of mutants 9, 22
and 114 were simulated with the bench and fail it. The survivors of run
006 cannot be shown at the ports by any legal stimulus, for the reasons
given in the following table. In one earlier draw the command proved
mutant 94 equivalent to the design.

====  ================================================  ==================================================
No.   Mutant                                            Reason it cannot be seen at the ports
====  ================================================  ==================================================
4     ``u_dump.mem_active`` is never reset              The mutant's flop differs from the design's only
                                                        from the assertion of a core reset to the first
                                                        core edge in it, while ``mem_select`` is 0 and no
                                                        request is made (proved, section 4). In that
                                                        window the fold alone can get one more clock
                                                        edge. That edge only carries out an SRAM access
                                                        that the pin registers still hold from power-up
                                                        or from before the reset, which the design
                                                        carries out at the fold's next edge instead. The
                                                        access is the same and no other access comes
                                                        between, so the contents agree.
28    ``hold1_valid`` left out of the fold's ``busy``   Proved equivalent (section 4). It is the only
                                                        busy term for at most two cycles, while the drain
                                                        needs seven idle cycles in a row, so the drain
                                                        never ends early.
94    ``u_control.drain_count`` is never reset          It is read only while draining, and every entry
                                                        into draining loads it with 16. Outside draining
                                                        the settle count is forced to 0 whatever it
                                                        holds. Proved by induction (section 4.4).
97    the transform's ``clear`` on ``~epoch_active``    An epoch leaves draining only after the
      stuck at 0                                        transform has been idle for seven cycles, and
                                                        each new epoch clears it at its start, so that
                                                        clear always meets an empty transform. Proved
                                                        by induction (section 4.3).
101   the decoder's ``data_taken`` stuck at 1           ``data`` then follows the beat register. In the
                                                        command group the mutant is proved to differ only
                                                        in ``register_write_data`` without a register
                                                        write and in ``mem_write_data`` without a load
                                                        (section 4). ``DUMP`` copies ``data`` into
                                                        ``mem_write_data``, which the memories take only
                                                        for a write, and no epoch writes them during a
                                                        dump.
====  ================================================  ==================================================

The arguments for mutants 4, 28, 97 and 101 were checked with monitors
inside the RTL over all twelve runs in a scratch copy of the bench. The
monitors found no counterexample, which supports the arguments but does
not prove them. The formal checks of section 4 replace them where they
finish.

4. Formal checks of the survivors
=================================

4.1 Setup
---------

``make formal-mutants`` (``formal/formal.mk``) checks the four survivors
with SBY. ``formal/mutants.py`` copies the RTL into ``build/formal/``,
applies each mutation there as the sign-off run describes it, and builds
one of two checks around the smallest group of units that the argument
needs.

- A miter holds the design's and the mutant's copy of the group. Both see
  the same inputs, and every output of the group is compared in every
  step.
- A shadow check holds one copy of the group. Beside the unit that the
  mutation acts on, a second instance of that unit gets what the mutant
  would give it, and its outputs are compared with the design's. The rest
  of the group only sees the design's unit, so a shadow that never differs
  shows that the mutant behaves as the design does.

In every check the group is held in reset for 16 clock edges from the
start, and every later reset also lasts 16 edges or more. ``scan_en`` and
``test_mode`` are 0. Each register of the mutant's copy (or of the shadow)
powers up with the value of the design's. Clock gates are modelled with
their latch, so groups with a gated clock run in SBY's multiclock mode,
where one core cycle takes two steps and inputs change only with the
rising edge. The assertions of the RTL are left out. Every input that the group does not
drive is free, which covers more than the design can do, and only the
constraints in the following table narrow it.

=========================  ===========================================  ====================================================
Group                      Units                                        Constraint on its inputs
=========================  ===========================================  ====================================================
``formal_command``         command decoder, dump sequencer              ``fabric_in_reset`` stays high for 8 core edges or
                                                                        more. A fabric reset of 16 fabric cycles holds it
                                                                        for about 18.
``formal_fold_banks``      fold, both fold SRAM wrappers                While the core reset is asserted, every memory
                                                                        request, ``mem_select``, ``unit_en``,
                                                                        ``epoch_active`` and ``clear_active`` are 0, as
                                                                        the dump sequencer and the epoch control reset
                                                                        them.
``formal_drain_shadow``    epoch control, fold, shadow epoch control    none
``formal_control_shadow``  epoch control, mutated copy of it            none
``formal_epoch``           epoch control, code NCO, snapshot,           none
                           transform with a shadow FFT sequencer
=========================  ===========================================  ====================================================

The SRAM macros of ``formal_fold_banks`` are cut. Their contents are not
modelled, and the read data is a free value that both copies share. This
is sound only while both copies make the same accesses, so every enabled
access (a clock edge with ``A_MEN`` high, with data and mask for a write)
is recorded in each copy and compared in every step. An edge with
``A_MEN`` low changes nothing, as in the kit's model. In the other groups
the read data of every SRAM is a free input. Group outputs that the
neighbours read only under a condition are compared under that condition,
as section 4.2 states.

Proofs run ABC's ``pdr`` through SBY, with z3 (``aigsmt z3``) to replay a
trace, for at most 600 s. The checks that name register lemmas use
k-induction with ``smtbmc z3`` instead, in which every register pair is
asserted equal as well, under its listed condition or in the form of an
invariant. A proof that ends
undecided is followed by a
bounded check with ``smtbmc z3`` to the depth given, for at most 300 s,
and the target then fails. Yices is not used. Each check holds one thread,
and three run at once. The flow's equivalence checker and EQY were not
run on the mutants.

4.2 Results
-----------

The checks are listed in the following table, with the figures of the run
of ``make formal-mutants`` on commit 02c96d2 with two checks at once. A
step is half a core cycle in the multiclock groups and one cycle in
``formal_command``, and the reset takes the first 18 core cycles.

=======================  ======  ========================================  ===========  ================  ===============================  ==========
Check                    Mutant  Kind and group                            Solver       Depth             Verdict                          Time
=======================  ======  ========================================  ===========  ================  ===============================  ==========
``mutant4``              4       miter, ``formal_command``                 abc pdr      unbounded         differs in step 22:              5 s
                                                                                                          ``mem_active`` in the first
                                                                                                          cycle of a reset
``mutant4_after_reset``  4       as ``mutant4``, ``mem_active`` compared   smtbmc z3    4-induction       proved                           2 s
                                 outside the first reset cycle, and
                                 ``mem_select`` 0 and no request inside
                                 it; register lemmas
``mutant4_fold``         4       miter, ``formal_fold_banks``, with        abc pdr      unbounded         differs in step 3: the           8 s
                                 further fold edges in reset for the                                      request held in the SRAM pin
                                 mutant                                                                   registers is carried out in
                                                                                                          the reset
``mutant28_shadow``      28      shadow, ``formal_drain_shadow``           abc pdr      unbounded         proved                           386 s
``mutant97``             97      shadow, ``formal_epoch``                  abc pdr,     unbounded,        undecided, bounded check         602 s, 232 s
                                                                           smtbmc z3    then 80 steps     passes
``mutant101``            101     miter, ``formal_command``                 abc pdr      unbounded         differs in step 23:              6 s
                                                                                                          ``mem_write_data`` at a
                                                                                                          ``DUMP`` start
``mutant101_loads``      101     as ``mutant101``, ``mem_write_data``      smtbmc z3    12-induction      proved                           5 s
                                 compared for loads only; register
                                 lemmas and invariants
``killed110``            110     as ``mutant101``                          abc pdr      unbounded         differs in step 23               8 s
``killed110_induction``  110     as ``mutant4_after_reset``                smtbmc z3    4-induction,      induction fails, differs in      6 s
                                                                                        then 40 steps     step 22
``killed110_loads``      110     as ``mutant101_loads``                    smtbmc z3    12-induction,     induction fails, differs in      10 s
                                                                                        then 40 steps     step 22
``killed113_banks``      113     as ``mutant4_fold``, without the          abc pdr      unbounded         differs in step 39               93 s
                                 further edges
``killed107_shadow``     107     as ``mutant28_shadow``                    abc pdr      unbounded         differs in step 87               64 s
``killed102``            102     as ``mutant97``                           abc pdr      unbounded         differs in step 0                3 s
=======================  ======  ========================================  ===========  ================  ===============================  ==========

Every caught mutant gives a counterexample in the setup of its check, so
each setup is seen to fail. The register write data of ``formal_command``
is compared only with ``register_write``. The fold's ``mem_read_data`` is
compared only four edges after a read request, when the dump sequencer
takes it. The induction of ``mutant101_loads`` also proves four
invariants: the decoder's ``data`` agrees whenever a register write or a
load is in its execute phase, the dump's write data agrees whenever
``mem_write`` is set, a transfer with words left is always a load or a
dump that the decoder waits for, and the dump sequencer never writes while
the decoder is in its dump phase.

Mutant 28 is proved equivalent to the design, and it stays among the
survivors for that reason. Mutant 101 is proved within the command group,
and the memories' use of ``mem_write_data`` rests on the argument of
section 3. Mutant 4 is proved to differ in the command group only inside
the first cycle of a reset. In the fold the solver then finds only the
moved SRAM access that section 3 describes, which the cut SRAM model
cannot follow further, so mutant 4 stays with that reason. The check
``mutant97`` stays undecided. Its bounded check reaches 22 core cycles
after the reset, too few for a snapshot of 512 samples, so it adds little.
Mutant 97 is proved by the induction of section 4.3 instead.

The solver gave one counterexample that was not expected. Before the
fabric reset length was constrained, the check of mutant 101 failed with a
``fabric_in_reset`` pulse of one core cycle that cut a dump. The memory
port stayed open for its hold of seven cycles, so the following ``LOAD``
waited in its execute phase, and the mutant wrote the next beat instead of
the data word. A fabric reset of the specified length lasts longer than
the hold, so this needs an illegal stimulus.

No counterexample is a legal stimulus at the ports, so no test was added
to the bench. The run took 14 minutes and ended with ``formal-mutants:
FAIL`` (``mutant97: expected pass``), and the target fails for as long as
the proof of mutant 97 is undecided. It is not part of CI.

4.3 Mutant 97 by induction
--------------------------

``make formal-mutant97`` (``formal/formal.mk``) proves mutant 97 by
k-induction with ``smtbmc z3`` in the shadow check of ``formal_epoch``
(setup ``mutant97_lemmas``). The induction depth is 8 steps, four core
cycles. The 13 registers of the design's sequencer and of its shadow
are asserted equal in pairs, apart from ``frame`` and ``level``. The
design's clear sets these two to 0 and the mutant's sequencer keeps them,
so ``frame`` is compared only outside the idle phase and ``level`` only in
the FFT and power phases. A start loads ``frame`` and the first FFT pass
loads ``level``, so both agree again before they are read. The lemmas in
the following table are asserted in the same induction on the design's
copy of the group, and none of them is assumed.

===  =============================================================  ==========================================
No.  Lemma                                                          Reason it holds
===  =============================================================  ==========================================
1    ``epoch_state`` is at most ``STATE_DRAINING``                  Every next state is a legal one
2    ``epoch_active`` is set exactly when ``epoch_state`` is not    Both registers load from ``state_next``
     ``STATE_IDLE``
3    ``epoch_start`` is set only in ``STATE_CLEARING`` or           A start is accepted only in the idle state
     ``STATE_ARMED``
4    ``unit_en`` is set whenever ``epoch_active`` is                Both load from ``state_next``
5    ``stop_now`` is set only in ``STATE_ACCUMULATING`` or          It follows a stop that moves to draining
     ``STATE_DRAINING``                                             or one that stays in accumulation
6    The NCO's ``mode`` is done while ``ended_delay`` or            Done is left only at an epoch start, which
     ``accum_ended`` is set                                         clears both
7    In clearing or armed after the start cycle, ``mode`` is        The start cycle clears them, and only
     align, and ``loaded`` and ``nco_valid`` are 0                  ``nco_load`` can step the NCO there
8    In draining, ``mode`` is done, or ``stop_now`` is set, or      Every way into draining leaves one of them
     the NCO is as in lemma 7
9    In draining with ``drain_count`` at most 15, 14 and 13,        Lemma 8 stops new accumulate flags in
     ``period_accumulate``, ``delay_accumulate`` and                draining, and the NCO clock runs there
     ``fe_accumulate`` are 0, stage by stage
10   The sequencer's ``counter`` is 0 in the idle phase             Every way into the idle phase clears it
11   The sequencer is idle while ``busy_q`` is 0                    A snapshot starts both, and ``busy_q``
                                                                    falls only with the sequencer idle
12   With ``epoch_active`` at 0 the sequencer is idle and           Draining ends with ``transform_busy`` low,
     ``snapshot_ready`` is 0                                        and by lemma 9 with no capture
===  =============================================================  ==========================================

Lemma 12 is the one that the mutant needs. In a cycle with
``epoch_active`` low the design's clear then changes only ``frame`` and
``level``, and no start can reach the mutant's sequencer. Draining ends
with ``transform_busy`` low, which by lemma 11 leaves the sequencer idle,
and with ``fe_accumulate`` at 0, so no snapshot is ready in the first idle
cycle. The seven idle cycles of the settle count are not needed for this.
The NCO's wrap decisions and the control's ``count_reached`` are cut, as
in the drain guard of section 9, so the NCO's phase adders are left out.
The cuts only add behaviour.

The 2.2 and version 4 control have ``scan_en`` and ``accum_closing``,
which ``formal_epoch`` leaves unconnected, so that group does not fit
them. ``formal_epoch_lp`` (``formal/scopes_v3.v``) connects both, and
``formal_epoch_v4`` (``formal/scopes_v4.v``) adds the wider code length,
chip indices and clearing address, ``CODE_PHASE_HI``, ``SIGN_PATTERN``
and ``fe_negate``. The snapshot and the transform take ``clk`` in place of
the unit gates of ``batten_sqm``, whose enables contain the units' own
gate enables. The sequencer, transform and snapshot of these sources are
those of 1.0, and the mutation is applied unchanged. In 2.2 and 3.0 the
mutant is numbered 99.

The checks are listed in the following table, with the figures of the run
of ``make formal-mutant97`` on commit ef71e7f with two checks at once,
which took 22 s. The 2.2 sources are those of ``make lp-source`` and the
version 4 sources those of ``make long-source``.

============================  ==========  =======================  ==============================  ===========
Check                         Sources     Group                    Verdict                         Time
============================  ==========  =======================  ==============================  ===========
``mutant97_lemmas``           1.0         ``formal_epoch``         proved, 8-step induction        1 s
``mutant97_lemmas_early``     1.0         ``formal_epoch``         induction fails, differs in     2 s, 6 s
                                                                   step 43
``mutant97_lemmas_lp``        2.2         ``formal_epoch_lp``      proved, 8-step induction        3 s
``mutant97_lemmas_early_lp``  2.2         ``formal_epoch_lp``      induction fails, differs in     3 s, 5 s
                                                                   step 43
``mutant97_lemmas_v4``        3.0         ``formal_epoch_v4``      proved, 8-step induction        3 s
``mutant97_lemmas_early_v4``  3.0         ``formal_epoch_v4``      induction fails, differs in     2 s, 5 s
                                                                   step 43
============================  ==========  =======================  ==============================  ===========

The failing case (``_early``) asserts lemma 9 for the first NCO stage from
the first draining cycle on, with ``drain_count`` at 16. In its trace an
epoch starts with ``START_KEEP``, the NCO loads, and in the next cycle a
wrap between the lanes turns the NCO to accumulation while ``STOP``
arrives. Draining is entered with the accumulate flag of lane 1 in
``period_accumulate``, so the lemma fails in step 43 (core cycle 21).

A second bad input is run by hand (``mutant97_lemmas_unwaited``, prove
task only). In that copy the control leaves ``transform_busy`` out of
``units_busy``. The induction fails in 3 s at lemma 12, with draining
ending while the sequencer is in its FFT phase. A bounded check cannot
reach a full snapshot, so ``formal/prove.sh`` would not count this as a
failure, and the setup is in no target.

The following stays open:

- ``mutant97`` is kept as it was and stays undecided, so ``make
  formal-mutants`` still fails on it.
- The 1.1, 2.0 and 2.1 sources were not run. Their control takes
  ``accum_closing`` but has no ``scan_en``, so neither group fits them.
- The sign-off command still counts the mutant among its survivors.
  ``make formal-mutant97`` runs in CI and not in ``make signoff``.

4.4 Mutant 94 by induction
--------------------------

``make formal-mutant94`` (``formal/formal.mk``) proves mutant 94 by
k-induction with ``smtbmc z3`` in the shadow check of
``formal_control_shadow`` (setup ``mutant94_lemmas``). The group holds the
epoch control and a mutated copy of it (``sqm_control_mutant``), which
sees the same inputs. All 13 outputs of the two controls are compared in
every step. Every input of the control is free, so the proof does not
depend on the code NCO, the units or the dump.

The mutant's ``drain_count`` is a plain flop that is enabled by ``rst_n``,
so it keeps its value through every reset, as a simulation of the RTL
without the reset line gives it. It is left out of the power-up rule of
section 4.1 and powers up free, while every other register of the copy
powers up with the design's value. The harness allows a reset of 16 edges
or more at any time after the first one, and its assertion is
asynchronous, so later resets in every state and every cycle are covered.
A second setup (``mutant94_lemmas_running``) replaces the flop by one that
keeps counting down through a reset, as mutant 4 is modelled. Both forms
are proved.

The 21 register pairs of the two controls (23 in the 2.2 and version 4
control, with the latches of their two clock gates) are asserted equal in
every step, apart from ``drain_count``. That pair is asserted equal only
while the design's ``epoch_state`` is ``STATE_DRAINING``, and that
condition is the only lemma. It holds at the first draining cycle,
because every entry into draining loads 16 into both counters, and it is
kept while draining, because both counters then step alike. Outside
draining a counter is read only by the settle count, which is cleared
there whatever the counter holds. The induction closes in 2 steps (one
core cycle).

The 2.2 and version 4 controls have ``scan_en``, ``accum_closing`` and two
clock gates, which the 1.0 control lacks, so the 1.0 group does not fit
them. ``formal_control_shadow_lp`` (``formal/scopes_v3.v``)
connects them, and ``formal_control_shadow_v4`` (``formal/scopes_v4.v``)
also has the 10-bit clearing address. The drain block is the same in all
three sources, and the mutation is applied unchanged. In 2.2 and 3.0 the
mutant is numbered 95.

The checks are listed in the following table, with the figures of the run
of ``make formal-mutant94`` on commit 87bdf27 with two checks at once,
which took 13 s. The 2.2 sources are those of ``make lp-source`` and the
version 4 sources those of ``make long-source``.

===============================  ==========  ===============================  ===============================  ========
Check                            Sources     Group                            Verdict                          Time
===============================  ==========  ===============================  ===============================  ========
``mutant94_lemmas``              1.0         ``formal_control_shadow``        proved, 2-step induction         1 s
``mutant94_lemmas_running``      1.0         ``formal_control_shadow``        proved, 2-step induction         1 s
``mutant94_lemmas_unloaded``     1.0         ``formal_control_shadow``        induction fails, differs in      1 s, 3 s
                                                                              step 39
``mutant94_lemmas_lp``           2.2         ``formal_control_shadow_lp``     proved, 2-step induction         1 s
``mutant94_lemmas_running_lp``   2.2         ``formal_control_shadow_lp``     proved, 2-step induction         1 s
``mutant94_lemmas_unloaded_lp``  2.2         ``formal_control_shadow_lp``     induction fails, differs in      2 s, 2 s
                                                                              step 39
``mutant94_lemmas_v4``           3.0         ``formal_control_shadow_v4``     proved, 2-step induction         1 s
``mutant94_lemmas_running_v4``   3.0         ``formal_control_shadow_v4``     proved, 2-step induction         1 s
``mutant94_lemmas_unloaded_v4``  3.0         ``formal_control_shadow_v4``     induction fails, differs in      1 s, 3 s
                                                                              step 39
===============================  ==========  ===============================  ===============================  ========

The failing case (``_unloaded``) removes ``enter_draining`` from the load
condition of ``drain_count`` in the design and in the mutated copy, so
draining is entered without loading the counter. The bounded check fails
at the lemma in step 39 (core cycle 19). In its trace the copy's counter
powers up at 9 and keeps it through the first reset, an epoch starts with
``START_KEEP``, and a ``STOP`` moves it to draining with the design's
counter at 0 and the copy's at 7. With the lemma and the pair assertions
taken out by hand, the same copy fails at the compared outputs in step 55,
when the design leaves draining and the copy does not. Asserting the
``drain_count`` pair in every step fails in step 0, which shows that the
copy's power-up value is free.

The following stays open:

- The 1.1, 2.0 and 2.1 sources were not run. Their control takes
  ``accum_closing`` but has no ``scan_en``, so none of the three groups
  fits them as written.
- The sign-off command still counts the mutant among its survivors.
  ``make formal-mutant94`` runs in CI and not in ``make signoff``.

5. Version 2 (ECO 1)
====================

The bench of version 2 is the 1.0 bench with the patch
eco/patches/02_stop_window_bench.patch. It expects ``ID`` 0x5351_4D02 and
adds the cases of the ``STOP`` boundary to the ``stop_cases`` run, which
stays one of the twelve. The cases are given in the following table.

==========================  ==================================================  ===========================
Group                       Epoch                                               ``STOP`` cases
==========================  ==================================================  ===========================
``PERIODS`` end, lane 0     ``CODE_LEN`` 3, ``PERIODS`` 2, last sample lane 0   E on the 11th to 2nd edge
``PERIODS`` end, lane 1     ``CODE_LEN`` 3, ``PERIODS`` 3, last sample lane 1   E on the 11th to 2nd edge
pending, lane 1             first ``STOP`` held at pair 26, ends at pair 29     E on the 11th to 2nd edge
pending, lane 0             first ``STOP`` held at pair 18, ends at pair 22     E on the 11th to 2nd edge
beside a ``DUMP``           pending, lane 0                                     E on the 40th and 6th edge
one period                  ``CODE_LEN`` 1, highest rate, ``PERIODS`` 1         E on the 9th and 7th edge
after a core reset          reset during an epoch with a ``STOP`` pending       first open port edge
==========================  ==================================================  ===========================

The edge numbers count ``core_clk`` edges after the ``fabric_clk`` edge
that transfers the ``STOP``. The bench computes E from the code NCO of
section 3.2 of the specification, holds the stream before the last pair
and releases it so that the pair is taken on the chosen edge, and checks
that edge at the ports. Each case is compared with a reference epoch of
the same setting without the second ``STOP``: ``STATUS``,
``EPOCH_PERIODS``, ``EPOCH_FRAMES`` and the fold sums (a dump of memory 0)
must equal the reference where the ``STOP`` has no effect, and must show
the acted outcome where it acts. Either outcome is accepted only with E on
the 8th edge. In the one-period epoch, ``STATE`` reads aligning at both
decode edges that E on the 9th edge allows, so the bench requires the
epoch to end at once with ``INCOMPLETE`` there. An earlier form of the
bench also accepted ``STOP_PENDING`` there, and ran in runs 013 and 014.

The patched bench was run once on the 1.0 RTL. It failed the ``ID`` reads
of the runs ``idle``, ``packets``, ``reset_core`` and ``resets_together``
and 17 checks of the new cases in ``stop_cases``, for example
``STATUS 00001000, expected 00000000 as without the STOP`` and
``EPOCH_PERIODS 3, expected 2``. Every other case passed.

On the patched RTL, in the sign-off of the ECO configuration in run 013,
all twelve runs pass, also on the synthesized and final netlists,
coverage is 99.7% of lines and 98.7% of branches, and the mutants are
caught 29 of 30 and 17 of 20.
The survivors of run 013, and mutant 28, which survived the runs of
``make eco-bench`` in run 012, are given in the following table. The
command's proof of an equivalent mutant stops after about a minute, so
mutants 28 and 94 are decided in some runs and not in others.

=======  ==========================================================  ==========================================
Mutant   Change                                                      Status
=======  ==========================================================  ==========================================
5        ``u_packet.u_dump.mem_active`` never reset                  The mutation of 1.0's mutant 4, which
                                                                     the draw numbers 5 here. Proved in part
                                                                     (section 4)
28       ``u_fold.hold1_valid`` stuck at 0 in ``u_fold.busy``        As in 1.0, proved equivalent (section 4).
                                                                     Replaced as equivalent in run 013
94       ``u_control.drain_count`` never reset                       Replaced as equivalent in run 010, left
                                                                     undecided in run 013. The induction of
                                                                     section 4.4 was not run on these sources
97       ``~epoch_active`` stuck at 0 in the transform's clear       As in 1.0, undecided (section 4). The
                                                                     induction of section 4.3 was not run on
                                                                     these sources
101      ``data_taken`` stuck at 1 in the command decoder            As in 1.0, proved in part (section 4)
=======  ==========================================================  ==========================================

The known weaknesses of the new cases are these. In a ``PERIODS`` epoch a
``STOP`` that acts at E looks at the ports like version 1's
``STOP_PENDING`` at E + 1, so with E on the 8th edge version 1 would pass
there as acted. The decode edge depends only on the clock phase in
simulation, so the spread shows only where the outcome changes between
cases (it acted at the 8th edge in both lane 0 groups and had no effect in
both lane 1 groups). The epochs are too short for a snapshot, so
``EPOCH_FRAMES`` is always 0 and the eye, Welch and snapshot memories are
not compared. The cases beside a ``DUMP`` rest on margin (the 40th and 6th
edges), and the case after a core reset checks the port edge, not the core
cycle. All cases run with one seed and one clock phase.

6. Known limits
===============

- The two-port SRAM model of the kit does not model a read and a write of
  one address in the same cycle, so the bench cannot see that hazard. It
  rests on the assertions in the RTL.
- The project's four-state check runs on the final netlist from X, with
  idle inputs, and requires every output bit to be known after reset. It
  shows no unknown output in that state only, not under traffic.

7. Compact derivative (release 2.0)
===================================

The compact derivative is judged by the version 2 bench unchanged: its
configuration names the design description of the patched sources
(build/eco1/src/design.json), as the ECO configuration does, so the
sign-off command's bench, coverage and mutant checks run on the same
sources and bench as for 1.1. Its own checks on the compact layout (scan
shift through every chain, the bench from an all-ones start, the
four-state run, the clock tree, the idle ratio, clock slew and TopMetal2)
use the patched bench and RTL, and the scan shift covers the 32 spare
flops, which stand on the chains. The gate-level runs of the sign-off
(``gatesim``) and of the idle-ratio check run the final compact netlist,
spares included. Record 018 gives the figures.

8. Version 3 (ECO 2, release 2.1)
=================================

The bench of version 3 is the version 2 bench with the patch
eco/patches/04_drain_without_valid_bench.patch. It expects ``ID``
0x5351_4D03, and its ``stop_cases`` run, still one of the twelve, adds the
runs of the following table after those of version 2. Each uses
``CODE_LEN`` 3 at the rate 0xC_CCCC_CCCD, so that ``PERIODS`` 2 puts the
last accumulated sample in lane 0 and ``PERIODS`` 3 puts it in lane 1.

======================  ============================================================
Run                     Checks
======================  ============================================================
reference epoch         valid cycles stream after E; ``STATUS``, ``EPOCH_PERIODS``,
                        ``EPOCH_FRAMES`` and the fold and eye dumps against the
                        bench's walk of the code NCO
held epoch              ``smp_valid`` held at 0 for 4,000 cycles after E; a
                        ``STOP`` 40 edges after E is answered ``NOT_RUNNING``;
                        with still no valid cycle, ``VALID_COUNT`` has not moved,
                        ``STATE`` is idle, and ``STATUS``, ``EPOCH_PERIODS``,
                        ``EPOCH_FRAMES``, ``EPOCH_START`` and both dumps equal the
                        reference epoch's
edge sweep              25 short epochs, each with one ``REG_READ`` of ``STATUS``
                        or one ``STOP`` placed on a chosen edge after E, which
                        find the first edge that meets draining and the first that
                        meets idle
======================  ============================================================

Each run is made for the lane 0 and the lane 1 end. The edges measured on
the version 3 RTL are the 6th (draining) and the 30th (idle) after E in
both lanes, the bounds of doc/interface.rst, section 7.1. On the version 2
RTL the lane 0 runs pass with the same edges and the lane 1 held run
fails (``STATE`` still 5 on edge 4,042 after E), as do the ``ID`` checks
of four runs, so the bench tells versions 2 and 3 apart. The added runs
take about 66,000 core cycles.

Patch 05 (eco/patches/05_drain_bound_transform_bench.patch, applied for
release 2.2) adds a ``stop_cases`` run whose E falls 5 pairs after the
only snapshot (pair 524, lane 1, ``PERIODS`` 69), so that the transform is
still busy at E. It checks idle by the 11,012th edge after the snapshot's
last pair (ready pulse at +5, then 10,998 and 9 edges), with the held
epoch's ``STATUS``, counters and all five dumps equal to the reference.
The version 2 RTL is still draining 12,043 edges after E there.

``make ready-pulse-probe`` places the ready pulse against the ports, as
doc/interface.rst, section 7.1 gives it. It runs ``stop_cases`` with
formal/ready_pulse_probe.sv as top on the 2.2 sources and on those of
version 4. For each snapshot the probe finds the edge that took the
snapshot's last pair by the word that the capture writes, among the pairs
of the last 40 edges (a word that matches none or several of them
counts as a violation). It requires the ready pulse to be set at the 5th
core edge after that edge, and idle after the snapshot by the 11,012th
(5 + 10,998 + 9). A copy whose ready pulse is set one cycle late must
fail. In CI on a clean clone of commit 21183bc it gave the following.

=========================================  =======  =======
Probe figure                               2.2      3.0
=========================================  =======  =======
snapshots                                  14       14
ready pulse at the 5th edge                14       14
idle after a snapshot, edge                11,011   11,011
violations                                 0        0
violations, late ready pulse copy (2.2)    14       not run
=========================================  =======  =======

Idle comes one edge inside the bound, 11,006 edges after the pulse. The
probe does not read the end of the last frame, and runs only the schedule
of four multipliers.

The following was not checked:

- The transform-busy run of patch 05 for a lane 0 end.
- The fold and eye dumps of the held runs were compared with
  model/sqm_model.py once, in a scratch run outside the bench. The bench
  itself compares them with its NCO walk and its reference epoch.

The sign-off command's mutants on the version 3 RTL leave six survivors
(28 of 30 caught in the whole draw, 16 of 20 in the control draw).
Survivors 5, 94, 97 and 101 are those of version 2 (section 3). Survivors
28 and 107 take away parts of the fold's ``busy``. In version 2 the bench
caught 107, because draining waited for ``busy`` while a visit stayed
open. In version 3 both are proved equivalent to the design (section 9).
The sign-off command did not decide either of them within its own limit,
so they stay among its survivors with that reason.

9. Version 3 survivors
======================

Mutant 28 holds ``hold1_valid`` at 0 in the fold's ``busy``. Mutant 107
holds the first six terms of ``busy`` (``lane0_on`` to ``hold2_valid``) at
0, which leaves the four stage valids. The fold's ``busy`` goes only to
``u_control``, which reads it in ``drain_done`` and in the settle count,
and both read it only while the epoch is draining with ``drain_count`` at
0. A fold that is never busy in that state makes every term of ``busy``
redundant, so both mutants are equivalent to the design if that holds.
The checks of this section prove it with the code NCO driving the fold,
and then prove the two mutants on that ground.

9.1 Setup
---------

``make formal-mutants-v3`` (``formal/formal.mk``) runs the checks on the
version 3 sources. ``formal/mutants.py --rtl`` reads the RTL of
``FORMAL_V3_SOURCES``, by default ``build/eco2/src`` as ``eco2-source``
writes it, and writes the setups into ``FORMAL_V3_BUILD``, by default
``build/formal_v3``. The harness, the reset rule, the multiclock model,
the solver limits and the verdicts are those of section 4.1. The target
fails when a check ends otherwise than expected, and an undecided proof
always counts as a failure. The groups of ``formal/scopes_v3.v`` are given
in the following table.

======================  =========================================  ==============================================
Group                   Units                                      Free inputs
======================  =========================================  ==============================================
``formal_drain_guard``  epoch control, code NCO, fold              commands, ``in_valid``, register values (which
                                                                   may change in any cycle), eye and transform
                                                                   busy, sample data, dump requests, SRAM read
                                                                   data
``formal_drain_free``   epoch control, fold with ``busy_mutant``,  as above, and every output of the code NCO
                        shadow epoch control
======================  =========================================  ==============================================

The proof has two steps.

- The guard check asserts, in ``formal_drain_guard``, that the fold is
  never busy while ``u_control`` is draining with ``drain_count`` at 0.
  There the code NCO drives ``accum_ended``, ``accum_closing``,
  ``first_wrap_seen`` and the sample bundle as in ``batten_sqm``. The NCO's
  wrap decisions (``lane1_wrap``, ``next_wrap``), its chip indices
  (``nco_bin0``, ``nco_bin1``) and the control's start-count compare
  (``count_reached``) are cut to free values, which keeps the phase adders
  and the 32-bit valid count out of the proof. A cut only adds behaviour,
  so the proof still covers the design.
- The shadow checks of mutants 28 and 107 run in ``formal_drain_free``, as
  the shadow of section 4.1, and assume the guard's property in every
  step. They use k-induction, with every register pair of the two controls
  asserted equal.

Two checks must fail. ``drain_guard_v3_short`` is the guard on a design
whose drain lasts one cycle in place of 16, and
``mutant107_v3_unguarded`` is the shadow of mutant 107 without the
assumption.

9.2 Results
-----------

The checks are listed in the following table, with the figures of one run
of ``make formal-mutants-v3`` on the version 3 sources of commit 286d39c
with four checks at once. The target took 1 min 44 s and ended with
``formal-mutants-v3: PASS``. A step is half a core cycle.

==========================  ======  ======================================  ===========  ================  ===================  ===========
Check                       Mutant  Kind and group                          Solver       Depth             Verdict              Time
==========================  ======  ======================================  ===========  ================  ===================  ===========
``drain_guard_v3``          none    guard, ``formal_drain_guard``           abc pdr      unbounded         proved               9 s
``mutant28_v3``             28      shadow, ``formal_drain_free``, guard    smtbmc z3    4-induction       proved               1 s
                                    assumed, register lemmas
``mutant107_v3``            107     as ``mutant28_v3``                      smtbmc z3    4-induction       proved               1 s
``drain_guard_v3_short``    none    as ``drain_guard_v3``, drain of one     abc pdr,     unbounded,        differs in step 47   3 s, 6 s
                                    cycle                                   smtbmc z3    then 120 steps
``mutant107_v3_unguarded``  107     shadow, ``formal_drain_free``           abc pdr      unbounded         differs in step 91   102 s
==========================  ======  ======================================  ===========  ================  ===================  ===========

The guard holds in the design, and the shadows hold wherever the guard
does, so mutants 28 and 107 change no output of the version 3 RTL. The
two failing checks show that the guard is needed and that it can fail.
Without it the free NCO outputs open a visit in the draining state and
never close it with ``accum_ended``, and with a drain of one cycle the
fold is still busy when the drain ends. In
``drain_guard_v3_short`` the model checker found the counterexample in
3 s, but the replay of its trace stopped on an input that the model had
dropped (``dump_active``), so the proof counts as open and the bounded
check gives the trace.

The target was also run once on a copy of the version 3 RTL with
``DRAIN_CYCLES`` at 1, with the setups ``drain_guard_v3`` and
``mutant107_v3``. It ended with ``formal-mutants-v3: FAIL``: the guard
differs in step 47, while the shadow, which assumes the guard, still
passes.

The shadow of mutant 28 without the assumption
(``mutant28_v3_unguarded``) was proved once by ``abc pdr`` in 542 s, in a
run with four checks at once. Mutant 28 therefore needs neither the NCO
nor the guard, because ``hold1_valid`` is the only busy term for at most
two cycles while the settle count needs seven. The check is left out of
the target, since its time is close to the limit of 600 s.

An earlier note on this mutant reported that the setup of section 4
(``mutant28_shadow``) failed in 17 s on the version 3 RTL, with a trace in
which ``accum_ended`` falls again during the epoch. Its trace shows
another cause. That group connects no ``accum_closing``, which the
version 3 control has, so each of the two controls had an undriven input
of its own, and the two saw different values in step 42.

The setups of section 4 for mutants 5, 97 and 101 were not run on the
version 3 RTL, and none of these checks runs in CI.

10. Release 2.2
===============

The 2.2 sources are version 3 with bench patch 05 and the clock-gate
patch (doc/specification.rst, section 16), so the 2.2 bench is the
version 3 bench with the transform-busy run of section 8 added. Every
run of it passes on the patched RTL, in the simulator and in the sign-off
command's ``bench`` item. The checks that the clock-gate patch adds are
given in the following table.

===========================  ===============================================  ==================================
Check                        What it shows                                    Failing case
===========================  ===============================================  ==================================
``make lp-equivalence``      The patched netlist equals the version 3         ``make test-lp-equivalence``: a
                             netlist with every gate as the enable of its     decoder gate shut on execute is
                             registers, the five unit gates ahead of SRAM     found to differ
                             clock pins bypassed
RTL assertions in            No gate below a unit gate opens while the        ``make test-lp-gate-check``: a
``batten_sqm.v``             unit gate is shut, in every bench run            fold unit gate that opens for
                                                                              dumps alone fails ``saturation``
``equiv``, ``rtl`` items     The final netlist equals the patched RTL         as for every release
===========================  ===============================================  ==================================

The sign-off command's mutants on the 2.2 RTL (runs 025 and 026) catch 28 of
30 in the whole draw and 16 of 20 in the control draw. The numbers of the
draw follow the patched files, so its survivors are named by their lines.
Survivors 5 (``mem_active`` never reset), 95 (``drain_count`` never reset)
and 99 (``~epoch_active`` stuck at 0 in the transform's clear) are those
of version 3 (section 3). Survivors 29 and 109 are version 3's 28 and 107
on the unchanged fold, which section 9 proves equivalent. Their proof
reads the epoch control of version 3, and the 2.2 control is proved equal
to it with its gates as enables.

Survivor 103 is new: the load condition ``data_taken`` of the command
decoder's ``data`` held at 1. With the decoder's gate, ``data`` then loads
in every cycle in which the gate opens (a command word read, a header, a
data beat or an execute cycle), not only on the data beat. ``data`` is read
only in the execute cycle, which uses its value before the edge, and
between a data beat and its execute cycle a word read loads the same
beat again, so no output can change. Section 11.2 proves this for the core
side of ``u_packet``, all but one step.

11. Release 2.3
===============

Release 2.3 runs the 2.2 sources and the 2.2 bench (the locked bench with
patches 02, 04 and 05) at 135 MHz. Its design description gives the core
clock at 7.407 ns, so the sign-off command's ``bench`` item runs every
test at that period, and the project's own all-ones and gate-level power
runs pass ``+period_ns=7.407``. The bench counts core edges, so its
expected cycle counts hold at either period, and every run passes at
7.407 ns (``make fast-bench``, ``make fast-checks``). The frame period of
the workload run is 3,748 cycles at 135 MHz against 3,758 at 120 MHz,
within the goal of 4,000. The cause of the ten cycles was not examined.
The checks that the grade adds are given in the following table.

================================  ==================================================  ==================================
Check                             What it shows                                       Failing case
================================  ==================================================  ==================================
``make fast-check-constraints``   The grade's clock, port and read-in files differ    a reset bound left at 8.0 ns and a
                                  from the shared ones only in the core period        changed sample budget
                                  (7.407 ns) and in bounds of at most 7.0 ns
``make fast-check-floor``         Every function-mode path at the slow corner of the  a floor of 5.0 ns
                                  sign-off run that does not start at an SRAM output
                                  keeps +0.15 ns, and every SRAM read keeps 0
``make fast-check-min-period``    The ``core_clk`` minimum period of every 2.3        the slow view held to 7.0 ns
                                  Liberty view is at most 7.407 ns
``make formal-lp-gates``          No gate below a unit gate opens while the unit      the fold unit gate of
                                  gate is shut, for all five unit gates, unbounded    ``test-lp-gate-check``, which
                                                                                      gives a counterexample
``make formal-survivor103``       Survivor 103 equals the 2.2 RTL at the outputs of   the same condition stuck at 0,
                                  the core side of ``u_packet``                       with and without the lemmas
================================  ==================================================  ==================================

11.1 Unit gates
---------------

``make formal-lp-gates`` proves the five checks of the RTL's unit-gate
assertions with an unbounded proof (PDR) on the whole ``batten_sqm``, in
function mode (``scan_en`` and ``test_mode`` at 0). ``core_clk`` toggles
on every step, while ``fabric_clk``, both resets and every other input are
free, with both resets asserted in the first step. The SRAM macros return
a free value on every read (formal/macros_lp.v), which only adds reachable
states. The RTL's own assertions are not read by the proof, since they
stand outside synthesis, so each setup states the same check on the same
nets. The bench's assertions stay in the RTL. Each unit gate's enable is
the OR of the enables below it, so the properties hold by construction,
and a one-step induction proves them: only the failing case, a fold gate
that opens for dumps alone, exercises the way from reset to a ``START``
packet (0x0300_0002), after which ``unit_en`` rises while the gate is
shut.

11.2 Survivor 103
-----------------

``make formal-survivor103`` decides survivor 103 (``data_taken`` held at 1
as the load condition of the decoder's ``data``, which also loads
``value_ok`` whenever the gate opens). The decoder alone is not equal to
the original: the first opening that is not a data beat copies the beat
register into ``data``, so ``register_write_data`` and
``memory_load_data`` differ while no write is made. Nor are the raw
outputs of ``u_packet``: a ``DUMP`` packet leaves the header in
``mem_write_data``, where the original holds the last data word, while
``mem_write`` is 0. With ``mem_write_data`` compared only while
``mem_write`` is 1, a 12-step k-induction proves the core side of
``u_packet`` (its unit gate, the decoder, the register file and the dump
sequencer) equal at every output, with the 38 other register pairs and
five invariants on ``data``, ``value_ok``, the beat register and the
dump's write data as lemmas. The inputs change only at clock edges, the
FIFO outputs and control inputs are free, and registers without a reset
start alike in both copies. The FIFOs, the framing and the reset-state
synchronizers are identical in both copies and driven only by compared
outputs, so they are left out. The verdicts are given in the following
table.

=============================  =================================  ========
Setup                          Verdict                            Seconds
=============================  =================================  ========
gate_fold to gate_welch        pass                               11 to 13
gate_fold_broken               fail (counterexample at step 37)   31 to 75
survivor103_decoder            fail (the decoder alone differs)   2
survivor103_dump               fail (raw write data differs)      40
survivor103_packet             pass (12-step induction)           3
survivor103_stuck_low          fail (base case, step 11)          3
survivor103_stuck_low_outputs  fail (step 13)                     20
=============================  =================================  ========

One step is not proved: that no unit uses ``mem_write_data`` while
``mem_write`` is 0. Each unit routes it to its SRAM's write data while the
dump port selects the unit, and the macro stores it only on a write, so a
unit's own write during a dump would store the mutant's value. That rests
on the argument of section 3 for mutant 101, that no epoch writes a
memory during a dump. No legal stimulus at the ports was found that tells
the mutant apart, so it has no bench test at the ports.

The step is checked in every bench run instead. ``make survivor103-probe``
runs the twelve runs of 2.2 with formal/dump_write_probe.sv as the top,
which instantiates the bench unchanged and fails a run in which a unit
that the dump port selects for a read (``mem_active`` at 1 and
``mem_write`` at 0) writes its memory: the fold's two banks, both eye
lanes, the snapshot and the Welch memory, for their own updates and
sweeps. Every run passed with no violation, ten of them with a dump (7,096
to 182,707 dump cycles a run). On a copy whose decoder takes a ``DUMP``
while an epoch runs, ``stop_cases`` gives 477 violations, and the target
requires that failure. The probe checks the bench's stimulus only, so the
step is tested, not proved. A property check of the whole top with the
model checker (the setup of the unit-gate proofs) found no failure to
step 41 and no proof within 40 minutes, and an induction with the lemmas
that a dump implies an idle epoch and an idle epoch empty pipelines was
not tried.

12. Version 4 (release 3.0)
===========================

The bench of version 4 is the 2.2 bench with
long/patches/02_version4_bench.patch, which the copy of the 3.0 sources
applies after the RTL patch of version 4. The patch changes the bench, the
model, the case generator and the file list of the bench (the model of the
1024x64 fold macro), and carries the nine files that
``python3 tests/gen_cases.py`` writes for version 4. The generator writes
the case files of version 3 byte-equal to those of tests/cases. Every
expectation of the patch comes from doc/specification.rst, section 18, and
doc/interface.rst.

The bench reads its case files from the copy, build/long/src/tests/cases,
or from the folder that ``+cases=DIR`` names. A design description holds at
most twelve runs, so a ``+test`` entry may name several runs separated by
commas. They run one after another in one simulation, each from a
power-on with the host's settings at their start values.

12.1 Model
----------

``EpochConfig`` takes the version, ``CODE_PHASE_HI`` and ``SIGN_PATTERN``.
Version 4 has an 11-bit chip index, 2,048 bins and a fold dump of 4,096
words, accepts ``CODE_LEN`` up to 2,047, and negates the fold's samples of
period k when bit k mod 20 of the pattern is 1, period 0 being the first
accumulated one. A start chip at or above ``CODE_LEN`` counts up to 2,047
and rolls over to 0 without a code wrap. Versions 1 to 3 keep their
results, and the 15 earlier tests of model/test_model.py pass unchanged.
The tests that the patch adds are given in the following table.

==========================  ====================================================================
Test                        What it shows
==========================  ====================================================================
``long_equals_version_3``   With a code of up to 1,023 chips and the pattern at 0, version 4
                            gives every result of version 3 and 0 in bins 1,024 to 2,047
``long_code_by_hand``       ``CODE_LEN`` 2,047 from chip 2,046 at an eighth of a chip a sample:
                            eight samples in each bin up to 2,046, none in 2,047, dump order
``long_start_chip``         Start chip 700 of a 511-chip code wraps 1,024 chips later than in
                            version 3
``long_period_signs``       Each period's sign against a walk of the code NCO of its own, with
                            wraps between the lanes. Eye and Welch sums ignore the signs, and the
                            opposite pattern negates the fold
``long_registers``          Register statuses, reset values, ``ID``, ``LOAD`` and ``DUMP``
                            formats of version 4
==========================  ====================================================================

12.2 Changed expectations
-------------------------

The changes of the following table are the only ones to the checks of the
twelve runs of version 3, and each changed line carries its number in a
comment. Cases V7 to V10 reach no check of these runs, because every epoch
there starts with its chip below ``CODE_LEN`` and with the stream held at
its first pair, or with ``KEEP``.

===  =========================  ================================================  ================================================
No.  Run                        Version 3                                         Version 4
===  =========================  ================================================  ================================================
V1   ``idle``, ``packets``,     ``ID`` reads 0x5351_4D03                          ``ID`` reads 0x5351_4D04
     ``reset_core``,
     ``resets_together``
V2   ``packets``                ``REG_WRITE`` and ``REG_READ`` of 0x000E and      Written with 0 and read back as 0
                                0x000F answered ``BAD_ADDRESS``
V3   ``packets``                ``CODE_LEN`` 1,024 refused with ``BAD_VALUE``,    Taken, and ``CODE_LEN`` reads 1,024 at both
                                ``CODE_LEN`` reads 341 at both later reads        later reads
V4   every run with a fold      Header count 2,048 and 2,048 words                Header count 4,096 and 4,096 words. The
     dump (all but ``idle``,                                                      ``LOAD`` loop of ``packets`` reaches fold
     ``reset_core`` and                                                           words 2,048, 4,094 and 4,095
     ``resets_together``)
V5   ``packets``                ``LOAD`` of fold words 2,048 and 4,095 refused    Served, and the dump reads 1 at both words
                                with ``BAD_ADDRESS``
V6   every fold dump            No such words                                     Words 2,048 to 4,095 read 0 after a clearing
                                                                                  sweep, otherwise what a ``LOAD`` or the last
                                                                                  dump left
V11  ``dump_start``,            The held ``DUMP`` ahead of ``START`` reads        It reads 4,096 words before the sweep. The
     ``stop_cases``             2,048 words before the sweep. Watchdog of         watchdog of ``stop_cases`` is 7,500 us
                                ``stop_cases`` 5,000 us
===  =========================  ================================================  ================================================

Every version 3 case file stays valid, because the first 2,048 words of
the fold are those of version 3. The runs take longer with the longer
dumps and sweeps. ``stop_cases`` ends at 5,670 us of simulated time in
place of 3,851 us, and the others by at most 87 us.

12.3 Runs of version 4
----------------------

The runs that the patch adds are given in the following table, with the
simulated time and the wall time of each run alone in the sign-off
command's build of the bench, which varies by up to half with the load of
the machine. The design description of 3.0 (build/long/design.json) keeps
twelve entries, so these six runs follow ``clipped`` in its entry, which
takes about 6 s in the bench item of ``make long-bench``. The workload
entry holds the workload alone, because the power check takes its
activity.

====================  ============================================================  ==========  =======
Run                   Checks                                                        Simulated   Time
====================  ============================================================  ==========  =======
``long_code``         One B1I period (2,046 chips, ``CODE_RATE_LO`` 0x8BAC_710D)    1,328 us    2.2 s
                      from chip 2,045 (``CODE_PHASE_HI`` 1), 33 frames, then one
                      period of ``CODE_LEN`` 2,047 from chip 2,046. Every result
                      bit-exact to the model, bins above 1,023 filled in both
                      banks (V3, V4, V6)
``start_chip``        ``CODE_LEN`` 511 from chip 700, bit-exact, with ``STATE``     227 us      0.3 s
                      read 200 pairs before and after the first wrap (V7)
``period_signs``      45 periods of a 63-chip code that carries the                 1,435 us    2.4 s
                      Neumann-Hoffman signs (stream_signs.hex), folded with
                      ``SIGN_PATTERN`` 0x7_2B20, with 0 and with the opposite
                      pattern, then 22 periods of 2,046 chips with 0x7_2B20.
                      Every result bit-exact
``long_registers``    ``ID``, reset values, read-back of both new registers,        32 us       0.1 s
                      ``CODE_LEN`` 2,047 taken and 2,048 refused,
                      ``CODE_PHASE_HI`` 2 and ``SIGN_PATTERN`` 0x10_0000 refused
                      with ``BAD_VALUE``, both refused with ``BUSY`` in clearing
                      and armed, kept by a fabric reset, cleared by a core reset
                      (V1 to V3)
``long_dump``         Dump of 4,096 words after a sweep, ``LOAD`` of 46 fold        468 us      0.8 s
                      words up to 4,095, a ``KEEP`` epoch that leaves them,
                      another sweep, and a ``START`` queued behind a stalled
                      fold dump of 316 loaded words (V4 to V6, V11)
``at_count_lead``     Starts with the stream running, in each fifth of the core     483 us      0.5 s
                      period: the first pair without ``AT_COUNT``, then with
                      ``AT_COUNT`` the shortest lead from the edge at which
                      the ``START`` takes effect and one pair less, 1,034
                      pairs and the longest lead that always misses, and
                      with ``KEEP`` the pair after that edge's and that
                      edge's own (V8 to V10)
====================  ============================================================  ==========  =======

In ``period_signs`` the coherent pattern folds the code with a
correlation of 2,169,691, the pattern of 0 with 650,005 (near the 13/45
to which the 45 signs add up) and the opposite pattern with exactly the
negated sums. The 2,046-chip periods run at the highest rate, 4,092
cycles a period, to keep the run short. The run at the B1I rate is given in
section 12.7.

In ``at_count_lead`` each ``START`` is transferred at a chosen fifth of the
core period before a core edge, 2% of the period clear of the fifth's
bounds, and a lead is counted from the pair taken at the first core edge
after the transfer. The bench calls "decode edge" the edge at which the
``START`` takes effect, one edge after the decode edge of doc/interface.rst,
section 7, and expects the epoch without ``AT_COUNT`` to take its first
pair 1,025 pairs after that edge's pair, which is 1,026 after the pair of
the interface's decode edge. It allows that edge to be the 10th in fifth 0
and the 8th or 9th in fifths 1 to 4, which are interface decode edges of
the 9th and of the 7th or 8th. The edge that the run measures chooses the
next leads of the fifth (the shortest lead from that edge and one pair
less), but the expected outcome of every start comes from the allowed
edges alone, as the following table gives in pairs.

=================  ===============  ===================  ===============  ===============  ============  ============
Fifth              Effect edge      First pair without   ``AT_COUNT``     ``AT_COUNT``     ``KEEP``      ``KEEP``
                   (decode edge)    ``AT_COUNT``         starts           misses           starts        misses
=================  ===============  ===================  ===============  ===============  ============  ============
0 (under 1.67 ns)  10th (9th)       1,034                1,034 or more    1,033 or fewer   10 or more    9 or fewer
1 to 4             8th or 9th       1,032 or 1,033       1,033 or more    1,031 or fewer   9 or more     7 or fewer
                   (7th or 8th)
=================  ===============  ===================  ===============  ===============  ============  ============

A lead of 1,032 pairs in fifths 1 to 4, or of 8 with ``KEEP``, may start
or miss, and the run accepts either and names the outcome in its log.

These expectations hold where the command FIFO's synchronizer resolves
at its first edge, as it does in the simulator: the decode falls on the
9th edge in fifth 0 and on the 8th in fifths 1 to 4, and every run passes.
Against the interface the bench is stricter where the synchronizer
resolves late. A decode on the 10th edge in fifth 0, or on the 9th in
fifths 1 to 4, which section 7.1 of the interface allows, gives a first
pair of 1,035 or 1,034 pairs and misses the leads of 1,034 and 1,033 (10
and 9 with ``KEEP``) that the bench requires to start. The bench also
accepts a decode on the 7th edge in fifths 1 to 4, which the interface
does not allow. The bench is locked, so this stays as it is and is listed
among the open items in the README. An
epoch that misses must leave ``STATE`` armed with no flag set and
``EPOCH_START`` unchanged, and is then stopped. One that starts must give
``EPOCH_START`` equal to ``START_COUNT`` and one whole period.

12.4 Results
------------

Every run passes on the version 4 RTL, in the simulator and in the
sign-off command (``make long-bench``). The same-counter and idle runs
stay bit-exact. On the version 3 RTL the patched bench fails every run,
and each run first fails at a changed check: an ``ID`` read,
``CODE_LEN`` 1,024, a new register or a fold header of 2,048 words.

``start_chip`` expects the reading of case V7 and of section 3.2 of the
specification, in which the rollover is not a code wrap, and the RTL
agrees with it.

``at_count_lead`` first ran against an earlier interface text, which
placed the effect of a ``START`` on the 8th or 9th core edge after its
transfer and gave 1,033 pairs from the first edge as a lead that always
suffices. With the transfer less than 1.67 ns before a core edge the
``START`` was decoded on the 9th edge and took effect on the 10th, in
version 3 as in version 4, and the run failed three checks::

    BENCH FAIL epoch without AT_COUNT: first pair 1034 after the first edge's, expected 1032 or 1033
    BENCH FAIL lead of 1033 pairs: STATUS 00000002 with VALID_COUNT 7613 past START_COUNT 6939, expected started
    BENCH FAIL KEEP, lead of 8 pairs: STATUS 00000002 with VALID_COUNT 23501 past START_COUNT 22857, expected started

The run was rewritten to a corrected text and now passes. The interface
now gives, for every version, the decode edge of section 7.1 for every
command (the 9th or 10th edge in that window), a ``START`` that takes
effect at the edge after it, and a lead of 1,035 pairs from the first
edge (section 7). The run's expectations against that text are given
above. The same window reaches the decode of a ``STOP``, and ``make
stop-window-probe`` measures it in ``stop_cases``, with
formal/stop_window_probe.sv as top on the 2.2 sources and on those of
version 4. For every ``STOP`` that the bench places against E, the probe
takes the time from the beat's transfer to the next core edge and the edge
at which the decoder raises ``cmd_stop``, and fails unless that is the
8th edge, or the 9th when the next core edge comes less than 1.67 ns after
the transfer. Two placements with a ``DUMP`` ahead of the ``STOP`` are
listed but not checked. A copy whose decoder raises ``cmd_stop`` one cycle
late must fail the probe. One run on commit 244270a took
14 s and gave the following figures.

==================================  =====  =====
``STOP`` placements                 2.2    3.0
==================================  =====  =====
checked                             43     43
in the 1.67-ns window               19     10
with E on the 9th edge, in window   2      0
violations                          0      0
violations, late ``cmd_stop`` copy  43     not run
==================================  =====  =====

Every ``STOP`` that acted was decoded at E or earlier, and every one that
had no effect after E, as section 7.1 of the interface gives. The window
holds 19 of 2.2's placements, two of them with E on the 9th edge, where
the bench expects the ``STOP`` to act. That expectation holds in
simulation, since the synchronizer resolves at its first edge there and
the decode falls on the 9th. A synchronizer resolving one edge later would
decode at the 10th, and the interface allows either outcome with E on the
9th edge, so these two cases of the locked bench are stricter than the
interface. The bench is locked and stays as it is. The simulator cannot
show the later resolution.

12.5 Coverage and mutants
-------------------------

The sign-off command's figures on the version 4 RTL are given in the
following table. Its coverage and mutants need every run to pass, so they
were also taken with the five passing version 4 runs after ``clipped`` in
one entry.

=====================================  ==================  ===================  ===========  ===========
Runs                                   Lines               Branches             Whole draw   Control
=====================================  ==================  ===================  ===========  ===========
the twelve runs (``make long-bench``)  99.74% (2266/2272)  98.64% (1667/1690)   29 of 30     16 of 20
with ``long_code`` to ``long_dump``    99.74% (2266/2272)  98.88% (1671/1690)   29 of 30     16 of 20
=====================================  ==================  ===================  ===========  ===========

Only the version 4 runs reach the negated lane sums of the fold (four
branches). Both draws leave the survivors of the following table.

====  =============================================  ====================================================
No.   Mutant                                         Status
====  =============================================  ====================================================
5     ``u_packet.u_dump.mem_active`` never reset     Version 3's mutant 4 (sections 3 and 4). The dump
                                                     sequencer differs only in its 13-bit word count
95    ``u_control.drain_count`` never reset          Version 3's mutant 94 (section 3), proved by
                                                     induction in ``formal_control_shadow_v4``
                                                     (section 4.4)
99    ``~epoch_active`` stuck at 0 in the            Version 3's mutant 97 (section 3), on an unchanged
      transform's clear                              transform
104   ``data_taken`` stuck at 1 in the command       Release 2.2's survivor 103 (section 11.2), proved
      decoder                                        on version 4 groups (section 12.6)
110   the first six terms of the fold's ``busy``     Version 3's mutant 107 (section 9), proved with a
      stuck at 0                                     drain guard of version 4 (section 12.6)
====  =============================================  ====================================================

No run catches these mutants, and none is expected to: each is equivalent
at the ports for the reason given.

12.6 Survivors of version 4
---------------------------

The sign-off command's draw on the version 4 RTL leaves five survivors.
Each is covered as the following table states.

====  =============================================  ===============================================
No.   Mutant                                         Covered on version 4 by
====  =============================================  ===============================================
5     ``u_packet.u_dump.mem_active`` never reset     Command group proved apart from the first cycle
                                                     of a reset, fold side by the argument of
                                                     section 3
95    ``u_control.drain_count`` never reset          Proved by induction in
                                                     ``formal_control_shadow_v4`` (section 4.4)
99    ``~epoch_active`` stuck at 0 in the            Proved by induction in ``formal_epoch_v4``
      transform's clear                              (section 4.3)
104   ``data_taken`` stuck at 1 in the command       Proved for the core side of ``u_packet`` as in
      decoder                                        section 11.2
110   the first six terms of the fold's ``busy``     Proved equivalent with the drain guard of
      stuck at 0                                     section 9
====  =============================================  ===============================================

The arguments rest on RTL that version 4 changes little. ``sqm_transform.v``
is that of 2.2. ``sqm_control.v`` differs only in the width and the last
address of the clearing sweep, and ``sqm_dump_sequencer.v`` only in its
13-bit word counts. The drain count of survivor 95 is read only while
draining, and every entry into draining still loads it with 16, which
section 4.4 proves on the version 4 control. The clear
that survivor 99 removes still meets an empty transform, because draining
still ends only after the units have been idle for seven cycles and each
epoch still clears the transform at its start. Neither argument reads the
sweep or the word count, so both carry over unchanged.

``make formal-long`` (formal/long_formal.mk) runs the checks on the
version 4 sources that ``make long-source`` writes into build/long/src,
and writes the setups into build/formal_long. The harness, the reset rule,
the multiclock model, the solver limits and the verdicts are those of
sections 4.1 and 11.2. The target fails when a check ends otherwise than
expected, and an undecided proof always counts as a failure. Two checks
run at once (``FORMAL_LONG_JOBS``), so that no more than four threads are
used when an induction runs its base case and its step as two processes.

Survivor 104 is checked by the five setups of section 11.2.
formal/long_formal.py takes them from formal/lp_formal.py and builds them
on the groups of formal/scopes_lp_v4.v. The groups of 2.2 do not fit
version 4. Their 12-bit word count drops the top bit of the decoder's
13-bit count, so that a fold dump of 4,096 words reaches the dump
sequencer as 0 words, and they leave ``CODE_PHASE_HI`` and
``SIGN_PATTERN`` unconnected and ``CODE_LEN`` at 10 bits. The verdicts of
those setups, which an earlier scratch run gave, therefore did not prove
survivor 104.

Survivor 110 is checked by the guard and the shadow of section 9 on the
groups ``formal_drain_guard_v4`` and ``formal_drain_free_v4`` of
formal/scopes_v4.v, with setups in formal/mutants.py and the cuts of
section 9.1. The groups connect ``fe_negate`` from the code NCO to the
fold, the control's ``scan_en``, ``CODE_PHASE_HI`` and ``SIGN_PATTERN``,
which are free register values, and the 11-bit chip indices, the 10-bit
clearing address and the 11-bit ``CODE_LEN``. The fold takes the core
clock, since the fold unit gate's enable equals the fold's own gate
enable. The version 3 groups fail on version 4 for a reason besides
``fe_negate``. They leave the ``scan_en`` input that the 2.2 clock gates
added to ``sqm_control`` open, so each control's gates get a free input of
their own, and the two register lemmas that fail in the base case of
``mutant107_v3`` are the enables of ``u_gate`` and ``u_count_gate``.

The command group of survivor 5 (``mutant4`` and ``mutant4_after_reset``
of formal/formal.mk) does not run on version 4, nor on 2.2. The decoder
and the dump sequencer have clock gates there, and the group of
formal/scopes.v runs in the single-clock mode, which stops with
``derived clocks are only supported with clk2fflogic``.
``formal_command_v4`` of formal/scopes_v4.v connects both gate clocks to
the core clock, since the packet unit gate is open whenever
``word_load`` is, carries the 13-bit word count and runs in the multiclock
mode. The induction depth is 8, twice that of section 4, since a step is
half a core cycle.

The checks of ``make formal-long`` are given in the following table, with
the figures of one run on the version 4 RTL of commit 3baf528 with two
checks at once. The target took 2 min 29 s and ended with ``formal-long:
PASS``. A step is half a core cycle.

=================================  ========  ====================================  ===========  ==============  ==================================  ========
Check                              Survivor  Kind and group                        Solver       Depth           Verdict                             Time
=================================  ========  ====================================  ===========  ==============  ==================================  ========
``survivor104_packet``             104       miter, ``formal_packet_core``,        smtbmc z3    12-induction    proved                              6 s
                                             write data compared for writes
                                             only, lemmas of section 11.2
``survivor104_decoder``            104       miter, ``formal_decoder``             abc pdr      unbounded       differs in step 1                   2 s
``survivor104_dump``               104       miter, ``formal_packet_core``         abc pdr      unbounded       differs in step 13: raw write       56 s
                                                                                                                data
``survivor104_stuck_low``          none      as ``survivor104_packet``, the        smtbmc z3    12-induction    base case fails in step 11          6 s
                                             condition stuck at 0
``survivor104_stuck_low_outputs``  none      as ``survivor104_stuck_low``,         abc pdr      unbounded       differs in step 13                  33 s
                                             without the lemmas
``drain_guard_v4``                 none      guard, ``formal_drain_guard_v4``      abc pdr      unbounded       proved                              13 s
``mutant110_v4``                   110       shadow, ``formal_drain_free_v4``,     smtbmc z3    4-induction     proved                              2 s
                                             guard assumed, register lemmas
``drain_guard_v4_short``           none      as ``drain_guard_v4``, drain of one   abc pdr,     unbounded,      differs in step 47                  2 s, 7 s
                                             cycle                                 smtbmc z3    then 120 steps
``mutant110_v4_unguarded``         110       shadow, ``formal_drain_free_v4``      abc pdr      unbounded       differs in step 89                  85 s
``mutant5_v4``                     5         miter, ``formal_command_v4``          abc pdr      unbounded       differs in step 49:                 47 s
                                                                                                                ``mem_active`` in the first cycle
                                                                                                                of a reset
``mutant5_v4_after_reset``         5         as ``mutant5_v4``, compared as        smtbmc z3    8-induction     proved                              4 s
                                             ``mutant4_after_reset``
=================================  ========  ====================================  ===========  ==============  ==================================  ========

Every check gives the verdict that its setup gave on 1.0, 2.2 or
version 3. Survivor 104 equals the design at the outputs of the core side
of ``u_packet``, and survivor 110 changes no output, since the guard holds
in the design. In ``mutant110_v4_unguarded`` the fold is busy while the
design's control drains with ``drain_count`` at 0, and the shadow control
settles and goes idle while the design still drains. In ``drain_guard_v4_short`` the model
checker found the counterexample in 2 s, but its replay stopped on
``dump_active``, an input that the model had dropped, so the bounded check
gives the trace, as in section 9.2. The times of the slower checks vary
with the load. In a run with four checks at once, ``mutant5_v4`` took
133 s and ``mutant110_v4_unguarded`` 121 s.

The setups of formal/formal.mk that cover survivors 5 and 99 were also run
once on the version 4 RTL with ``formal/mutants.py --rtl
build/long/src/rtl``, four at once. Their verdicts are given in the
following table.

=======================  ========  ==============================================  ==========
Setup                    Survivor  Verdict                                         Time
=======================  ========  ==============================================  ==========
``mutant4``              5         error, the group needs the multiclock mode      1 s
``mutant4_after_reset``  5         error, as ``mutant4``                           1 s
``mutant4_fold``         5         differs in step 3, as in section 4.2            9 s
``mutant97``             99        undecided, bounded check passes 80 steps        602 s, 264 s
=======================  ========  ==============================================  ==========

``mutant4_fold`` runs the group of formal/scopes.v, with the 512-word
wrappers, bank addresses cut to 9 bits and ``accum_ended`` and
``fe_negate`` open, so it only shows the request that the SRAM pin
registers carry out in the reset. The 1,024-word wrapper has the same pin
registers, so the argument of section 3 stands for the fold side of
survivor 5. ``mutant97`` leaves the control's ``scan_en`` and
``accum_closing`` and the code NCO's new inputs open, which only adds
behaviour, and its 10-bit ``CODE_LEN`` holds the code below 1,024 chips.
As in 1.0 it reaches too few cycles for a snapshot. Survivor 99 is proved
instead with a group of version 4 (section 4.3). The four setups are not part of ``make formal-long``.
The first two are replaced there by ``mutant5_v4`` and
``mutant5_v4_after_reset``, and ``mutant97`` cannot be decided within the
limit.

The following was not run or stays open:

- A fold group of version 4 for survivor 5, which needs a cut model of the
  1024x64 macro.
- A proof of the step of survivor 104 that section 11.2 leaves to the
  argument of section 3, that no unit uses ``mem_write_data`` while
  ``mem_write`` is 0. ``make survivor104-probe`` checks it in the eighteen
  runs of version 4, as ``make survivor103-probe`` does for 2.2, and fails
  on the decoder that takes a ``DUMP`` during an epoch (1,321 violations in
  ``stop_cases``).
- The sign-off command was not run again, so the five mutants stay among
  its survivors. None of these checks runs in CI.

12.7 Epoch at the B1I rate
--------------------------

``make long-b1i-epoch`` (long/b1i.mk) folds 26 periods of a 2,046-chip
code at the B1I rate on the version 4 RTL. Its sources are those of
build/long/src with long/patches/03_b1i_epoch_bench.patch, in a copy of
their own (build/long_b1i/src). The patch adds the run ``b1i_epoch`` to
the bench and its case to tests/gen_cases.py, whose other case files stay
byte-equal. ``python3 tests/gen_cases.py b1i_epoch`` writes the sample
stream (stream_b1i.hex, 3,125,000 cycles, 28 MB) and the case at build
time, and neither is committed. The simulator then runs ``b1i_epoch``,
and the target passes only when the simulation exits with 0 and its last
line is ``BENCH PASS``. The target is not part of CI.

The stream holds noise of 20 LSB rms in I and in Q everywhere and, from
valid cycle 2,000 on, a code of amplitude 6 under a carrier of +5 kHz.
The code is a 2,047-chip maximal sequence cut to 2,046 chips, and its
chips follow the block's code NCO. Each period from the epoch's first
code wrap on carries one chip of the Neumann-Hoffman code, starting with
its first. The settings of the epoch are given in the following table.

========================================  ======================================================
Register                                  Value
========================================  ======================================================
``CODE_RATE_LO``, ``CODE_RATE_HI``        0x8BAC_710D, 0 (120,000 cycles a period)
``CODE_LEN``                              2,046
``CODE_PHASE_HI``, ``CODE_PHASE``         1, chip 1,016 and fraction 0 (start chip 2,040)
``CARR_FREQ``, ``CARR_PHASE``             0x0001_5D86, 0x2000_0000
``PERIODS``                               26
``SIGN_PATTERN``                          0x7_2B20
``START_COUNT``                           2,000, with ``AT_COUNT``
========================================  ======================================================

The pattern wraps after period 19, but its bits 0 to 4 are 0, so periods
20 to 24 fold the same whether the sign register turns or fills with
zeros. Period 25 takes bit 5, the first 1, so 26 periods are the fewest
in which the wrap shows. A copy of the RTL whose sign register in
``sqm_code_nco.v`` shifts in zeros in place of turning was run once on
this case. It fails ``b1i_epoch`` with 4,092 of 4,096 fold words
different and ``signs_coherent`` with 125, while ``signs_long``, whose
22 periods end at bit 1, passes on it. That copy is not part of the
targets.

The bench compares ``STATUS``, ``EPOCH_START``, ``EPOCH_PERIODS`` and
``EPOCH_FRAMES`` after the epoch, the dumps of the fold (4,096 words),
both eye lanes (512 words each), the Welch sums (1,024 words) and the
snapshot (512 words) with the case, and reads ``SIGN_PATTERN`` back. The
generator asserts on the model that the coherent fold correlates
positively with the code, that the fold with the opposite pattern is the
exact negation of the coherent one in every bin, and that the fold with
the pattern at 0 correlates at the signal's sign sum over 26 periods
(8/26) of the coherent one, within 0.02. The eye and Welch sums must be
equal for the three patterns. The folds with the pattern at 0 and with
the opposite pattern are computed in the model alone, to keep the target
short, so only the coherent pattern is simulated at the B1I rate.

The figures of one run from an empty build folder at commit 1176e19 are
given in the following table.

===============================================  ==========================================
Quantity                                         Figure
===============================================  ==========================================
Cycles from ``EPOCH_START`` to the end of        3,120,352 (352 aligning, 26 x 120,000)
accumulation (model)
Core cycles from armed to the poll that reads    3,124,989
idle (50 us between polls)
Simulated time                                   26,142,539 ns
``EPOCH_PERIODS``, ``EPOCH_FRAMES``, ``STATUS``  26, 831, 0x0000_0000, equal to the model
Compared words                                   6,656, every one equal to the model
Correlation, coherent pattern                    298,345,432
Correlation, pattern 0 (model)                   91,574,872, 0.3069 of the coherent (8/26
                                                 is 0.3077)
Correlation, opposite pattern (model)            -298,345,432
Wall time of ``make long-b1i-epoch``             1 min 36 s (generator 41 s, simulation
                                                 54 s)
Wall time of ``make test-long-b1i-epoch``        1 min 3 s
===============================================  ==========================================

The generator runs four processes for the stream and four for the model,
and the simulation four threads after it.

``make test-long-b1i-epoch`` runs ``b1i_epoch`` on a copy whose register
file stores ``SIGN_PATTERN`` as 0 while the case keeps 0x7_2B20. The run
must fail, and the first failure must be the fold dump. The run at commit
1176e19 printed::

    BENCH FAIL DUMP fold: 4092 of 4096 words differ, first word 0 reads 000091da, expected 000263b6 (at 26108269 ns)

The four equal words are bins 2,046 and 2,047, which the code does not
reach. The run also fails the read of ``SIGN_PATTERN`` after the epoch.

``b1i_epoch`` does not check the following:

- The folds with the pattern at 0 and with the opposite pattern at the
  B1I rate in the RTL.
- A pattern that starts at a Neumann-Hoffman chip other than the first,
  a ``STOP``, a rate change or a gap in ``smp_valid`` during the epoch.
- The sign-off command's build of the bench. A lint of the patched bench
  by Verilator gives the same 48 warnings as that of build/long/src, but
  the run was not made there.

12.8 Not checked
----------------

- The B1I-rate epoch of section 12.7 in CI, with other seeds, and with
  the pattern at 0 or opposite in the RTL.
- ``at_count_lead`` at a transfer that coincides with a core edge, where
  the synchronizer's resolution decides.
- The version 4 runs from random and all-ones start states, and on the
  netlists.
