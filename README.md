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

**Status: signed off.** `make signoff` on commit 0557a4a (run 006)
rebuilt the layout to GDS, and the sign-off command gave `SIGNOFF PASS`
in both modes at the slow, typical and fast corners (30 checks passed,
four with nothing to judge). The project's own checks passed in the same
run, and each failed on its bad input. `signoff/pending` is empty. The
RTL is frozen at commit 2f5bf2c. The figures in this file come from run
006 on commit 0557a4a unless a row says otherwise, and the commits after
it change documents only.

## Targets and results

The targets of the specification are compared with the measured results
in the following table. Sign-off figures come from run 006 (`make
signoff` on commit 0557a4a), whose layout is the same as that of runs 004
and 005.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at the slow corner, function mode | 120 MHz (8.333 ns), setup slack at least 0 | +0.891 ns | sign-off slack, run 006 |
| Hold, function mode, every corner | at least 0 | +0.044 ns (fast) | sign-off slack, run 006 |
| Setup and hold, shift mode, every corner | at least 0 | setup +6.955 ns, hold +0.043 ns (fast) | sign-off slack, run 006 |
| Fabric clock | 100 MHz, setup slack at least 0 | met (+2.529 ns by the flow) | sign-off slack, run 006; flow, run 004 |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.486 ns | `make signoff` own check, run 006 |
| Core clock insertion delay | at most 2.7 ns | 1.737 ns | `make signoff` own check, run 006 |
| SRAM clock lead over its registers | 0.3 to 0.5 ns | 0.32 to 0.38 ns | flow, run 004 |
| Sample bus input delay, west | 3.3 ns | met | sign-off sdc and slack, run 006 |
| Packet port input and output delay, north | 5.0 ns | met | sign-off sdc and slack, run 006 |
| Die aspect, long side east-west | 1.39 to 1.41 | 2,053.44 x 1,466.64 um, 1.400 | sign-off goals, run 006 |
| Utilization at the floorplan | 53% | 53.13% | own floorplan check, run 006 |
| Signal layers | Metal1 to Metal5 | passed | sign-off routing, run 006 |
| Static IR drop on each rail | at most 3% | 0.091% (VDD) | sign-off ir, run 006 |
| Standard-cell idle power over workload | at most 15% | 10.1% (4.111 mW over 40.528 mW) | `make signoff` own check, run 006 |
| Frame period with `BFLY_MULTS` = 4 | at most 4,000 cycles | 3,758 (3,663 per frame transform) | sign-off goals, run 006 |
| Same-counter run | bit-exact | passed | bench same_counter |
| Cells | about 31,000 | 28,437 (flat synthesis) | synthesis of the frozen RTL |
| Transform share of the cells | 25% to 40% | 35% | synthesis, units kept apart |
| Coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | sign-off coverage, run 006 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off mutants, run 006 |
| DRC | no marker | 0 markers, 590 rules | sign-off drc, run 006 |
| LVS | no error | passed | sign-off lvs, run 006 |

## Open items

Closed: the specification, model, RTL and testbench at full size, the
layout to GDS, the whole sign-off (run 006, `SIGNOFF PASS`) and the
project's own checks in `make signoff`.

Open, or not checked, with the reason:

- The release bars (`signoff run --release`) have not been applied.
- DRC ran the kit's main deck (590 rules). The extra rules are not run on
  a design of over 10,000 cells, and the density rules were not checked,
  because fill is added at the chip's top level. The SRAM macros are
  black boxes in DRC and LVS.
- The sign-off command's `rtl` check settled 227 of 19,679 compare points
  (multiplier partial products) by random simulation, not by proof. The
  project's own proof of the placed netlist against the RTL is complete.
  Both hold `scan_en` at 0.
- Five mutants survive with the bars met (28 of 30, 17 of 20). None can
  be shown at the ports by a legal stimulus, for the reasons given in
  `doc/verification.rst`. Those reasons were checked by monitors in
  simulation, not proved.
- The two-port SRAM model hides a same-address clash, so that hazard
  rests on RTL assertions.
- `scan_out` is unknown after reset in function mode on the stitched
  netlist, because the chains end on flops without a reset. The
  four-state check runs on the synthesized netlist, where it is tied.
- From an all-ones start, one RTL assertion fires before the internal
  reset has acted (see `doc/verification.rst`).
- The ECO stage has run but found nothing to repair, so it has never
  edited a layout.
- The cell count (28,437) is below the 31,000 estimate with
  `BFLY_MULTS` at its largest value, and is reported as it is.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with its placed-timing check, the
equivalence proof of the placed netlist against the RTL, the early
sign-off on the placed layout and the floorplan check. `make signoff`
rebuilds every stage from a clean checkout to GDS, runs the whole
sign-off, then the project's own checks (`scripts/checks.mk`) and each
of them again on a bad input, where it must fail. It takes about two
hours on 8 cores, and `make signoff SIGNOFF_FLAGS=--record` also writes
the run's figures to `runs/signoff.csv`. `make handoff` writes the
hand-off views into `build/handoff/`.

`build/` holds every product and is never committed. The project needs
the IHP SG13G2 PDK (`$PDK_ROOT`), the OpenROAD flow scripts' IHP platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator and the sign-off command
`signoff`, whose verdict is the project's sign-off. The synthesis,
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
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
| `tools/` | the tool layer |
