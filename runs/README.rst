.. ===========================================================================
.. README.rst   Layout and sign-off runs of Batten-SQM
.. ===========================================================================

=====================
Batten-SQM runs
=====================

1. Runs
=======

Each run that decided something has a record of its own in this folder.
The runs are listed in the following table. WNS and TNS are the core_clk
setup figures at the slow corner in function mode, hold is the worst hold
slack over both corners and both modes where they were timed, overflow is
that of the last global route, and area is the design area that the
layout tool reports (cells and SRAMs, without fill).

====  ============================  ===============  ===========  ==========  ============  =========  =====  ====================
Run   Layout                        Stage reached    WNS (ns)     TNS (ns)    Hold (ns)     Overflow   DRC    Area (um2)
====  ============================  ===============  ===========  ==========  ============  =========  =====  ====================
001   ``scan_en`` at 5 ns           placement        -0.984       -46.7       not timed     not run    --     not recorded
001   ``scan_en`` at 0 ns           placement        +0.333       0           not timed     not run    --     not recorded
001   latest RTL                    placement        +0.470       0           not timed     not run    --     1,637,669 (57 %)
002   first route, 8 threads        detailed route   +1.065       0           +0.065        2 tracks   0      1,676,110 (59 %)
002   first route, 4 threads        detailed route   +1.016       0           +0.063        1 track    0      1,676,823 (59 %)
003   sign-off of 002, 4 threads    sign-off, cut    +0.919       0           -0.297        1 track    --     1,676,823 (59 %)
004   shift hold, SRAM lead         detailed route   +0.958       0           +0.060        0          0      1,679,013 (59 %)
004   the same, signed off in part  sign-off, part   +0.891       0           +0.043        0          --     1,679,013 (59 %)
005   whole sign-off of 004         sign-off, whole  +0.891       0           +0.043        0          0      1,679,013 (59 %)
006   whole sign-off, empty list    sign-off, PASS   +0.891       0           +0.043        0          0      1,679,013 (59 %)
007   front end in west column      detailed route   +1.141       0           +0.051        0          0      1,675,833 (59 %)
007   the same, signed off in part  sign-off, part   +1.148       0           +0.032        0          --     1,675,833 (59 %)
008   trial of the closure changes  sign-off, whole  +1.122       0           +0.048        0          0      not recorded
009   branches balanced             sign-off, whole  +1.122       0           +0.038        0          0      1,677,850 (59 %)
010   clean checkout, recorded      sign-off, PASS   +1.122       0           +0.038        0          0      1,677,850 (59 %)
011   release bars on 010's build   release, PASS    +1.122       0           +0.038        0          0      1,677,850 (59 %)
012   ECO trials on 010's build     detailed route   +1.114       0           +0.054        0          0      not recorded
013   1.0 again, clean checkout     sign-off, PASS   +1.122       0           +0.038        0          0      1,677,850 (59 %)
013   ECO 1 on 013's 1.0 database   sign-off, PASS   +1.094       0           +0.038        0          0      1,678,217 (59 %)
014   release bars on 013's ECO     release, PASS    +1.094       0           +0.038        0          0      1,678,217 (59 %)
015   1.0 and ECO 1, exact bench    sign-off, PASS   +1.094       0           +0.038        0          0      1,678,217 (59 %)
016   release bars on 015's ECO     release, PASS    +1.094       0           +0.038        0          0      1,678,217 (59 %)
017   compact, arrangement B        global route     -0.116       -0.116      not timed     0          --     1,644,179 (70 %)
017   compact, arrangement D        global route     +0.427       0           not timed     0          --     1,642,996 (70 %)
017   compact D, whole flow         detailed route   +1.128       0           +0.070        0          0      1,684,117 (72 %)
018   compact, working build        sign-off, PASS   +1.138       0           +0.057        0          0      1,684,117 (72 %)
018   release bars on 018's build   release, PASS    +1.138       0           +0.057        0          0      1,684,117 (72 %)
019   1.0 again, clean checkout     sign-off, PASS   +1.122       0           +0.038        0          0      1,677,850 (59 %)
019   ECO 1 on 019's 1.0 database   sign-off, PASS   +1.094       0           +0.038        0          0      1,678,217 (59 %)
019   compact, clean checkout       sign-off, PASS   +1.138       0           +0.057        0          0      1,684,117 (72 %)
020   release bars, compact 019     release, PASS    +1.138       0           +0.057        0          0      1,684,117 (72 %)
021   ECO 2, working build          sign-off, FAIL   +1.104       0           +0.057        0          0      1,684,117 (72 %)
022   1.0 again, clean checkout     sign-off, PASS   +1.122       0           +0.038        0          0      1,677,850 (59 %)
022   ECO 1 on 022's 1.0 database   sign-off, PASS   +1.094       0           +0.038        0          0      1,678,217 (59 %)
022   compact, clean checkout       sign-off, PASS   +1.138       0           +0.057        0          0      1,684,117 (72 %)
022   ECO 2 on 022's compact        sign-off, PASS   +1.104       0           +0.057        0          0      1,684,117 (72 %)
023   release bars, ECO 2 of 022    release, PASS    +1.104       0           +0.057        0          0      1,684,117 (72 %)
024   2.1 power by unit, 022's      power only       +1.104       0           +0.057        --         --     1,684,117 (72 %)
025   2.2 trial t1, working build   sign-off, FAIL   +1.164       0           +0.076        1 track    0      1,681,818 (72 %)
025   2.2 trial t5, working build   sign-off, FAIL   +1.067       0           +0.056        1 track    0      1,680,467 (72 %)
026   1.0 again, clean checkout     sign-off, PASS   +1.122       0           +0.038        0          0      1,677,850 (59 %)
026   ECO 1 on 026's 1.0 database   sign-off, PASS   +1.094       0           +0.038        0          0      1,678,217 (59 %)
026   compact, clean checkout       sign-off, PASS   +1.138       0           +0.057        0          0      1,684,117 (72 %)
026   ECO 2 on 026's compact        sign-off, PASS   +1.104       0           +0.057        0          0      1,684,117 (72 %)
026   2.2, clean checkout           sign-off, PASS   +1.067       0           +0.056        1 track    0      1,680,467 (72 %)
027   release bars, 2.2 of 026      release, PASS    +1.067       0           +0.056        1 track    0      1,680,467 (72 %)
028   2.2 of 026 at 7.407 ns        timing only      +0.132       0           --            --         --     1,680,467 (72 %)
029   2.3, working build            sign-off, FAIL   +0.224       0           +0.042        1 track    0      1,681,938 (72 %)
030   all six, side by side         make, FAIL       +0.224       0           +0.042        1 track    0      1,681,938 (72 %)
031   1.0 again, clean checkout     sign-off, PASS   +1.122       0           +0.038        0          0      1,677,850 (59 %)
031   ECO 1 on 031's 1.0 database   sign-off, PASS   +1.094       0           +0.038        0          0      1,678,217 (59 %)
031   compact, clean checkout       sign-off, PASS   +1.138       0           +0.057        0          0      1,684,117 (72 %)
031   ECO 2 on 031's compact        sign-off, PASS   +1.104       0           +0.057        0          0      1,684,117 (72 %)
031   2.2, clean checkout           sign-off, PASS   +1.067       0           +0.056        1 track    0      1,680,467 (72 %)
031   2.3, clean checkout           sign-off, PASS   +0.224       0           +0.042        1 track    0      1,681,938 (72 %)
032   release bars, 2.3 of 031      release, PASS    +0.224       0           +0.042        1 track    0      1,681,938 (72 %)
033   3.0, arrangement F            global route     +0.086       0           not timed     0          --     1,876,596 (69 %)
033   3.0, arrangement E            global route     -0.697       -0.697      not timed     5 tracks   --     1,878,539 (69 %)
033   3.0, arrangement D            global route     -0.166       -1.730      not timed     2 tracks   --     1,878,594 (69 %)
034   3.0 F, whole flow, trial      sign-off, FAIL   +0.399       0           +0.063        1 track    0      1,918,529 (71 %)
035   3.0, working build            sign-off, FAIL   +0.399       0           +0.063        1 track    0      1,918,529 (71 %)
036   all seven, trial in a clone   make, PASS       +0.399       0           +0.063        1 track    0      1,918,529 (71 %)
037   1.0 again, clean checkout     sign-off, PASS   +1.122       0           +0.038        0          0      1,677,850 (59 %)
037   ECO 1 on 037's 1.0 database   sign-off, PASS   +1.094       0           +0.038        0          0      1,678,217 (59 %)
037   compact, clean checkout       sign-off, PASS   +1.138       0           +0.057        0          0      1,684,117 (72 %)
037   ECO 2 on 037's compact        sign-off, PASS   +1.104       0           +0.057        0          0      1,684,117 (72 %)
037   2.2, clean checkout           sign-off, PASS   +1.067       0           +0.056        1 track    0      1,680,467 (72 %)
037   2.3, clean checkout           sign-off, PASS   +0.224       0           +0.042        1 track    0      1,681,938 (72 %)
037   3.0, clean checkout           sign-off, PASS   +0.399       0           +0.063        1 track    0      1,918,529 (71 %)
038   release bars, 3.0 of 037      release, PASS    +0.399       0           +0.063        1 track    0      1,918,529 (71 %)
039   all seven, clean checkout     sign-off, PASS   as 037       as 037      as 037        not read   0      not read
040   all seven, clean checkout     sign-off, PASS   as 037       as 037      as 037        not read   0      not read
041   release bars, 3.0 of 040      release, PASS    +0.399       0           +0.063        not read   0      not read
====  ============================  ===============  ===========  ==========  ============  =========  =====  ====================

