.. ===========================================================================
.. 039_signoff_documents.rst   Sign-off after the waiver reasons changed
.. ===========================================================================

==========================================================================
Runs 039 to 041: seven releases signed off again, formal-long mended
==========================================================================

1. Why the runs were made
=========================

Commit 7f1b913 rewrote two waiver reasons in all seven sign-off
configurations (the shift-mode reset crossing and the FIFO word crossing)
and corrected the interface, the specification, the integration notes and
the review table. No RTL, constraint, flow or layout file changed. The
configurations that the sign-off command reads had changed, so every
release was signed off again from a clean checkout.

2. Run 039
==========

Run 039 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 21183bc, placed beside the working copy so that the locked files
were compared, with an empty build folder. All seven sign-off runs gave
``SIGNOFF PASS`` with the same item counts as run 037, and the rows that
they recorded in ``runs/signoff.csv`` came out equal to the committed
ones. The run still ended with rc 2 after 92 minutes, since ``make
long-checks`` failed in ``formal-long``::

    mutants.py: mutant5_v4: yosys failed, see build/formal_long/mutant5_v4/model.log
    formal/scopes_v4.v:796:8: error: duplicate definition of 'formal_control_shadow_v4' [-Wduplicate-definition]

The proof of mutant 94 (commit 87bdf27) had added the groups
``formal_control_shadow_lp`` and ``formal_control_shadow_v4`` to the
scope files that the miter setups read. The mutant copy of a miter setup
renames only the groups that it knew of, so ``mutant5_v4`` read the new
group twice. ``formal-long`` runs in ``long-checks`` and so in ``make
signoff``, but not in CI, and no ``make signoff`` had run since that
commit. Commit c8ca1c0 renames the shadow groups in the mutant copy too.
In the run 039 tree with that change, ``make formal-long`` passed its 11
setups as expected in 2 minutes, and ``formal-mutants-v3``,
``formal-mutant94`` and ``formal-mutant97`` passed in the working copy.
Commit d0fc127 adds ``formal-long`` to CI's version 4 line.

3. Run 040
==========

Run 040 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit d0fc127, placed beside the working copy, with an empty build
folder. It ended with rc 0 after 101 minutes (``real 100m47s``); CI ran
beside it for its first 8 minutes. Each sign-off run gave the following
verdict line::

    SIGNOFF PASS batten_sqm: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm-eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS batten_sqm_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm_compact-eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS batten_sqm_compact-lp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm_fast: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm_long: 30 passed; not applicable: frozen, levels, faults, record

``lock`` passed in every run: 3 of 3 items (files, pending, limits) for
1.0, 2.0, 2.3 and 3.0, and 2 of 2 (files, pending) for ECO 1, ECO 2 and
2.2, whose names have no locked limits file of their own. Record 037 gave
3 of 3 for every run; its logs are not on this machine, so that figure
was not read again. ``runs/signoff.csv`` came out of the recording
unchanged, so every recorded figure equals the committed row, which is
run 037's. The 3.0 line, for example::

    figures: bench_frame_cycles=3752 ... power_mw=52.506 period_ns=8.333 setup_slack_ns=0.39894 hold_slack_ns=0.063034 ... die_aspect=1.3998

The three lines of own checks ended with status 0, ``formal-long`` with
``PASS``. ``scripts/compare_builds.py`` found the final DEF, netlist and
SPEF of all seven layouts byte-equal to run 039's, and the GDS equal in
content (0 of 28 files differ). The builds of run 037 are not on this
machine, so the layouts were not compared with it; the ``rebuilt`` check
of every run found the committed views equal to the built ones.

4. Run 041
==========

Run 041 is ``signoff run signoff/batten_sqm_long.toml --release --out
build/signoff/long_release -j 8`` on run 040's build. It took 17 minutes
and passed with nothing open::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    7 of 7 items passed, 88 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  slack        39 of 39 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 1024 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS batten_sqm_long: 31 passed; not applicable: frozen, levels, faults

The crossing check takes the new waiver reasons as it took the old ones.
Its notes say that the shift-mode crossing from the reset ports is
listed with a reason and not verified (``other/core_rst_n``), and that
mode shift was not searched; the reason now names the condition that the
chip holds both reset ports at 1 in shift mode.

5. Not checked
==============

The two runs check what every recorded sign-off checks, and nothing is
open in them. What the README lists as open stays open. ``make
formal-mutants`` (the proofs of 1.0) still fails on ``mutant97``, which
stays undecided there as before and is not part of ``make signoff``.
