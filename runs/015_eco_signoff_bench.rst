.. ===========================================================================
.. 015_eco_signoff_bench.rst   Sign-off of 1.1 with the exact one-period case
.. ===========================================================================

===============================================================
Runs 015 and 016: sign-off and release of 1.1, bench made exact
===============================================================

1. Cause
========

The version 2 bench of runs 013 and 014 accepted either outcome for a
``STOP`` in an epoch of one period with E on the 9th ``core_clk`` edge
after the ``STOP``'s transfer. The decode then falls on E - 1 or E, where
``STATE`` reads aligning in both cases, so only the aligning outcome
(``INCOMPLETE``, the epoch ended at once) is correct there, and the spread
of the synchronizer allows no other. Commit 0880a0b makes the bench
require that outcome. A copy of the bench that expected ``STOP_PENDING``
there failed ``stop_cases`` with::

    BENCH FAIL one period, E on edge 9 after the STOP: STATUS 00000800, expected 00001000 as for a STOP while aligning

The RTL, the layout scripts and the 1.0 sources are unchanged, so only the
checks that run the bench could change.

2. Result
=========

Run 015 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 0880a0b with an empty build folder, alone on the machine. It gave::

    SIGNOFF PASS batten_sqm: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm-eco1: 31 passed; not applicable: levels, faults, record

Every own check passed on both layouts and each failed on its bad input.
make ended with status 0 after 44 min 36 s. The figures written to
``runs/signoff.csv`` are equal, row for row, to those of run 013 for both
configurations, and the 1.0 rows to those of run 010. Coverage and the
mutants came out as in run 013: 99.7% of lines and 98.7% of branches on
both, 28 of 30 and 18 of 20 on 1.0 (survivors 4, 28, 97 and 101), and 29
of 30 and 17 of 20 on 1.1 (survivors 5, 94, 97 and 101). Records 013 and
012 give the netlist difference, the frozen figures, the timing before and
after and the other figures, which run 015 repeated exactly.

Run 016 is ``signoff run signoff/batten_sqm_eco1.toml --release`` on the
build of run 015 in the same clone. It took 11 min 10 s and gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS batten_sqm-eco1: 32 passed; not applicable: levels, faults

Its mutant check caught 29 of 30 and 17 of 20, with the survivors 5, 94,
97 and 101, as in run 015.

3. Not checked
==============

As in record 013, section 7.