Runs 033 to 035 are the first runs of release 3.0. Run 033 compares three
arrangements of the new outline at legal placement (ideal clocks) and
global route, from one synthesis of version 4 (record 033). Run 034 is
the whole flow of arrangement F with a trial sign-off, which failed
``rebuilt`` and ``record`` alone, since views/3.0 and the configuration's
row did not exist yet (record 034). Run 035 is ``make long-signoff`` on
the working build with the twelve bench entries of version 4 and the
committed views: 30 checks passed and ``record`` failed, since the run was
not recorded (record 035). Run 036 was a trial of the clean-checkout
``make signoff SIGNOFF_FLAGS=--record`` of all seven releases, on a clone
of commit 3cda9b2 made late in the session in a folder outside the work
tree, so the sign-off command found no locked files to compare and marked
``lock`` not applicable. It ended with rc 0 after 125 minutes, with
``SIGNOFF PASS`` for all seven configurations (29 or 30 checks passed
each) and every own check passing. Its 1.0 to 2.3 layouts equal run 031's
and its 3.0 layout equals run 034's, file for file
(scripts/compare_builds.py). ``signoff run signoff/batten_sqm_long.toml
--release`` on its build then gave ``SIGNOFF PASS`` (30 passed, record 19
of 19, lock not applicable). Its figures were not committed.

