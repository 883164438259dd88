# Batten-SQM

Batten-SQM is the chip-domain and spectral analyzer of a GNSS
signal-quality monitor for GPS, GLONASS and SBAS L1 signals, and in
release 3.0 for BeiDou B1I too. It takes two
complex 8-bit samples a cycle from the front end at 120 MHz (135 MHz in
release 2.3), removes the carrier, folds the samples onto the chips of the
spreading code, collects eye statistics over the chip, and estimates the
spectrum of the raw samples by Welch averaging of Hann-windowed 512-point
FFT frames. A host controls it and reads its results through an
AXI4-Stream packet port. It is one flat hard macro on IHP SG13G2 with
eight SRAM macros.

![Routed layout of release 3.0, the long-code derivative with two 1024x64 fold banks in its own outline, runs 034 and 035](doc/images/layout_3_0.png)

**Status: releases 1.0, 1.1, 2.0, 2.1, 2.2, 2.3 and 3.0, each signed
off.** `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit d0fc127 (run 040) rebuilt all seven releases and gave
`SIGNOFF PASS` for each, with the locked files compared and every
recorded figure equal to run 037's, and `signoff run
signoff/batten_sqm_long.toml --release` on its build passed with nothing
open (run 041, record 039). `signoff/pending` is empty.

- Release 1.0 is the block as first laid out, at 53% starting
  utilization.
- Release 1.1 is 1.0 with ECO 1, made on the routed 1.0 database. It
  changes one thing for a user: a `STOP` decoded after the epoch's last
  sample has no effect, and `ID` reads 0x5351_4D02
  (`doc/interface.rst`, section 7.1). Its pins and LEF are those of 1.0
  (`doc/integration.rst`, section 9).
- Release 2.0, `batten_sqm_compact`, carries 1.1's function, ports and
  targets in an outline 17.7% smaller (2,478,674 um2 against
  3,011,657 um2: 532,983 um2 saved), laid out anew at 65% starting
  utilization, with 32 groups of spare cells for a later metal-only
  change (`doc/specification.rst`, section 14). Its pins keep their names,
  edges, layers and budgets at new places (`doc/integration.rst`,
  section 10).
- Release 2.1, `batten_sqm_compact-eco2`, is 2.0 with ECO 2, a metal-only
  change in nine of 2.0's spare cells: draining no longer waits for a
  valid cycle when the last sample is in lane 1, and `ID` reads
  0x5351_4D03 (version 3, `doc/interface.rst`, section 7.1). No cell is
  added, removed, resized or moved, and only Metal2 to Metal5 and Via1 to
  Via4 change (`doc/specification.rst`, section 15, and
  `doc/integration.rst`, section 11).
- Release 2.2, `batten_sqm_compact-lp`, is version 3 laid out anew in the
  2.0 outline with a clock-gate patch: a gate per unit ahead of the unit's
  own gates, fine gates for the packet unit's and epoch control's words,
  and a gate for the spare flops. Its function, registers, `ID`, pins,
  abstract and clocks are 2.1's, so a chip top takes it in 2.1's place.
  Its standard cells draw 2.161 mW in idle and 37.931 mW in the workload
  run, against 4.628 and 41.192 mW in 2.1 (`doc/specification.rst`,
  section 16, `doc/integration.rst`, section 12, records 024 and 025).
- Release 2.3, `batten_sqm_fast`, is 2.2 closed at a 135 MHz core clock
  (7.407 ns at the slow corner) for a front end that delivers 270 Msps.
  Its sources, function, registers, `ID`, clock gates, pins, abstract,
  fabric clock and scan mode are 2.2's, so a chip top takes it in 2.2's
  place with a faster core clock. It has its own clock and port files,
  with every crossing and reset input bounded at 7.0 ns, and the 120 MHz
  releases keep theirs unchanged (`doc/specification.rst`, section 17,
  `doc/integration.rst`, section 13, records 028 and 029).
- Release 3.0, `batten_sqm_long`, carries version 4 of the function for
  BeiDou B1I: codes of up to 2,047 chips in 2,048 fold bins on two 1024x64
  banks, a 20-bit period sign pattern that removes the Neumann-Hoffman
  code, and `ID` 0x5351_4D04 (`doc/specification.rst`, section 18,
  `doc/interface.rst`, sections 6.4 and 7). Every other unit, port, clock
  and target of 2.2 stays, at 120 MHz, in a new outline of
  2,000.16 x 1,428.84 um (2,857,909 um2) with its pins at new places
  (`doc/integration.rst`, section 14, records 033 to 035).

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
d0fc127 (run 040) rebuilt release 1.0 to GDS and signed it off, made
ECO 1 on its final database and signed it off, laid out the compact
derivative and signed it off, made ECO 2 on the compact final database
and signed it off, laid out 2.2 and signed it off, laid out 2.3 and
signed it off with `signoff/batten_sqm_fast.toml`, and laid out 3.0 and
signed it off with `signoff/batten_sqm_long.toml`, in three lines side by
side: `SIGNOFF PASS` for all seven (30, 31, 30, 31, 30, 30 and 30 checks
passed), with the lock compared in each. Every own check passed on each
layout, the read-in check of each set of hand-off views included, and
each failed on its bad input. The make ended with rc 0 after 101 minutes,
and `runs/signoff.csv` came out of the recording unchanged, so every
recorded figure equals run 037's. `signoff run --release` of the 3.0
configuration on the same build then passed with nothing open (run 041:
31 passed, record 19 of 19). The seven layouts of run 040 equal those of run 039 (commit
21183bc) file for file (scripts/compare_builds.py). Run 037 on commit
cdcdabc had rebuilt 1.0 to 2.3 to run 031's layouts and 3.0 to run
034's, file for file, and run 038 applied the release bars to 3.0. Run
031 on commit 3a5c6b0 had signed 1.0 to 2.3 off on the same layouts, and
run 032 applied the release bars to 2.3. The figures in this file come from runs
010 (1.0), 015 (1.1), 019 (2.0), 022 (2.1), 026 (2.2), 031 (2.3) and 037
(3.0) unless a row says otherwise; the 2.3 power by group and unit and
its timing by class come from run 029 on the working build, whose 2.3
layout run 031 rebuilt file for file, and the 3.0 timing by class, tree,
hold buffers and power by group and unit come from run 035 on the working
build of commit 0abca67, whose layout run 037 rebuilt file for file. The
commits after cdcdabc add the sample port paths, the `STOP` window probe,
the ready pulse probe, the B1I-rate epoch and the induction proofs of
mutants 94 and 97 (own targets outside `make signoff`, of which CI runs
the two probes and the proofs), corrected documents and waiver reasons,
the renamed shadow groups that let `make formal-long` run again, and the
records of runs 037 to 041. Records 028 and 029 give 2.3's runs, records
024 and 025 give 2.2's, records 033 to 035 give 3.0's layout, record 037
its recorded sign-off and release, and record 039 runs 039 to 041.

![The fold unit's gated clock branch below u_gate_fold (green), from the trunk to the fold's gate, its two SRAM wrappers' gates and their registers in the chip-domain channel, run 025](doc/images/lp_fold_branch.png)

![ECO 2's nets on the routed layout, from the control (top left) to the fold's decode (bottom) and the address decode (top), run 022](doc/images/eco2_change.png)

## Targets and results

The targets of the specification are compared with the measured results
of the seven releases in the following table. Release 1.0 is run 010 on
commit d99c474, release 1.1 run 015 on commit 0880a0b, release 2.0 run
019 on commit ebca159, release 2.1 run 022 on commit 8449d3c, release 2.2
run 026 on commit 912c45e, which also signed 1.0 to 2.1 off again with
the same figures, and release 2.3 run 031 on commit 3a5c6b0, which signed
1.0 to 2.2 off again on the same layouts. Release 3.0 is run 037 on
commit cdcdabc, which signed 1.0 to 2.3 off again on the same layouts,
with run 035's figures on the same 3.0 layout. The targets of 2.2, 2.3 and 3.0
of their own follow the table.

| Target | Limit | 1.0 (run 010) | 1.1 (run 015) | 2.0 (run 019) | 2.1 (run 022) | 2.2 (run 026) | 2.3 (run 031) | 3.0 (run 037) | Source |
|---|---|---|---|---|---|---|---|---|---|
| Core clock at the slow corner, function mode | 120 MHz (8.333 ns), 135 MHz (7.407 ns) in 2.3, setup slack at least 0 | +1.122 ns | +1.094 ns | +1.138 ns | +1.104 ns | +1.067 ns | +0.224 ns at 7.407 ns | +0.399 ns | sign-off slack |
| Hold, function mode, every corner | at least 0 | +0.038 ns (fast) | +0.038 ns (fast) | +0.057 ns (fast) | +0.057 ns (fast) | +0.066 ns (fast) | +0.042 ns (fast) | +0.064 ns (fast) | sign-off slack |
| Setup and hold, shift mode, every corner | at least 0 | setup +7.267 ns, hold +0.064 ns (fast) | setup +7.263 ns, hold +0.064 ns (fast) | setup +6.714 ns, hold +0.074 ns (fast) | setup +6.714 ns, hold +0.074 ns (fast) | setup +6.959 ns, hold +0.056 ns (fast) | setup +6.088 ns, hold +0.069 ns (fast) | setup +7.461 ns, hold +0.063 ns (fast) | sign-off slack |
| Fabric clock | 100 MHz, setup slack at least 0 | met | met | met | met | met | met | met | sign-off slack |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.534 ns | 0.534 ns | 0.487 ns | 0.487 ns | 0.557 ns | 0.600 ns | 0.487 ns | own check |
| Core clock insertion delay | at most 2.7 ns | 1.833 ns | 1.833 ns | 1.687 ns | 1.687 ns | 1.958 ns | 2.375 ns | 1.854 ns | own check |
| SRAM clock lead over its registers | 0.3 to 0.5 ns | 0.31 to 0.37 ns (placement estimate) | unchanged, the ECO keeps the tree | 0.32 to 0.35 ns (placement estimate) | unchanged, the ECO keeps the tree | 0.354 to 0.468 ns (own check, judged) | 0.342 to 0.491 ns (own check, judged) | 0.330 to 0.413 ns (own check, judged) | flow |
| Port skew of port registers | at most 0.5 ns | 0.156 ns | 0.156 ns | 0.095 ns | 0.095 ns | 0.097 ns | 0.125 ns | 0.096 ns | sign-off clocks |
| Sample bus input delay, west | 3.3 ns | met | met | met | met | met | met | met | sign-off sdc and slack |
| Packet port input and output delay, north | 5.0 ns | met | met | met | met | met | met | met | sign-off sdc and slack |
| Die outline | 1.0 and 1.1: 2,053.44 x 1,466.64 um within 0.5%; 2.0 to 2.3: at most 2,490,000 um2; 3.0: at most 2,880,000 um2 | 3,011,657 um2, aspect 1.400 | the same | 1,862.88 x 1,330.56 um, 2,478,674 um2, aspect 1.400 | the same as 2.0 | the 2.0 outline, 2,478,674 um2 | the 2.0 outline, 2,478,674 um2 | 2,000.16 x 1,428.84 um, 2,857,909 um2, aspect 1.400 | sign-off goals |
| Utilization at the floorplan | 53% (1.0, 1.1), 65% (2.0, 2.1, 3.0), the 2.0 core (2.2, 2.3) | 53.13% | the same floorplan | 65.13% with the planned spares | the same floorplan | the 2.0 core, 65.16% with the planned spares | the 2.0 core, 65.14% with the planned spares | 64.93% with the planned spares | own floorplan check |
| Signal layers | Metal1 to Metal5 | passed | passed | passed | passed | passed | passed | passed | sign-off routing |
| Static IR drop on each rail | at most 3% | 0.113% on VDD (1.36 mV), 0.076% on VSS (0.92 mV) | the same | 0.141% on VDD (1.69 mV), 0.087% on VSS (1.04 mV) | 0.141% on VDD (1.69 mV), 0.087% on VSS (1.04 mV) | 0.130% on VDD (1.56 mV), 0.074% on VSS (0.89 mV) | 0.148% on VDD (1.78 mV), 0.079% on VSS (0.95 mV) | 0.092% on VDD (1.11 mV), 0.090% on VSS (1.08 mV) | sign-off ir |
| Standard-cell idle power over workload | at most 15% | 9.3% (3.797 mW over 40.766 mW) | 9.3% (3.809 mW over 40.775 mW) | 11.2% (4.623 mW over 41.185 mW) | 11.2% (4.628 mW over 41.192 mW) | 5.7% (2.161 mW over 37.931 mW) | 5.6% (2.364 mW over 42.483 mW, at 135 MHz) | 5.5% (2.246 mW over 40.595 mW) | own check |
| Power, workload | none | 57.1 mW | 57.1 mW | 57.7 mW | 57.7 mW | 53.9 mW | 58.8 mW | 52.5 mW | sign-off power |
| Frame period with `BFLY_MULTS` = 4 | at most 4,000 cycles | 3,758 | 3,758 | 3,758 | 3,758 | 3,758 | 3,748 | 3,752 | sign-off goals |
| Same-counter run | bit-exact | passed | passed | passed | passed | passed | passed | passed | bench same_counter |
| Outputs after reset, final netlist | none unknown | all 43 output bits known | all 43 output bits known | all 43 output bits known | all 43 output bits known | all 43 output bits known | all 43 output bits known | all 43 output bits known | own four-state check |
| Cells | about 31,000 | 28,437 (flat synthesis) | 28,546 in the synthesis of the patched RTL; the ECO adds 72 cells to the 1.0 layout and removes 29 | 28,502 in synthesis, 36,633 placed, 416 of them spare | 28,339 in the synthesis of the version 3 RTL (reference only); the layout keeps 2.0's 36,633 cells, 9 spares used | 28,548 in synthesis, 36,470 placed, 416 of them spare | 28,539 in synthesis, 36,619 placed, 416 of them spare | 28,860 in synthesis, 36,963 placed, 416 of them spare | synthesis and sign-off size |
| Transform share of the cells | 25% to 40% | 35% | unchanged | unchanged | unchanged | unchanged | unchanged | 34% (9,996 of 29,326 in the build that keeps units apart) | synthesis, units kept apart |
| Coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | 99.7% lines, 98.7% branches | 99.7% lines, 98.7% branches | 99.7% lines, 98.7% branches | 99.7% lines, 98.9% branches | 99.7% lines, 98.9% branches | 99.7% lines, 98.9% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | 29 of 30, 16 of 20 | sign-off mutants |
| DRC | no marker | 0 markers, 590 rules | 0 markers, 590 rules | 0 markers | 0 markers | 0 markers, 590 rules | 0 markers | 0 markers | sign-off drc |
| LVS | no error | passed | passed | passed | passed | passed | passed | passed | sign-off lvs |
| Hand-off views read in at a top of two blocks | no warning, timing within tolerance | passed | passed | passed | passed | passed | passed, at 135 MHz | passed | own read-in check |

The targets of release 2.2 of its own are compared with 2.1 in the
following table (2.1: runs 022 and 024, 2.2: runs 025 and 026).

| Target of 2.2 | Limit | 2.1 | 2.2 | Source |
|---|---|---|---|---|
| Idle standard-cell power | at most 3.24 mW | 4.628 mW | 2.161 mW (53% less) | own check, `make power-units` |
| Workload standard-cell power | at most 39.13 mW | 41.192 mW | 37.931 mW (7.9% less) | own check, `make power-units` |
| Sign-off power | goal `power_mw` at most 57.68 | 57.68 | 53.92 | sign-off goals |
| Setup, function mode, slow corner | at least +0.30 ns | +1.104 ns | +1.067 ns | sign-off slack |
| Abstract | pins equal to 2.1's | | equal in size, pins, shapes, layers and obstructions | `make lp-check-pins` |
| Proof of the clock-gate patch against version 3 | gates as enables | | equivalent, five unit gates bypassed and asserted | `make lp-equivalence` |

The targets of release 2.3 of its own are compared with 2.2 in the
following table (2.2: run 026 at 120 MHz and record 028 at 135 MHz, 2.3:
runs 029 and 031).

| Target of 2.3 | Limit | 2.2 | 2.3 | Source |
|---|---|---|---|---|
| Setup, function mode, slow corner, 7.407 ns | at least 0 | +0.132 ns (2.2's layout at 7.407 ns, own timing) | +0.224 ns | sign-off slack |
| Setup floor, paths not from an SRAM output | at least +0.15 ns | +0.157 ns (own timing at 7.407 ns) | +0.452 ns, no SRAM read under +0.15 ns either | `make fast-check-floor` |
| Crossings and reset inputs | `set_max_delay` at most 7.0 ns | 8.0 ns in the shared files | 7.0 ns, worst slack +4.25 ns | sign-off sdc and exceptions, `make fast-check-constraints` |
| `core_clk` minimum period of the views, slow | at most 7.407 ns | 7.348 ns | 7.178 ns | `make fast-check-min-period` |
| Sign-off power | goal `power_mw` at most 62.5 | 53.92 at 120 MHz | 58.83 at 135 MHz | sign-off goals |
| Idle ratio at 135 MHz | at most 15% | 5.70% at 120 MHz | 5.56% (2.364 mW over 42.483 mW) | own check, bench at 7.407 ns |
| Abstract | equal to 2.2's | | equal in size, pins, shapes, layers and obstructions | `make fast-check-pins` |

The targets of release 3.0 of its own are compared with 2.2 in the
following table (2.2: runs 026 and 031, 3.0: runs 034 and 035).

| Target of 3.0 | Limit | 2.2 | 3.0 | Source |
|---|---|---|---|---|
| Die area | goal at most 2,880,000 um2, 1.4:1 | 2,478,674 um2 | 2,857,909 um2, aspect 1.400 | sign-off goals |
| Sign-off power | goal `power_mw` at most 56.6 | 53.92 | 52.51 | sign-off goals |
| Setup floor, paths not from an SRAM output | at least +0.15 ns | +1.090 ns (butterfly, own timing on sign-off parasitics) | +0.594 ns (butterfly) | `make long-check-floor` |
| Fold reads | fold leads within 2.2's, read registers at the pins | +1.067 ns, 512x64 | +0.398 to +0.471 ns, 1024x64, registers 25 to 33 um from their pins, leads 0.38 to 0.45 ns | `make long-read-paths-final`, record 034 |
| SRAM wrapper gates | within 100 um of the macro's clock pins | 52 to 427 um (reported) | 32 to 47 um | own floorplan check |
| Version 4 bench | the changed expectations only, six new runs | | V1 to V6 and V11 changed, all 18 runs pass | sign-off bench |
| Survivors of version 4 | a test or a proof each | | 95, 99, 104 and 110 proved, 5 proved but for the first cycle of a reset | `make formal-long`, `make formal-mutant94`, `make formal-mutant97`, `make survivor104-probe` |

In 1.0 the worst function-mode setup paths at the slow corner are SRAM
reads of the eye loop into its read-modify-write (`u_eye_ram1` to
`read_data_q`, +1.122 ns). In 1.1 the worst is the new logic from the code
NCO to `u_control.incomplete` (+1.094 ns). In 2.0 it is the fold loop's
read data into the write data of the other fold bank (+1.138 ns). In 2.1
it is the command decoder's address into `u_packet.u_dump.dump_active`
(+1.104 ns), which the new wire of `_00710_` beside its net `_00722_`
slowed by 0.14 ns, and the fold loop is unchanged. In 2.2 it is a read of
`u_fold_ram1` into its `read_data_q` (+1.067 ns). In 2.3 it is a read of
`u_eye_ram0` into its `read_data_q` (+0.224 ns at 7.407 ns), and the worst
path that does not start at a macro is in the butterfly's multipliers
(+0.452 ns). In 3.0 it is a read of `u_fold_ram1` into its `read_data_q`
(+0.399 ns), whose 1024x64 macro reads 0.85 ns slower than 2.2's 512x64,
and the worst path that does not start at a macro is again in the
butterfly's multipliers (+0.594 ns). The records 013, 018, 022, 025, 029
and 035 give the paths and the figures per mode and corner.

## Open items

Closed: the specification, model, RTL and testbench at full size, the
layout to GDS, the whole sign-off of 1.0 (runs 010 and 015), its release
bars (run 011), the hand-off views with their read-in check, the items of
the closure review (`doc/design_review.rst`, section 3), ECO 1 with its
review (section 4), sign-off (run 015) and release bars (run 016), and
the compact derivative with its review (section 5), floorplan (record
017), sign-off and release bars (018), ECO 2 with its review
(section 6), change list before the first route (record 021), metal-only
layout, sign-off and release bars (022), and the low-power respin 2.2 with
its review (section 7), power analysis of 2.1 (record 024), layout,
sign-off and release bars (025). The items carried from 2.1 are closed:
mutants 28 and 107 of version 3 are proved equivalent with the fold's
inputs driven by the code NCO and the epoch control (`make
formal-mutants-v3`, `doc/verification.rst`, section 9), and bench patch 05
checks the draining bound with the transform busy at the end of
accumulation (section 8). The 135 MHz grade 2.3 is closed with its
review (section 8), timing by class before any change (record 028),
layout, sign-off and release bars (029 to 032). Of the items carried from
2.2, the five unit gates are now proved (`make formal-lp-gates`), survivor
103 is proved at the core side of `u_packet` but for one step (`make
formal-survivor103`), and the rise of the other hold buffers in 2.2 is
traced to the command decoder's gate (record 029). Release 3.0 is closed
with its recorded sign-off and release run (record 037): the specification of version 4 and the
behaviour that differs from version 3, the RTL patch, the model and bench
patch with six new runs, the review (`doc/design_review.rst`, section 9),
the floorplan compared at placement and global route (record 033), the
first layout with its fold reads and tree (record 034), and the sign-off
on the working build with every own check (record 035). Of the items
carried from 2.3, the 0.3-ns recovery difference of the own timing by
class is traced to the flow's nominal parasitics and mended (record 035),
the frame period's change with the core clock is traced to the bench's
polls, with no change in the design (`doc/specification.rst`, section 6),
and the open step of survivor 103 is now checked in every bench run by
`make survivor103-probe` (`doc/verification.rst`, section 11.2).

Open, or not checked, with the reason:

- In 3.0 the sample registers of `u_input` take 56 hold buffers (1 in
  2.2). `make long-sample-ports` traced it to the placement: the
  registers stand a mean 338 um from their port buffers (20 um in 2.2),
  pulled south of the sample pins towards the front-end column, so the
  repair buffered the wires where 2.2's resized 32 port buffers to delay
  cells. Placing the sample pins at the column was not tried (record 035,
  section 4).
- The sign pattern is simulated at the B1I rate over 26 periods (3.12
  million cycles) by `make long-b1i-epoch`, outside CI and with the
  Neumann-Hoffman pattern alone. The folds with the pattern at 0 and with
  the opposite pattern are checked there in the model only
  (`doc/verification.rst`, section 12.7).
- Of the version 4 survivors, 95, 99, 104 and 110 are proved, and 5 is
  proved after the first cycle of a reset with its fold side argued
  (`doc/verification.rst`, sections 4.3, 4.4 and 12.6). The step that the proofs of 103 and 104 leave is checked
  in every bench run by a probe, not proved.
- A `STOP` transferred less than 1.67 ns before a core edge is decoded
  one edge later, at the 9th or 10th (`doc/interface.rst`, section 7.1).
  `make stop-window-probe` finds 19 of the locked bench's 43 `STOP`
  placements in that window in 2.2 and 10 in 3.0. Two in 2.2 have E on the
  9th edge, where the locked bench expects the `STOP` to act and the
  interface allows either outcome. They pass only because the simulator
  resolves the synchronizer at its first edge (`doc/verification.rst`,
  section 12.4). The locked bench's `at_count_lead` is stricter in the
  same way: it requires a start at leads of 1,034 pairs in the window and
  1,033 outside it, which a decode one edge later, as the interface
  allows, misses (`doc/verification.rst`, section 12.3).
- The flow's repair times the slow corner with the nominal parasitics,
  which read wire-heavy paths up to 0.5 ns early against sign-off's
  extraction. The own timing by class now reads sign-off's, and no
  release's sign-off failed on it.
- The 2.3 core clock skew is 0.600 ns, on the 0.6-ns limit with no
  margin. The gate of `u_fft_ram0` stands 330 um from its macro in 2.3,
  and the tree stage's placement estimate of the wire from the lead
  buffer to the macro's clock pin is about 0.2 ns slower than the routed
  wire, so that macro's lead reads 0.353 ns at the tree stage and 0.491 ns
  routed (`doc/design_review.rst`, S8). The 2.2 lead settings were kept,
  since every routed lead stays in its window.
- The 2.3 insertion delay is 2.375 ns against 1.958 ns in 2.2: the tree is
  three levels deeper. The tree builder alone set the depth, with the same
  settings in both: run alone on each placement it reproduced each tree,
  and about two levels follow the 2.3 placement and one the shorter
  period. Which feature of the placement deepens the tree was not found.
  3.0's tree has 2.2's levels (record 034).
- Survivor 103's proof leaves one step, that no unit uses the dump's write
  data while `mem_write` is 0, to a probe in every bench run
  (`make survivor103-probe`, with a failing case), not to a proof
  (`doc/verification.rst`, section 11.2). The unit-gate proofs hold by
  construction of the enables, so only their failing case exercises the
  design's reachable states (section 11.1).
- Only 3.0 places the read registers of its fold banks at their pins by a
  dedicated step. In 2.3 the timing-driven placement at 7.407 ns left no
  buffer in any read and the registers 27 to 50 um from their pins on
  average, but one `u_fold_ram0` register 144 um away (record 029).

- DRC ran the kit's main deck. The extra rules are left out of a design of
  over 10,000 cells, at a release too, and the density rules were not
  checked, because fill is added at the chip's top level. The SRAM macros
  are black boxes in DRC and LVS.
- The sign-off command's `rtl` check settles some multiplier compare
  points by random simulation, not by proof, in every release (227 of
  19,685 points in 2.0, 229 in 2.1). The project's own proof of the placed netlist
  against the RTL (`make equivalence`, and `make compact-equivalence` for
  2.0) is complete. Each changed input of ECO 1 was proved equal to the
  patched netlist by an SMT solver. All hold `scan_en` at 0.
- Mutants survive with the bars met: 28 of 30 and 18 of 20 in 1.0, 29 of
  30 and 17 of 20 in 1.1 and 2.0, which share their sources. The survivors
  are mutations of the same set in all three (1.0's mutant 4 is numbered 5
  in the draw of 1.1). The command's proof decides mutants 28 and 94 in
  some runs and not in others, because it stops after about a minute. SBY
  checks (`make formal-mutants`) prove mutant 28 equivalent and mutant 101
  within its group of units, and mutant 4 in part. Their proof of mutant
  97 is undecided, so `make formal-mutants` fails and is not part of
  `make signoff`. `make formal-mutant97` proves mutant 97 by an 8-step
  induction with twelve lemmas on the 1.0, 2.2 and version 4 sources
  (survivor 99 of 2.2 and 3.0), with a false-lemma case that must fail;
  the 1.1, 2.0 and 2.1 sources were not run, since its groups do not fit
  their control. `make formal-mutant94` proves mutant 94 (survivor 95 of
  2.2 and 3.0, `drain_count` never reset) by a 2-step induction on the
  same three sources, with a case that enters draining without loading
  the counter and must fail, and again 1.1, 2.0 and 2.1 were not run. See
  `doc/verification.rst`, sections 3 to 5.
- In 2.1 the mutants leave 28 of 30 and 16 of 20 caught, and in 2.2 and
  2.3 the same. Survivors 28 and 107 of 2.1 (29 and 109 of 2.2's draw) are proved
  equivalent by `make formal-mutants-v3`, which the sign-off command does
  not read, so they stay among its survivors, as does survivor 103 (see
  above). `make formal-mutants-v3`, `make formal-lp-gates` and `make
  formal-survivor103` run in `make signoff`, not in CI, and the setups of
  mutants 5 and 101 were not run on version 3.
- The version 3 held runs compare the dumps with the bench's NCO walk and
  a reference epoch, and they were compared with the model once, outside
  the bench. Patch 05's transform-busy run ends in lane 1 only. Patch 05
  is part of the 2.2 bench, and the 2.1 configuration keeps the version 3
  bench without it.
- The proof of the clock-gate patch against version 3 bypasses the five
  unit gates ahead of SRAM clock pins, which the checker cannot pair. A
  property proof on the patched RTL (`make formal-lp-gates`) and the RTL
  assertions in every bench run cover them instead.
- The 2.2 core clock skew is 0.557 ns against the 0.6-ns limit (0.487 ns
  in 2.1), since the unit gates add a gate ahead of each SRAM wrapper's
  branch; the trials reached 0.624 ns before the closer branch balance
  aim (record 025).
- Downsizing on paths with slack above the setup floor and operand
  isolation were not tried for 2.2 or 2.3, since the clock gates alone met
  the power targets (record 025, section 5).
- The by-group figures of 2.1's power (record 024) were completed while
  the first 2.2 layouts ran; the changes were chosen from the walk of
  2.1's ungated tree before the patch was written.
- In the version 2 bench, a `STOP` that acts at E in an epoch that reaches
  `PERIODS` looks at the ports like version 1's late `STOP_PENDING`, so the
  bench would pass version 1 there where either outcome is allowed. The
  bench's other known weaknesses are listed in `doc/verification.rst`,
  section 5.
- When the last accumulated sample is in lane 1 and no valid cycle
  follows, draining waits for one more valid cycle in 1.0, 1.1 and 2.0
  (`doc/design_review.rst`, E12). Releases 2.1 and 2.2 (version 3) no
  longer wait.
- The two-port SRAM model hides a same-address clash, so that hazard
  rests on RTL assertions.
- The four-state check starts the final netlist from X with idle inputs
  only.
- `make signoff` reads each run's verdict line, and was seen to fail on
  `SIGNOFF OPEN` and `SIGNOFF PARTIAL` lines with exit 0 only from
  stand-in runs (`make test-signoff-verdict`), not from a real run with a
  listed miss, since no item is listed.
- ECO 2's LEF equals 2.0's in content, but lists the supply pins first,
  because the ECO's database is read from a DEF. Its Liberty views differ
  from 2.0's by up to 0.006 ns in the port arcs, 0.081 ns in the
  `core_clk` minimum period at the slow corner, and up to 0.37 ns in
  single entries of three output-transition tables
  (`doc/integration.rst`, section 11).
- The idle ratio of 2.0 and 2.1 is 11.2% against 9.3% in 1.1, within the 15%
  target (5.7% in 2.2). The ungated `core_clk` tree, which toggles in idle, has 156
  buffers against 143 and reaches the 32 spare flops, 26 of its buffers
  driving spare flops alone (`make compact-root-power`, 018).
- The compact channels are 141.8 um (chip domain) and 219.6 um (transform)
  high between their keep-outs, 43% and 12% lower than 1.0's, where the
  plan expected 35% to 50% for each: the middle band was moved south
  because the transform side needs the larger share of the rows
  (`doc/specification.rst`, section 14.3).
- The 1.0 butterfly does not sit between its FFT banks (record 007). In
  2.0 it sits 182 and 293 um from their pin edges, with no region.
- The 1.0 flow's repair stage on the routed layout found nothing to
  repair in 1.0, 2.0 or 2.2, so it has never edited a layout. ECO 1 has its own
  repair stage, which found nothing to repair either.
- ECO 1's route holds every untouched 1.0 wire, except the wires on
  Metal1 and Metal2 beside the new cells, whose pins must be reached. The
  router moved 23 of those nets, and no clock net. Antennas of the ECO's
  nets are repaired only by the router's own layer jumps during the held
  route, and none was needed in runs 013 and 015.
- The block's static timing from the hand-off views reads function-mode
  setup up to 0.049 ns better than the sign-off in 1.0, within the 0.1-ns
  tolerance of `doc/integration.rst`, and the cause was not found.
- The cell count (28,437 in 1.0) is below the 31,000 estimate with
  `BFLY_MULTS` at its largest value, and is reported as it is.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks for 1.0, on the patched sources for the ECO configuration
(`make eco-bench`), and on the version 3 sources for the ECO 2
configuration (`make eco2-bench`), the 1.0 flow through placement with its placed-timing
check, the equivalence proof of the placed netlist against the RTL, the
early sign-off on the placed layout, the floorplan check, and
`make compact-ci`: the compact derivative's flow through placement with
its floorplan check, that check's failing cases, and its early sign-off.
For 2.2 it runs the lock, design, bench, coverage and mutant checks on the
2.2 sources (`make lp-bench`) and `make lp-ci`: the 2.2 flow through
placement with its floorplan check and failing case, the proof of the
clock-gate patch against version 3, and the unit-gate assertions' failing
case. For 2.3 it runs the same checks on the 2.2 sources at 7.407 ns
(`make fast-bench`) and `make fast-ci`: the comparison of the grade's
constraint files with the shared ones and its failing cases, the 2.3 flow
through placement with its floorplan check and failing case, and the
early sign-off of the grade. It runs `make survivor103-probe` on the 2.2
sources. For 3.0 it runs the lock, design, bench, coverage and mutant
checks on the version 4 sources (`make long-bench`), the proofs of the
version 4 survivors (`make formal-long`), `make survivor104-probe`, `make
stop-window-probe` and `make ready-pulse-probe` on the 2.2 and version 4
sources, `make formal-mutant94` and `make formal-mutant97` on the 1.0,
2.2 and version 4 sources, and `make long-ci`: the 3.0 flow through
placement with its floorplan check and failing case, the proof of the placed
netlist against the RTL, and the early sign-off. `make ci` writes the
sources that several checks read first, then runs the sign-off bench
checks in three lines (1.0 and the ECOs, 2.2 and 2.3, and 3.0) and the
layout checks side by side, each check into its own log under
`build/ci/`, and prints the logs in order with the count. `.ci/run` took
8 minutes 28 seconds on a clean clone of commit d0fc127 with an empty
`HOME` (21 passed, 0 failed), with run 040 beginning beside it.

`make signoff` first writes the sources that several releases read, then
builds three lines of releases side by side, each release after the one
that it is made from: 1.0 and then ECO 1, 2.0 and then ECO 2, and 2.2,
2.3 and 3.0. Each line's output goes to `build/signoff/LINE.log` and is
printed when all three have ended, and the sign-off runs take turns,
since each may write the run record. For 1.0 it rebuilds every stage from a clean checkout to GDS
and the hand-off views, runs the whole sign-off, the project's own checks
(`scripts/checks.mk`) and the read-in check of the views, and each of them
again on a bad input, where it must fail. It then runs `make eco-signoff`,
which applies the patches in `eco/patches` to a copy of the sources,
synthesizes the patched RTL, finds the netlist difference, makes the ECO
on the final 1.0 database (`eco/`), writes the ECO's views into
`build/eco1/handoff/`, and runs the ECO configuration's whole sign-off and
the same own checks on the ECO layout. Last it runs
`make compact-signoff`, which lays the compact derivative out from the
patched sources with its own settings (`compact/`), writes its views and
spare table into `build/compact/handoff/`, and runs its whole sign-off and
every own check on its layout. Last it runs `make eco2-signoff`, which
applies all four patches to a copy of its own, synthesizes the version 3
RTL as the reference of equivalence, makes the change list
`eco/eco2_changes.tcl` on the final compact database with a held route,
writes the views, the marked spare table and the list of changed masks
into `build/eco2/handoff/`, and runs its whole sign-off and every own
check, the GDS mask comparison and its failing case included. Last it
runs `make lp-signoff`, which applies patches 01 to 05 and the clock-gate
patch `lowpower/patches/01_clock_gates.patch` to a copy of its own, lays
2.2 out in the 2.0 outline with its own settings (`lowpower/`), writes its
views and spare table into `build/lp/handoff/`, and runs its whole
sign-off and every own check, the proofs of the patch, the unit-gate
assertions' failing case, `make formal-mutants-v3` and the pin comparison
with 2.1 included. Last it runs `make fast-signoff`, which lays the 2.2
sources out at 7.407 ns with the grade's settings (`fast/`) and its own
constraint files, writes its views and spare table into
`build/fast/handoff/`, and runs its whole sign-off and every own check,
the constraint comparison, the setup floor, the views' minimum period,
the proofs of the unit gates and of survivor 103, the pin comparison with
2.2 and the read-in check at 135 MHz included. Last on that line it runs
`make long-signoff`, which applies the version 4 patches
`long/patches/01_version4.patch` and `02_version4_bench.patch` to a copy
of the 2.2 sources, lays 3.0 out in its own outline with its own settings
(`long/`), writes its views and spare table into `build/long/handoff/`,
and runs its whole sign-off and every own check, the setup floor, the
floorplan check's gate distances and read registers, the proofs of the
version 4 survivors (`make formal-long`) and `make survivor104-probe`
included. Each sign-off run counts only when its verdict line is
`SIGNOFF PASS` (`scripts/signoff_verdict.py`), since an OPEN verdict also
exits 0, and `make signoff` passes only when all seven do and every check
passes. Run 031 took 104 minutes with the three lines side by side on the
machine's 15 cores (run 026, five releases one after another, took 148).
`make signoff SIGNOFF_FLAGS=--record`
also writes the runs' figures to `runs/signoff.csv`. `make handoff`,
`make eco-handoff`, `make compact-handoff`, `make eco2-handoff` and
`make lp-handoff`, `make fast-handoff` and `make long-handoff` write the views, and `make release-views`, `make eco-release-views`,
`make compact-release-views`, `make eco2-release-views` and
`make lp-release-views`, `make fast-release-views` and `make long-release-views` copy the LEF and Liberty views into `views/`,
`views/1.1/`, `views/2.0/` (with the spare table), `views/2.1/` (with the
marked spare table and the changed masks), `views/2.2/`, `views/2.3/`
and `views/3.0/` (with their spare tables). `make lp-power` gives the idle and workload
power of 2.1 and 2.2 by group and unit side by side, and `make
fast-power` that of 2.2 at 120 MHz and 2.3 at 135 MHz. `make
fast-timing-before` and `make fast-timing-classes` count the failing and
near endpoints by class at 7.407 ns on the 2.2 and 2.3 layouts, and
`make long-timing-classes` on the 3.0 layout at 8.333 ns, each on the
parasitics of its sign-off run. `make long-power` gives the power of 2.2
and 3.0 by group and unit side by side, `make long-read-paths` and
`make long-read-paths-final` every fold read path with its wire, lead and
slack, and `make long-plan` and `make long-probe` the 3.0 floorplan's
derivation and the figures by which its arrangements were compared
(record 033). `doc/integration.rst`
says how the chip reads them in. `make compact-plan` prints the compact
floorplan's derivation, and `make compact-probe` the figures by which
floorplans were compared (record 017). `make long-b1i-epoch` simulates a
version 4 epoch of 26 periods at the B1I rate, and `make
test-long-b1i-epoch` its failing case. `make stop-window-probe` gives
the decode edge of every `STOP` that the bench places against E in 2.2
and 3.0, `make ready-pulse-probe` the edge of each snapshot's ready pulse
and of idle after it against the sample port in 2.2 and 3.0, and `make
long-sample-ports` the sample ports' paths to their registers in the 2.2
and 3.0 layouts. Only the two probes run in CI, and none of the four in
`make signoff`.

`build/` holds every product and is never committed. The project needs
the IHP SG13G2 PDK (`$PDK_ROOT`), the OpenROAD flow scripts' IHP platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, SBY with Yosys and Z3 for
the mutant proofs and the ECO's proofs, NumPy for the floorplan plan, GNU
patch, and the sign-off command `signoff`, whose verdict is the project's
sign-off. The synthesis, place-and-route, simulation and equivalence
tools, their versions and the step each one runs are described in
`tools/README.rst`.

## Contents

| Path | Content |
|---|---|
| `doc/specification.rst` | the specification, with floorplan and clocking |
| `doc/interface.rst` | ports, packets, registers and outcomes |
| `doc/verification.rst` | testbench runs, coverage, mutants and known limits |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/integration.rst` | notes for the chip's top level |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and the table generator |
| `tb/`, `tests/` | the top-level testbench and its generated cases |
| `constraints/` | constraints by mode, and the 135 MHz grade's own clock and port files |
| `flow/` | one layout script per stage, shared by 1.0, the compact derivative, 2.2, 2.3 and 3.0 |
| `scripts/` | the project's own checks |
| `formal/` | proofs of the surviving mutants and of the 2.2 unit gates, and the dump-write probe |
| `views/`, `views/1.1/`, `views/2.0/`, `views/2.1/`, `views/2.2/`, `views/2.3/`, `views/3.0/` | the LEF and Liberty views of releases 1.0 to 3.0, written by the `release-views` targets, the spare tables of 2.0 to 3.0, and the changed masks of 2.1 |
| `eco/` | ECO 1 and ECO 2: the patches, the netlist difference, ECO 2's change list, and the ECOs' layout scripts |
| `compact/` | the compact derivative: its settings, floorplan plan, comparison scripts and make targets |
| `lowpower/` | release 2.2: the clock-gate patch, its settings, make targets and the picture of a gated branch |
| `fast/` | release 2.3: its settings, design description writer and make targets |
| `long/` | release 3.0: the version 4 patches, its settings, floorplan plan, design description writer and make targets |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
| `tools/` | the tool layer |
