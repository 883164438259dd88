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
control logic, and needs 85% and 70% of them caught. In the whole run 006
(commit 0557a4a) it caught 28 of 30 and 17 of 20. Mutant 22 (the core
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
4     ``u_dump.mem_active`` is never reset              During a core reset the flop's input is 0, and
                                                        the internal reset covers at least two core
                                                        edges, so the flop is 0 before the reset ends.
                                                        Until then it only opens one more gated SRAM
                                                        edge with every request input at 0.
28    ``hold1_valid`` left out of the fold's ``busy``   It is the only busy term for at most two cycles,
                                                        while the drain needs seven idle cycles in a
                                                        row, so the drain never ends early.
94    ``u_control.drain_count`` is never reset          It is read only while draining, and every entry
                                                        into draining loads it with 16. Outside draining
                                                        the settle count is forced to 0 whatever it
                                                        holds.
97    the transform's ``clear`` on ``~epoch_active``    An epoch leaves draining only after the
      stuck at 0                                        transform has been idle for seven cycles, and
                                                        each new epoch clears it at its start, so that
                                                        clear always meets an empty transform.
101   the decoder's ``data_taken`` stuck at 1           ``data`` is read only in the first execute cycle,
                                                        which no memory access holds, and a fabric reset
                                                        in that cycle drops the command.
====  ================================================  ==================================================

The arguments for mutants 4, 28, 97 and 101 were checked with monitors
inside the RTL over all twelve runs in a scratch copy of the bench. The
monitors found no counterexample, which supports the arguments but does
not prove them.

4. Known limits
===============

- The two-port SRAM model of the kit does not model a read and a write of
  one address in the same cycle, so the bench cannot see that hazard. It
  rests on the assertions in the RTL.
- The project's four-state check runs on the final netlist from X, with
  idle inputs, and requires every output bit to be known after reset. It
  shows no unknown output in that state only, not under traffic.