Run 037 is the recorded ``make signoff SIGNOFF_FLAGS=--record`` of all
seven releases on a clean clone of commit cdcdabc beside the working copy,
where the lock was compared, and run 038 applies the release bars to the
3.0 configuration on its build (record 037). All seven sign-off runs gave
``SIGNOFF PASS``, the make ended with rc 0 after 124 minutes, and the
release run passed 31 checks with record 19 of 19. The 1.0 to 2.3 layouts
of run 037 equal run 031's and its 3.0 layout equals run 034's, file for
file (scripts/compare_builds.py).

Runs 028 to 031 make release 2.3. Run 028 times run 026's final 2.2
layout at 7.407 ns with 2.3's constraints and counts the failing and near
endpoints by class, with the project's own timer (record 028). Run 029 is
the first 2.3 layout on the working build, with a whole sign-off that
failed ``rebuilt`` and ``record`` alone, since views/2.3 and the
configuration's rows did not exist yet, and every own check
(record 029). Run 030 was the first ``make signoff`` from a clean
checkout (commit a1ea386) to build three lines of releases side by side.
All six sign-off runs ended in ``SIGNOFF PASS``, but the make failed,
since under the parallel make the read-in check's failing cases of ECO 1
and ECO 2 ran before the read-in check itself (review S7). Its layouts
equal run 026's and run 029's file for file. Run 031 is the same
``make signoff`` on commit 3a5c6b0, which runs each release serially, and
run 032 applies the release bars to the 2.3 configuration on its build.
The 1.0 to 2.2 layouts of run 031 equal run 026's, and its 2.3 layout
equals run 029's, file for file (scripts/compare_builds.py). Run 031 took
104 minutes.

Runs 024 to 027 make release 2.2. Run 024 measures 2.1's power by group
and unit on run 022's layout (record 024). Run 025 is the trial layouts
t1 to t5 of 2.2 on the working build, with whole sign-offs of t1 and t5,
which failed ``record`` alone at t5, since ``runs/signoff.csv`` had no row
of the new configuration, and ``constrained`` too at t1 (record 025). Run
026 is one ``make signoff`` from a clean checkout that signs off 1.0,
ECO 1, 2.0, ECO 2 and 2.2, and run 027 applies the release bars to the
2.2 configuration on its build. The 1.0, 1.1, 2.0 and 2.1 layouts of run
026 equal those of run 022 file for file.

Runs 017 to 020 lay out and sign off the compact derivative (release
2.0). Run 017 compared two macro arrangements at placement and global
route (placed slack, with ideal clocks; the overflow of the probe's global
route) and took the chosen one through the whole flow, run 018 signed it
off on the working build, run 019 is one ``make signoff`` from a clean
checkout that signs off 1.0, ECO 1 and the compact layout, and run 020
applies the release bars to the compact configuration on its build. The
1.0 and 1.1 layouts of run 019 equal those of run 015 file for file.

