# Batten-SQM

Batten-SQM is the chip-domain and spectral analyzer of a GNSS
signal-quality monitor for GPS, GLONASS and SBAS L1 signals. It takes two
complex 8-bit samples a cycle from the front end at 120 MHz, removes the
carrier, folds the samples onto the chips of the spreading code, collects
eye statistics over the chip, and estimates the spectrum of the raw
samples by Welch averaging of Hann-windowed 512-point FFT frames. A host
controls it and reads its results through an AXI4-Stream packet port. It
is one flat hard macro on IHP SG13G2 with eight SRAM macros.

![Routed layout](doc/images/layout.png)

**Status: release 1.0, signed off.** `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit d99c474 (run 010) rebuilt every stage to
GDS and the hand-off views, and the sign-off command gave `SIGNOFF PASS` in
both modes (func, shift) at the slow, typical and fast corners: 30 checks
passed and four had nothing to judge (frozen, levels, faults, and record,
which wrote `runs/signoff.csv`). Every own check of the same make passed,
the read-in check of the hand-off views included, and each failed on its
bad input. `signoff run --release` on the same build then passed with
nothing open (run 011). `signoff/pending` is empty. The figures in this
file come from run 010 on commit d99c474 unless a row says otherwise, and
the commits after it change documents only. The closure review of the
earlier sign-off (run 006) raised the items of the following table,
which `doc/design_review.rst`, section 3, gives in full.

| Item | Fix | Closed by |
|---|---|---|
| C0 die-area goal in the locked limits | limits copied from the lock | run 010, commit d1aa14e |
| C1 empty front-end column | front end placed in a region at the south of the column | runs 007 and 010, commit f1b6c51 |
| C2 router commands in the layout scripts | hook procedures in `tools/`, GDS merged by KLayout, target `equivalence` | run 010, commits 554b2f1 and 158e2c1 |
| C3 four-state check on the synthesized netlist | `scan_out` ANDed with `scan_en`, check on the final netlist over every output | run 010, commits f4c7b16 and 9cc819d |
| C4 assertion firing from an all-ones start | every RTL check waits for its module's reset, bench from all ones in `make signoff` | run 010, commits d806190 and 2fd1e45 |
| C5 chain lengths, paths by group, drop on VSS | records corrected, run 010's record | commit a5e9ef9, run 010 |
| C6 survivors argued by monitors | SBY proofs: 28 and 101 proved, 4 in part, 97 undecided | `make formal-mutants`, mutant 97 open |

## Targets and results

The targets of the specification are compared with the measured results
in the following table.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at the slow corner, function mode | 120 MHz (8.333 ns), setup slack at least 0 | +1.122 ns | sign-off slack, run 010 |
| Hold, function mode, every corner | at least 0 | +0.038 ns (fast) | sign-off slack, run 010 |
| Setup and hold, shift mode, every corner | at least 0 | setup +7.267 ns, hold +0.064 ns (fast) | sign-off slack, run 010 |
| Fabric clock | 100 MHz, setup slack at least 0 | met (+2.760 ns by the flow) | sign-off slack, run 010 |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.534 ns | own check, run 010 |
| Core clock insertion delay | at most 2.7 ns | 1.833 ns | own check, run 010 |
| SRAM clock lead over its registers | 0.3 to 0.5 ns | 0.31 to 0.37 ns (placement estimate) | flow, run 010 |
| Port skew of port registers | at most 0.5 ns | 0.156 ns | sign-off clocks, run 010 |
| Sample bus input delay, west | 3.3 ns | met | sign-off sdc and slack, run 010 |
| Packet port input and output delay, north | 5.0 ns | met | sign-off sdc and slack, run 010 |
| Die outline, frozen at RTL freeze | 2,053.44 x 1,466.64 um within 0.5% | 3,011,657 um2, aspect 1.400 | sign-off goals, run 010 |
| Utilization at the floorplan | 53% | 53.13% | own floorplan check, run 010 |
| Signal layers | Metal1 to Metal5 | passed | sign-off routing, run 010 |
| Static IR drop on each rail | at most 3% | 0.113% on VDD (1.36 mV), 0.076% on VSS (0.92 mV) | sign-off ir, run 010 |
| Standard-cell idle power over workload | at most 15% | 9.3% (3.797 mW over 40.766 mW) | own check, run 010 |
| Frame period with `BFLY_MULTS` = 4 | at most 4,000 cycles | 3,758 (3,663 per frame transform) | sign-off goals, run 010 |
| Same-counter run | bit-exact | passed | bench same_counter |
| Outputs after reset, final netlist | none unknown | all 43 output bits known | own four-state check, run 010 |
| Cells | about 31,000 | 28,437 (flat synthesis) | synthesis of the frozen RTL |
| Transform share of the cells | 25% to 40% | 35% | synthesis, units kept apart |
| Coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | sign-off coverage, run 010 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off mutants, run 010 |
| DRC | no marker | 0 markers, 590 rules | sign-off drc, run 010 |
| LVS | no error | passed | sign-off lvs, run 010 |
| Hand-off views read in at a top of two blocks | no warning, timing within tolerance | passed | own read-in check, run 010 |

The worst function-mode setup paths at the slow corner are SRAM reads of
the eye loop into its read-modify-write (`u_eye_ram1` to `read_data_q`,
+1.122 ns). Run 010's record gives the paths by group and the worst hold
path of each mode.

## Open items

Closed: the specification, model, RTL and testbench at full size, the
layout to GDS, the whole sign-off (run 010, `SIGNOFF PASS`), the release
bars (run 011), the hand-off views with their read-in check, and the items
of the closure review (`doc/design_review.rst`, section 3).

Open, or not checked, with the reason:

- DRC ran the kit's main deck (590 rules). The extra rules are left out of
  a design of over 10,000 cells, at a release too, and the density rules
  were not checked, because fill is added at the chip's top level. The
  SRAM macros are black boxes in DRC and LVS.
- The sign-off command's `rtl` check settles some multiplier compare
  points by random simulation, not by proof. The project's own proof of
  the placed netlist against the RTL (`make equivalence`) is complete.
  Both hold `scan_en` at 0.
- Four mutants survive with the bars met (28 of 30, 18 of 20). SBY checks
  (`make formal-mutants`) prove mutant 28 equivalent and mutant 101 within
  its group of units, and mutant 4 in part. The proof of mutant 97 is
  undecided (bounded to 80 steps), so `make formal-mutants` fails and is
  not part of `make signoff`. The reasons are given in
  `doc/verification.rst`, sections 3 and 4.
- The two-port SRAM model hides a same-address clash, so that hazard
  rests on RTL assertions.
- The four-state check starts the final netlist from X with idle inputs
  only.
- The butterfly no longer sits between the FFT banks since the front end
  moved into the west column (record 007). Timing and routing are met
  there.
- The ECO stage has run but found nothing to repair, so it has never
  edited a layout.
- The block's static timing from the hand-off views reads function-mode
  setup up to 0.049 ns better than the sign-off, within the 0.1-ns
  tolerance of `doc/integration.rst`, and the cause was not found.
- The cell count (28,437) is below the 31,000 estimate with
  `BFLY_MULTS` at its largest value, and is reported as it is.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with its placed-timing check, the
equivalence proof of the placed netlist against the RTL, the early
sign-off on the placed layout and the floorplan check. `make signoff`
rebuilds every stage from a clean checkout to GDS and the hand-off views,
runs the whole sign-off, then the project's own checks
(`scripts/checks.mk`) and the read-in check of the views, and each of
them again on a bad input, where it must fail. Run 010 took 25 minutes on
8 cores, and `.ci/run` took 3 minutes 17 seconds on a clean clone of
commit c75367a with an empty `HOME` (5 passed, 0 failed).
`make signoff SIGNOFF_FLAGS=--record` also writes the run's
figures to `runs/signoff.csv`. `make handoff` writes the hand-off views
into `build/handoff/`, `make release-views` copies the LEF and Liberty
views into `views/`, and `doc/integration.rst` says how the chip reads
them in.

`build/` holds every product and is never committed. The project needs
the IHP SG13G2 PDK (`$PDK_ROOT`), the OpenROAD flow scripts' IHP platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, SBY with Yosys and Z3 for
the mutant proofs, and the sign-off command `signoff`, whose verdict is
the project's sign-off. The synthesis,
place-and-route, simulation and equivalence tools, their versions and
the step each one runs are described in `tools/README.rst`.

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
| `constraints/` | constraints by mode |
| `flow/` | one layout script per stage |
| `scripts/` | the project's own checks |
| `formal/` | proofs of the surviving mutants |
| `views/` | the LEF and Liberty views of the release, written by `make release-views` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
| `tools/` | the tool layer |
