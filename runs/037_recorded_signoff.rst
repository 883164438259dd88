.. ===========================================================================
.. 037_recorded_signoff.rst   Recorded sign-off of seven releases
.. ===========================================================================

=========================================================
Runs 037 and 038: seven releases signed off, 3.0 released
=========================================================

1. Result
=========

Run 037 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit cdcdabc, placed beside the working copy so that the sign-off command
found the locked files and compared them, with an empty build folder. It
rebuilt every release from the committed files and ended with rc 0 after
124 minutes (``real 123m56s``). Each sign-off run gave the following
verdict line::

    SIGNOFF PASS batten_sqm: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm-eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS batten_sqm_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm_compact-eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS batten_sqm_compact-lp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm_fast: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS batten_sqm_long: 30 passed; not applicable: frozen, levels, faults, record

The ``lock`` check passed in every run (3 of 3 items). ``record`` is not
applicable in a run with ``--record``, which writes the configuration's
rows into ``runs/signoff.csv``. The rows of the six earlier releases came
out equal to those already committed, and the 17 rows of
``batten_sqm_long`` are new. The figures of 3.0 are those of run 035::

    figures: bench_frame_cycles=3752 synth_cells=28860 die_area_um2=2.8579e+06 power_mw=52.506 period_ns=8.333 setup_slack_ns=0.39894 hold_slack_ns=0.063034 die_aspect=1.3998

``make signoff`` passes only when every own check of every release passes
and each failing case fails. The three lines (1.0 and ECO 1, 2.0 and
ECO 2, 2.2, 2.3 and 3.0) each ended with status 0, among them
``formal-long``, ``formal-lp-gates``, ``formal-mutants-v3``,
``formal-survivor103``, ``survivor103-probe`` and ``survivor104-probe``
with ``PASS``, and the read-in check of the 3.0 views at a top of two
blocks within 0.1 ns of sign-off.

2. Rebuilt layouts
==================

``scripts/compare_builds.py`` compared the final DEF, netlist and SPEF of
run 037 byte for byte, and its GDS by content, with the reference builds
that are given in the following table.

=========================================  ======================  ========================
Layouts                                    Reference               Result
=========================================  ======================  ========================
1.0, ECO 1, 2.0, ECO 2, 2.2, 2.3           run 031                 0 of 24 files differ
3.0                                        run 034 (as in 035)     0 of 4 files differ
=========================================  ======================  ========================

The 3.0 flow changes, which only 3.0's settings file switches on, therefore
left every earlier layout as run 031 built it.

3. Release run
==============

Run 038 is ``signoff run signoff/batten_sqm_long.toml --release --out
build/signoff/long_release -j 8`` on run 037's build. It took 20 minutes
and passed with nothing open::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 141 s
    PASS  slack        39 of 39 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 912 s
    PASS  mutants      2 of 2 items passed, 1185 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS batten_sqm_long: 31 passed; not applicable: frozen, levels, faults

4. Not checked
==============

The release run's own notes repeat what the README lists as open. DRC ran
the kit's main deck, without the extra rules, which are left out for a
design of over 10,000 cells, and without the density rules, and the SRAM
macros are black boxes in DRC and LVS. The ``rtl`` check settles 223 of
19,907 compare points by 20,000 random cycles, not by proof, and compares
with ``scan_en`` at 0. The mutant survivors 5, 95, 99, 104 and 110 stay
among the command's survivors (``doc/verification.rst``, section 12.6).