Runs 012 to 014 make and sign off ECO 1 (release 1.1). Run 012 is the set
of trial layouts from which the ECO's method and targets were fixed, run
013 is one ``make signoff`` from a clean checkout that signs off 1.0 again
and then the ECO layout, and run 014 applies the release bars to the ECO
configuration on the build of run 013. Runs 015 and 016 repeat them on
commit 0880a0b, after the version 2 bench was made exact in one case.
The 1.0 figures of runs 013 and 015 equal those of run 010, and the ECO
figures of run 015 equal those of run 013.

Runs 007 to 011 close the items of the closure review of run 006
(doc/design_review.rst, section 3). Run 007 placed the front end in the
west column (C1), the whole trials 008 and 009 judged the changes of items
C2 to C4 and found two more faults, run 010 signed the layout off from a
clean checkout with the records that item C5 asks for, and run 011 applied
the release bars.

The overflow of run 002 is against the adjusted capacity of the global
router, on gcell edges that still had free tracks. The DRC column of the
flow's runs is the router's own count, and that of a sign-off run is the
kit's deck. Run 003 was cut by its time limit before the deck, run 004 was
judged by ``--only`` on timing, crossings and the electrical checks, and
run 005 was the first whole run to reach its verdict. Run 006 gave
``SIGNOFF PASS``, and so did run 010 after the closure review, from a clean
checkout. Run 011 applied the release bars to the build of run 010.

2. Records
==========

The records are listed in the following table.

==================================  ==================================================
Record                              Subject
==================================  ==================================================
``001_placement_scan_enable.rst``   scan enable budget at the first placement
``002_first_route.rst``             clock tree, SRAM clock pins and the first route
``003_first_signoff.rst``           the first whole sign-off run
``004_shift_and_lead.rst``          shift-mode hold, scan chain ends, SRAM clock lead
``005_whole_signoff.rst``           the first complete whole sign-off run
``006_signoff_pass.rst``            the whole sign-off run that passed
``007_frontend_column.rst``         front end placed in the west column
``008_closure_trials.rst``          whole trial runs 008 and 009 after the closure changes
``010_release_signoff.rst``         the recorded sign-off (run 010) and release 1.0 (run 011)
``012_eco_estimate.rst``            size and targets of ECO 1, and its trial layouts
``013_eco_signoff.rst``             the recorded sign-off of 1.0 and 1.1 (run 013) and release 1.1 (run 014)
``015_eco_signoff_bench.rst``       runs 015 and 016, after the bench change
``017_compact_floorplan.rst``       the compact floorplan: plan, two arrangements compared, first layout
``018_compact_signoff.rst``         closure of the compact layout, runs 018 to 020, figures against 1.1
``021_eco2_change_list.rst``        ECO 2's change list, spares, estimates and route goal, before the first route
``022_eco2_signoff.rst``            ECO 2's route, frozen figures, masks, runs 021 to 023, figures against 2.0
``024_power_analysis.rst``          2.1's standard-cell power by group and unit, the changes chosen for 2.2
``025_lp_signoff.rst``              2.2's trial layouts, power by group and unit, closure, runs 025 to 027
``028_fast_timing_before.rst``      2.2 timed at 135 MHz by class, the changes named before the first 2.3 layout
``029_fast_signoff.rst``            2.3's layout, closure by class, tree, hold buffers, power at 135 MHz, runs 029 to 032
``033_long_floorplan.rst``          3.0's outline and three arrangements at placement and global route
``034_long_first_layout.rst``       3.0's first layout: fold read paths, tree leads and levels, the trial sign-off
``035_long_signoff.rst``            3.0's sign-off on the working build, timing by class, hold buffers, power beside 2.2
``037_recorded_signoff.rst``        the recorded sign-off of seven releases (run 037) and release 3.0 (run 038)
``039_signoff_documents.rst``       seven releases signed off again after the waiver reasons changed (runs 039 to 041)
==================================  ==================================================

The figures of each complete sign-off run are kept in ``signoff.csv``,
which the sign-off command writes. The file now holds those of run 037 for
all seven configurations, which runs 039 and 040 recorded again unchanged
("as 037" in the table above: the recorded setup, hold and other
figures are equal). The rows of 1.0 to 2.3 are equal to those of run
031, those of 1.0 to 2.1 to those of runs 022 and 026, and the 2.2 rows to
those of run 026. The release runs 016, 020, 023, 027, 032 and 038 matched
the rows of their configurations. Runs 021, 025, 029, 034 and 035 failed
``record``, since ``signoff.csv`` had no row of the new configuration
yet.
