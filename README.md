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

**Status: not signed off.** The layout is routed and has been through a
first whole sign-off run, which ended at its time limit before the DRC
deck, so no verdict exists yet. Its open items are listed in
`signoff/pending` and below. The RTL is frozen at commit 2f5bf2c. The figures in this file come from commit
8e9719e (layout run 004) unless a row says otherwise.

## Targets and results

The targets of the specification are compared with the measured results
in the following table.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at the slow corner, function mode | 120 MHz (8.333 ns), setup slack at least 0 | +0.958 ns | flow, run 004 |
| Hold at the slow and fast corners, function mode | at least 0 | +0.060 ns (fast) | flow, run 004 |
| Setup and hold in function mode, every corner | no failing item | passed | sign-off, run 003 |
| Hold in shift mode | at least 0 | -0.297 ns in run 003; +0.069 ns in run 004 by the flow's own timing | sign-off 003, flow 004 |
| Fabric clock | 100 MHz, setup slack at least 0 | +2.529 ns | flow, run 004 |
| Core clock skew, SRAM clock pins included | at most 0.6 ns | 0.486 ns | flow, run 004 |
| Core clock insertion delay | at most 2.7 ns | 1.881 ns | flow, run 004 |
| SRAM clock lead over its registers | 0.3 to 0.5 ns | 0.32 to 0.38 ns | flow, run 004 |
| Sample bus input delay, west | 3.3 ns | met (sdc and slack passed) | sign-off, run 003 |
| Packet port input and output delay, north | 5.0 ns | met (sdc and slack passed) | sign-off, run 003 |
| Die aspect, long side east-west | 1.39 to 1.41 | 2,053.44 x 1,466.64 um, 1.400 | flow, run 004 |
| Utilization at the floorplan | 53% | 53.13% | flow, run 004 |
| Signal layers | Metal1 to Metal5 | passed | sign-off routing, run 003 |
| Static IR drop on each rail | at most 3% | passed | sign-off ir, run 003 |
| Standard-cell idle power over workload | at most 15% | 9.9% (4.02 mW over 40.69 mW) | `make check-idle-ratio` on the routed layout of 18:44 (run 002) |
| Frame period with `BFLY_MULTS` = 4 | at most 4,000 cycles | 3,758 (3,663 per frame transform) | bench workload |
| Same-counter run | bit-exact | passed | bench same_counter |
| Cells | about 31,000 | 28,437 (flat synthesis) | synthesis of the frozen RTL |
| Transform share of the cells | 25% to 40% | 35% | synthesis, units kept apart |
| Coverage | 90% of lines and branches | 99.5% lines, 98.5% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | sign-off mutants |
| DRC and LVS | no marker, no error | not yet judged (see open items) | |

## Open items

Closed: the specification, model, RTL, testbench and flow through
routing exist at full size; the bench, coverage and mutant checks pass;
placed, routed and partial sign-off timing meet at both corners; the
placed netlist is proved equal to the RTL; crossings, electrical, clock,
grid, antenna, IR-drop, power and routing checks pass.

Open, each with its figure in `signoff/pending` or `runs/`:

- DRC and LVS have not been judged on any layout. The first whole run
  ended at its two-hour limit two minutes into the DRC deck, and LVS
  stopped with an error of the sign-off command on kit cells that the GDS
  did not hold. The GDS now carries every kit cell; no LVS run has
  judged it yet.
- The fixes for shift-mode hold, the scan chain ends, the crossing list
  and the `fabric_rst_n` port buffer pass a partial sign-off on run 004,
  but no whole run has confirmed them.
- Gate-level simulation failed three runs on snapshot words that were
  never written. The testbench was mended afterwards, and gatesim has not
  been run again.
- The goals, faults, levels and record checks were not reached, and
  `runs/signoff.csv` has not been written.
- The ECO stage has run but found nothing to repair, so it has never
  edited a layout.
- Five mutants survive with the bars met (27 of 30, 18 of 20). They
  change nothing that a test at the ports can see from a start of zeros:
  two lost resets in the packet port, a fold busy term hidden by the
  drain time, a repeated transform clear and a decoder data register
  that is never read while reloaded. The two-port SRAM model hides a
  same-address clash, so that hazard rests on RTL assertions.
- `scan_out` is unknown after reset in function mode on the stitched
  netlist, because the chains end on flops without a reset. The
  four-state check runs on the synthesized netlist, where it is tied.
- The cell count (28,437) is below the 31,000 estimate with
  `BFLY_MULTS` at its largest value, and is reported as it is.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with its placed-timing check, the
equivalence proof of the placed netlist against the RTL, the early
sign-off on the placed layout and the floorplan check. `make signoff`
rebuilds every stage from a clean checkout to GDS and runs the whole
sign-off and the project's own checks (`scripts/checks.mk`), and
`make handoff` writes the hand-off views into `build/handoff/`.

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
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/integration.rst` | notes for the chip's top level |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and the table generator |
| `tb/`, `tests/` | the top-level testbench and its generated cases |
| `constraints/` | constraints by mode |
| `flow/` | one layout script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer |
