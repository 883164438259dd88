# Batten-SQM

Batten-SQM is the chip-domain and spectral analyzer of a GNSS
signal-quality monitor for GPS, GLONASS and SBAS L1 signals. It takes two
complex 8-bit samples a cycle from the front end at 120 MHz, removes the
carrier, folds the samples onto the chips of the spreading code, collects
eye statistics over the chip, and estimates the spectrum of the raw
samples by Welch averaging of Hann-windowed 512-point FFT frames. A host
controls it and reads its results through an AXI4-Stream packet port. It
is one flat hard macro on IHP SG13G2 with eight SRAM macros.

![Routed layout of release 1.1, runs 013 and 015](doc/images/layout.png)

**Status: release 1.1, signed off.** Release 1.1 is release 1.0 with
ECO 1, made as an ECO on the routed 1.0 database. It changes one thing for
a user: a `STOP` decoded after the epoch's last sample has no effect
(answered `OK`, no `STOP_PENDING` or `INCOMPLETE`, sums and counters as
without it), where 1.0 set `STOP_PENDING` or `INCOMPLETE` on an epoch that
had already completed, and `ID` reads 0x5351_4D02. `doc/interface.rst`,
section 7.1, gives the outcome of both versions, with the decode delay of
a `STOP` that lets a host place it at the ports. The pins and the LEF are
those of 1.0, and the netlist and timing views change
(`doc/integration.rst`, section 9).

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
0880a0b (run 015) rebuilt release 1.0 to GDS and signed it off again
(`SIGNOFF PASS`, its figures equal to those of run 010), then applied
ECO 1 to its final database and signed the ECO layout off with its own
configuration, `signoff/batten_sqm_eco1.toml` (`SIGNOFF PASS`, 31 checks
passed, frozen included). Every own check passed on both layouts, the
read-in check of both sets of hand-off views included, and each failed on
its bad input. `signoff run --release` of the ECO configuration on the
same build then passed with nothing open (run 016). `signoff/pending` is
empty. Runs 013 and 014 had given the same verdicts and figures on commit
d3e32d6, whose bench was looser in one case (record 015). The figures in
this file come from runs 010 (1.0) and 015 (1.1) unless a row says
otherwise, and the commits after 0880a0b change documents and records
only.

ECO 1 stays within the targets that record 012 set from the netlist
difference before the frozen check was first read, as the following table
gives.

| Figure of the frozen check | Goal | Run 015 |
|---|---|---|
| Cells added | at most 80 | 72 |
| Cells removed | at most 35 | 29 |
| Cells resized | at most 10 | 0 |
| Cells moved | 0 | 0 |
| Nets rerouted | at most 400 | 222 |

## Targets and results

The targets of the specification are compared with the measured results
of both releases in the following table. Release 1.0 is run 010 on commit
d99c474, and release 1.1 is run 015 on commit 0880a0b.

| Target | Limit | 1.0 (run 010) | 1.1 (run 015) | Source |
|---|---|---|---|---|
| Core clock at the slow corner, function mode | 120 MHz (8.333 ns), setup slack at least 0 | +1.122 ns | +1.094 ns | sign-off slack |
| Hold, function mode, every corner | at least 0 | +0.038 ns (fast) | +0.038 ns (fast) | sign-off slack |
| Setup and hold, shift mode, every corner | at least 0 | setup +7.267 ns, hold +0.064 ns (fast) | setup +7.263 ns, hold +0.064 ns (fast) | sign-off slack |
| Fabric clock | 100 MHz, setup slack at least 0 | met (+2.760 ns by the flow) | met (+2.760 ns by the flow) | sign-off slack |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.534 ns | 0.534 ns | own check |
| Core clock insertion delay | at most 2.7 ns | 1.833 ns | 1.833 ns | own check |
| SRAM clock lead over its registers | 0.3 to 0.5 ns | 0.31 to 0.37 ns (placement estimate) | unchanged, the ECO keeps the tree | flow |
| Port skew of port registers | at most 0.5 ns | 0.156 ns | 0.156 ns | sign-off clocks |
| Sample bus input delay, west | 3.3 ns | met | met | sign-off sdc and slack |
| Packet port input and output delay, north | 5.0 ns | met | met | sign-off sdc and slack |
| Die outline, frozen at RTL freeze | 2,053.44 x 1,466.64 um within 0.5% | 3,011,657 um2, aspect 1.400 | the same | sign-off goals |
| Utilization at the floorplan | 53% | 53.13% | the same floorplan | own floorplan check |
| Signal layers | Metal1 to Metal5 | passed | passed | sign-off routing |
| Static IR drop on each rail | at most 3% | 0.113% on VDD (1.36 mV), 0.076% on VSS (0.92 mV) | 0.113% on VDD (1.36 mV), 0.076% on VSS (0.92 mV) | sign-off ir |
| Standard-cell idle power over workload | at most 15% | 9.3% (3.797 mW over 40.766 mW) | 9.3% (3.809 mW over 40.775 mW) | own check |
| Power, workload | none | 57.1 mW | 57.1 mW | sign-off power |
| Frame period with `BFLY_MULTS` = 4 | at most 4,000 cycles | 3,758 | 3,758 | sign-off goals |
| Same-counter run | bit-exact | passed | passed | bench same_counter |
| Outputs after reset, final netlist | none unknown | all 43 output bits known | all 43 output bits known | own four-state check |
| Cells | about 31,000 | 28,437 (flat synthesis) | 28,546 in the synthesis of the patched RTL, which is not laid out; the ECO adds 72 cells to the 1.0 layout and removes 29 | synthesis and frozen check |
| Transform share of the cells | 25% to 40% | 35% | unchanged | synthesis, units kept apart |
| Coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | 99.7% lines, 98.7% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | 29 of 30, 17 of 20 (also in run 016) | sign-off mutants |
| DRC | no marker | 0 markers, 590 rules | 0 markers, 590 rules | sign-off drc |
| LVS | no error | passed | passed | sign-off lvs |
| Hand-off views read in at a top of two blocks | no warning, timing within tolerance | passed | passed | own read-in check |

In 1.0 the worst function-mode setup paths at the slow corner are SRAM
reads of the eye loop into its read-modify-write (`u_eye_ram1` to
`read_data_q`, +1.122 ns). In 1.1 the worst is the new logic from the code
NCO to `u_control.incomplete` (+1.094 ns). Record 013 gives the paths.

## Open items

Closed: the specification, model, RTL and testbench at full size, the
layout to GDS, the whole sign-off of 1.0 (runs 010 and 015), its release
bars (run 011), the hand-off views with their read-in check, the items of
the closure review (`doc/design_review.rst`, section 3), and ECO 1 with its
review (section 4), sign-off (run 015) and release bars (run 016).

Open, or not checked, with the reason:

- DRC ran the kit's main deck (590 rules). The extra rules are left out of
  a design of over 10,000 cells, at a release too, and the density rules
  were not checked, because fill is added at the chip's top level. The
  SRAM macros are black boxes in DRC and LVS.
- The sign-off command's `rtl` check settles some multiplier compare
  points by random simulation, not by proof, in both releases. The
  project's own proof of the placed 1.0 netlist against the RTL
  (`make equivalence`) is complete. Each changed input of ECO 1 was proved
  equal to the patched netlist by an SMT solver, and the sign-off's
  `equiv` check proves the ECO netlist against that synthesis. All hold
  `scan_en` at 0.
- Mutants survive with the bars met: 28 of 30 and 18 of 20 in 1.0, 29 of
  30 and 17 of 20 in 1.1 (runs 013 and 015). The survivors are mutations of the
  same set in both (1.0's mutant 4 is numbered 5 in the draw of 1.1). The
  command's proof decides mutants 28 and 94 in some runs and not in
  others, because it stops after about a minute. SBY
  checks (`make formal-mutants`) prove mutant 28 equivalent and mutant 101
  within its group of units, and mutant 4 in part. The proof of mutant 97
  is undecided, so `make formal-mutants` fails and is not part of
  `make signoff`. See `doc/verification.rst`, sections 3 to 5.
- In the version 2 bench, a `STOP` that acts at E in an epoch that reaches
  `PERIODS` looks at the ports like version 1's late `STOP_PENDING`, so the
  bench would pass version 1 there where either outcome is allowed. The
  bench's other known weaknesses are listed in `doc/verification.rst`,
  section 5.
- When the last accumulated sample is in lane 1 and no valid cycle
  follows, draining waits for one more valid cycle, in both releases. The
  interface now says so, and ECO 1 does not change it
  (`doc/design_review.rst`, E12).
- The two-port SRAM model hides a same-address clash, so that hazard
  rests on RTL assertions.
- The four-state check starts the final netlist from X with idle inputs
  only.
- The butterfly no longer sits between the FFT banks since the front end
  moved into the west column (record 007). Timing and routing are met
  there.
- The 1.0 flow's repair stage on the routed layout found nothing to
  repair, so it has never edited a layout. ECO 1 has its own repair stage,
  which found nothing to repair either, since the new logic is sized
  before routing.
- ECO 1's route holds every untouched 1.0 wire, except the wires on
  Metal1 and Metal2 beside the new cells, whose pins must be reached. The
  router moved 23 of those nets, and no clock net.
- Antennas of the ECO's nets are repaired only by the router's own layer
  jumps during the held route, and the route stage then stops on any fault
  left. A trial of record 012 needed one jump, and runs 013 and 015 none. No diode
  is added, because a diode would be a new cell that the held route can't
  place.
- The block's static timing from the hand-off views reads function-mode
  setup up to 0.049 ns better than the sign-off, within the 0.1-ns
  tolerance of `doc/integration.rst`, and the cause was not found.
- The cell count (28,437) is below the 31,000 estimate with
  `BFLY_MULTS` at its largest value, and is reported as it is.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks for 1.0 and, on the patched sources, for the ECO configuration
(`make eco-bench`), the flow through placement with its placed-timing
check, the equivalence proof of the placed netlist against the RTL, the
early sign-off on the placed layout and the floorplan check. `.ci/run` took
4 minutes 54 seconds on a clean clone of commit 0880a0b with an empty
`HOME` (6 passed, 0 failed), while the release run 016 shared the machine.

`make signoff` rebuilds every stage of 1.0 from a clean checkout to GDS
and the hand-off views, runs the whole sign-off, the project's own checks
(`scripts/checks.mk`) and the read-in check of the views, and each of them
again on a bad input, where it must fail. It then runs `make eco-signoff`,
which applies the patches in `eco/patches` to a copy of the sources,
synthesizes the patched RTL, finds the netlist difference, makes the ECO
on the final 1.0 database (`eco/`), writes the ECO's views into
`build/eco1/handoff/`, and runs the ECO configuration's whole sign-off and
the same own checks on the ECO layout. It passes only when both parts
pass. Run 015 took 45 minutes on 8 cores. `make signoff SIGNOFF_FLAGS=--record`
also writes both runs' figures to `runs/signoff.csv`. `make handoff` and
`make eco-handoff` write the views, and `make release-views` and
`make eco-release-views` copy the LEF and Liberty views into `views/` and
`views/1.1/`. `doc/integration.rst` says how the chip reads them in.

`build/` holds every product and is never committed. The project needs
the IHP SG13G2 PDK (`$PDK_ROOT`), the OpenROAD flow scripts' IHP platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, SBY with Yosys and Z3 for
the mutant proofs and the ECO's proofs, GNU patch, and the sign-off command `signoff`, whose verdict is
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
| `views/`, `views/1.1/` | the LEF and Liberty views of releases 1.0 and 1.1, written by `make release-views` and `make eco-release-views` |
| `eco/` | ECO 1: the patches, the netlist difference and the ECO's layout scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
| `tools/` | the tool layer |
