.. ===========================================================================
.. design_review.rst   Review findings and their coverage
.. ===========================================================================

============================
Batten-SQM design review
============================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. The serious findings, each with its failing case, the fix
taken into the specification and the test or run that covers it, are
listed in the following table. Runs named ``bench:NAME`` are runs of the
top-level testbench (``tb/sqm_tb.sv``, ``+test=NAME``). Runs named
``model:NAME`` are self-tests of the reference model
(``model/test_model.py``).

====  =======================================  ========  ====================================  ===================================
Id    Failing case                             Severity  Fix                                   Covered by
====  =======================================  ========  ====================================  ===================================
R1    The next frame's load overwrote the      high      Phases run one after another: load,   ``bench:workload`` (Welch checked
      in-place FFT banks before the power                FFT, power (specification 6). Four    against the model frame by frame),
      pass had read them, and window plus                multipliers serve one phase at a      RTL assertion in ``u_transform``
      power needed five multipliers.                     time.                                 on FFT bank writes
R2    A 22-bit code fraction drifts 26 chips   high      48-bit code phase with a 38-bit       ``model:r2_drift``,
      over 2,048 GPS periods.                            fraction, rate changes at a code      ``bench:fold_nco``
                                                         wrap (specification 3.2).
R3    Welch sums sized for 61,000 frames       high      Power scaled by 2^-7, 40-bit sums     ``model:r3_welch_headroom``,
      saturate in the longest epoch.                     with saturation and a sticky flag,    ``bench:saturation``
                                                         sized for 2^17 frames
                                                         (specification 3.9).
R4    A core-only reset mid-packet let a data  high      Only the fabric reset clears          ``bench:reset_core``,
      beat decode as a header, and dropped               framing. The receiver drops the rest  ``bench:reset_fabric``
      ``m_axis_tvalid`` before its handshake.            of an open packet, the transmitter
                                                         ends with an aborted trailer
                                                         (interface 8).
R5    An epoch start queued after a dump       high      A dump state holds later commands in  ``bench:dump_start``
      cleared words the dump had not read.               the command FIFO until its last read
                                                         (interface 9).
R6    Accumulation started and stopped at      high      Fold and eye accumulation starts and  ``bench:fold_nco``,
      arbitrary code phases, so bins held                stops at code wraps, Welch takes      ``bench:stop_cases``
      unequal period counts.                             whole frames, counts are reported
                                                         (interface 7).
R7    SRAM input hold of 1.0 to 1.1 ns at the  high      SRAM clock pins early by the tree,    Sign-off hold in ``func`` at the slow,
      slow corner failed at about 490 pins.              delay cells at SRAM inputs, hold      typical and fast corners (run 005,
                                                         repaired at both corners.             passed)
R8    SRAM read paths left 0.81 ns, less       high      Each SRAM and its pin registers on    Sign-off setup in ``func`` at the slow
      unshared clock path and a late SRAM                one clock gate inside its wrapper     corner, SRAM read paths included (run
      clock.                                             (specification 5.2).                  005, passed)
R9    A macro placed at fixed coordinates      medium    Macro positions computed by query     Floorplan check in CI
      reached beyond the core.                           from the core box and LEF sizes.      (``scripts/check_floorplan.tcl``),
                                                                                               early sign-off
====  =======================================  ========  ====================================  ===================================

The lesser findings are listed in the following table.

====  =============================================  ==========================================  ==========================
Id    Case                                           Fix                                         Covered by
====  =============================================  ==========================================  ==========================
L1    Same-counter hits read and wrote one eye       Read dropped on a registered bypass hit     ``bench:same_counter``,
      word on both ports in one edge.                (specification 5.3).                        RTL assertion in ``u_eye``
L2    A 16x16 product takes 7.5 to 8.6 ns at the     Two pipeline stages per multiply.           Placed timing at the slow
      slow corner.                                                                               corner
L3    A clipped full-scale input overflows a         The butterfly saturates (specification      ``model:clipped_tone``,
      schedule set for a 127 tone.                   3.8).                                       ``bench:clipped``
L4    Early or missing ``tlast`` had no outcome.     Malformed packets are discarded with one    ``bench:packets``
                                                     response (interface 4).
L5    A stop during the sweep, and pipelines         Outcome specified, valid flags cleared      ``bench:stop_cases``
      frozen by their gates.                         before a gate closes (specification 4).
====  =============================================  ==========================================  ==========================

2. Second review
================

A second reading of the plan found the cases of the following table.

====  =============================================  ==========================================  ==========================
Id    Case                                           Fix                                         Covered by
====  =============================================  ==========================================  ==========================
S1    With the NCOs stopped in idle, a new epoch     ``VALID_COUNT`` runs in idle. An epoch      ``bench:fold_nco``
      starts at a code and carrier phase that the    can start at a programmed count with
      host can't know.                               programmed phases (``AT_COUNT``), and
                                                     reports ``EPOCH_START``.
S2    An epoch with code rate 0 never wraps, so      Before the first wrap, rate writes apply    ``bench:stop_cases``
      neither stop nor a rate change takes           and ``STOP`` ends the epoch at once. A
      effect.                                        second ``STOP`` ends it mid-period.
S3    A reset of one domain reaches the other        Pointers cross through four stages, the     ``bench:resets_together``
      side's FIFO pointers before the reset          reset state through two, and each side
      indication, which reads stale words.           clears its own pointers (specification
                                                     5.4).
S4    During a core-only reset the receiver          ``s_axis_tready`` is low during the         ``bench:reset_core``
      accepted and discarded whole packets.          reset. Only a packet open when it fell is
                                                     dropped (interface 8).
S5    After a fabric-only reset a new header was     The core's decoder returns to its header    ``bench:reset_fabric``
      taken as the data of a partial command.        state (interface 8).
S6    A dump during an epoch had no outcome, and     ``DUMP`` and ``START`` during an epoch are  ``bench:dump_start``
      waiting for idle blocked a later ``STOP``.     refused with ``BUSY`` at once.
====  =============================================  ==========================================  ==========================

Note that S4 leaves a window of up to three ``fabric_clk`` edges after
``core_rst_n`` falls in which beats are still taken and then discarded,
because the fabric side learns of the reset through a synchronizer. No
response is sent for a command lost in that window.

3. Closure review of the signed-off layout
==========================================

A reading of the layout signed off by run 006 found the items of the
following table. Each was fixed at its cause, and the layout was signed
off again by run 010 (``make signoff`` with ``--record`` from a clean
checkout of commit d99c474).

====  =============================================  ==========================================  ===========================
Id    Finding                                        Fix                                         Closed by
====  =============================================  ==========================================  ===========================
C0    The locked limits hold a goal on the die       Limits copied from the lock (d1aa14e).      run 010, ``goals`` and
      area, the outline fixed at RTL freeze.                                                     ``lock``
C1    The west column held no front-end cell.        The front end is placed in a region at the  run 007 (record), run 010
                                                     south of the column, found from the core
                                                     box (f1b6c51).
C2    Three commands of the router stood in the      Behind hook procedures in ``tools/``        run 010, ``drc`` and ``lvs``
      layout scripts, and the proof target named     (554b2f1), GDS merged by KLayout, target    on the merged GDS
      its tool.                                      renamed ``equivalence`` (158e2c1).
C3    The four-state check ran on the synthesized    ``scan_out`` is the chain's end ANDed with  run 010, ``check-xstate`` on
      netlist, because ``scan_out`` was unknown      ``scan_en`` (73f8f4e, f4c7b16). The check   the final netlist, and its
      after reset on the final one.                  covers every output port (9cc819d).         failing case
C4    An assertion in ``sqm_control`` fired from an  Every RTL check waits for its module's      run 010, ``check-ones`` (12
      all-ones start before the reset acted.         reset (d806190).                            runs from all ones) and its
                                                                                                 failing case
C5    Records gave the chains as 1,450 flops, and    Chain lengths from the stitching report     runs 005, 006 and 010
      lacked paths by group and the drop on VSS.     (a5e9ef9), paths by group and both rails
                                                     in the record of run 010.
C6    The reasons for four surviving mutants         SBY checks (``make formal-mutants``):       ``doc/verification.rst``,
      rested on monitors.                            28 and 101 proved, 4 proved in part, 97     section 4. Mutant 97 proved
                                                     undecided (bounded to 80 steps), then 97    by ``make formal-mutant97``
                                                     proved by induction with lemmas.            (section 4.3)
====  =============================================  ==========================================  ===========================

The whole trial runs 008 and 009 found two more faults on the way, which
were fixed before run 010. The core clock skew with the SRAM pins was
0.805 ns, over its 0.6-ns limit, after the front end moved (commit
d8b190c), and the floorplan check's chain trace stopped at the new scan
output gate (commit d99c474).

4. ECO 1
========

ECO 1 changes the outcome of a ``STOP`` decoded after the epoch's last
sample (doc/interface.rst, section 7.1) and keeps the architecture. The
cases of the following table were worked through the plan of the change
and the RTL. The bench cases named are in the ``stop_cases`` run of the
patched bench.

====  =============================================  ==========================================  ===========================
Id    Case that can fail                             Fix or reason                               Test or run
====  =============================================  ==========================================  ===========================
E1    A ``STOP`` decoded at E + 1, the cycle in      The boundary is the NCO's decision:         ``stop_cases``, decode from
      which the NCO takes the last pair, reaches     ``accum_closing`` gates the stop flags.     E - 3 to E + 7 in four
      the NCO a cycle late. Counted as during        A ``STOP`` decoded at E still acts.         groups, sums compared
      accumulation it marks a complete epoch                                                     with a reference epoch
      ``INCOMPLETE``.
E2    Without a stated decode delay the boundary     The delay is stated: the 8th or 9th         ``stop_cases`` places each
      cannot be placed at the ports.                 ``core_clk`` edge after the beat.           ``STOP`` by port edges and
                                                                                                 accepts either outcome only
                                                                                                 at the 8th
E3    The router moves neighbouring wires, so a      The goals allow 400 rerouted nets for       runs 013 and 015, ``frozen``
      size from the netlist difference alone         158 nets whose pins change (record 012).    and ``goals``
      would be missed.
E4    1.1's views in views/ would break the 1.0      1.1's LEF and Liberty stand in views/1.1    runs 013 to 016,
      ``[[rebuilt]]`` check.                         under the ECO configuration's own           ``rebuilt`` of both
                                                     ``[[rebuilt]]``.                            configurations
E5    A ``make signoff`` without the ECO, or a CI    ``make signoff`` runs ``eco-signoff``       runs 013 and 015, CI
      without its coverage and mutants, leaves the   after 1.0. CI runs ``eco-bench``.           ``eco-bench``
      ECO unjudged.
E6    The last sample in lane 1.                     Same boundary for either lane.              ``stop_cases``, two lane 1
                                                                                                 groups
E7    A ``STOP`` with ``STOP_PENDING`` set.          A late second ``STOP`` sets no              ``stop_cases``, two groups
                                                     ``INCOMPLETE``.                             ended by a pending ``STOP``
E8    A ``STOP`` beside a ``DUMP`` request.          The ``DUMP`` is refused with ``BUSY`` at    ``stop_cases``, E on the
                                                     once and the ``STOP`` is served.            40th and 6th edge
E9    A ``STOP`` in the first cycle after a core     Answered ``NOT_RUNNING``, ``STATUS`` 0.     ``stop_cases``, ``STOP``
      reset.                                                                                     held on the closed port
E10   An epoch of one period ends while ``STATE``    The aligning outcome is also gated by       ``stop_cases``, one-period
      still reads aligning.                          ``accum_closing``. The specification now    epoch with E on the 9th
                                                     gives both sides of E.                      and 7th edge
E11   The stop flags gained a path from the NCO's    The aligning state's transition is kept     record 012: setup 0.072 ns
      period compare into the state machine, with    as in 1.0, only the flags are gated, and    before; run 013: +1.094 ns
      0.072 ns of setup slack on the ECO layout.     the new logic is sized before routing.      on that path
E12   When the last sample is in lane 1 and no       Not changed by ECO 1. Stated in section     Listed open. The bench
      valid cycle follows, draining waits for one    7.1 of the interface for both versions.     streams 16 pairs after E
      more valid cycle.
====  =============================================  ==========================================  ===========================

5. Compact derivative
=====================

The compact derivative (doc/specification.rst, section 14) lays the 1.1
function out anew at 65% starting utilization, with spare cells. The cases
of the following table were found by reading the plan of the derivative
against the 1.0 scripts (D1 to D5) and while building it (D6 to D13).
Runs 017 and 018 are in runs/.

====  =============================================  ==========================================  ===========================
Id    Case that can fail                             Fix or reason                               Test or run
====  =============================================  ==========================================  ===========================
D1    A listed miss gives ``SIGNOFF OPEN`` with      ``make signoff`` passes a sign-off run      ``make test-signoff-verdict``
      exit 0, so a ``make signoff`` that tests       only on its last line ``SIGNOFF PASS``      (stand-in OPEN and PARTIAL
      exit codes would pass it.                      with exit 0 (scripts/signoff_verdict.py),   verdicts with exit 0 fail),
                                                     for each of 1.0, 1.1 and 2.0.               run 018
D2    Spare flops with tied clocks leave endpoints   The spare flops are clocked by              sign-off ``constrained`` and
      unconstrained and stop the scan stitcher.      ``core_clk``, with D tied low and reset     ``clocks``, floorplan check
      Spares made before placement or held against   inactive, made at the end of global         ``spares/flops`` and
      change stop the clock-tree builder.            placement and left free: only the gates     ``chain_count``, scan shift
                                                     and tie cells are dont_touch.               check, runs 017 and 018
D3    At 65% the transform channel cannot hold the   The Welch and snapshot memories face each   compact/plan.py (every zone
      butterfly, the packet unit, the Welch loop     other in the channel's west and the FFT     at most 65.5%), ``make
      and the snapshot, and forcing the butterfly    banks in its east. The butterfly is not     units`` channel densities
      between the banks failed in 1.0.               forced: it lands between its banks by       and butterfly distances,
                                                     itself.                                     run 017
D4    The floorplan check would hold the             The check reads the derivative's settings   ``make compact-check-
      derivative to 1.0's 53%.                       file, and counts the planned spare area     floorplan``: the compact
                                                     into the utilization.                       floorplan checked with
                                                                                                 1.0's settings fails on
                                                                                                 its utilization
D5    With four macro rows the dump and control      A passage of 100 um is kept between the     ``make units`` passage
      wiring has no north-south path unless a        two macros of each half of the middle       density, global route
      passage is kept.                               band, besides the front-end column.         without overflow, run 017
D6    A setting added to a shared script moves the   Each new setting's 1.0 value keeps the      scripts/compare_builds.py on
      1.0 or 1.1 layout.                             old behaviour.                              builds before and after the
                                                                                                 change (run 017), and the
                                                                                                 1.0 and 1.1 ``record``
                                                                                                 checks (run 018)
D7    With the north and south rows starting at      The settings name the macros that bound     place log: the region spans
      the core's west edge, the front-end region,    the column on the east and on the south.    20-274 x 257-926 um
      bounded by every macro's west keep-out,
      would be empty.
D8    Legalization moves spare cells by a row into   Groups keep 8 um clear of every keep-out    floorplan check
      a macro's pin-side strip (115 cells in the     and strip.                                  ``spares/clear``, and its
      first layout).                                                                             failing copy with a spare
                                                                                                 cell moved into a strip
D9    One tie cell for a whole group would drive     Each group has two low and one high tie     sign-off ``electrical``
      18 inputs, over the fanout limit of 8.         cell, with at most eight loads each.
D10   Spares of over 7,000 um2 would push the die    The groups take 5,167 um2, and the die      sign-off ``goals``
      over the locked 2,490,000 um2.                 is 2,478,674 um2.                           (``die_area_um2``)
D11   The 1.0 hand-off, early sign-off and views     The sub-make passes the derivative's own    ``rebuilt`` of all three
      targets write fixed folders, which the         hand-off, sign-off and early folders, and   configurations, run 018
      derivative would overwrite.                    its views stand in views/2.0.
D12   A metal-only change needs to find the          A table of every spare cell, its place      views/2.0/spares.txt,
      spares.                                        and its nets ships with the views.          written by ``make
                                                                                                 compact-handoff``
D13   The spare gates' open outputs have no net,     The query skips a pin without a net. An     ``make compact-checks``
      and the read-in check's query for unannotated  open output drives no load, so it needs     (``handoff-check`` of the
      drivers warned once for each (288), which      no parasitics.                              2.0 views with no warning)
      fails a read that must not warn.
====  =============================================  ==========================================  ===========================

6. ECO 2
========

ECO 2 (doc/specification.rst, section 15) makes version 3 of the function
on the routed 2.0 database in spare cells and metal alone. The cases of
the following table were found by reading the plan of the change (M1 to
M5) and while making it (M6 and M7). Records 021 and 022 are in runs/.

==  ===============================================  ===========================================  ================================
Id  Case that can fail                               Fix or reason                                Test or run
==  ===============================================  ===========================================  ================================
M1  ECO 1's make include applied every patch in      ECO 1 applies patches 01 and 02 by name.     1.0, 1.1 and 2.0 final layouts
    eco/patches, and 2.0 is built from its copy,     ECO 2 applies all four to a copy of its own  compared with run 019's
    so a third patch there would turn 1.1 and 2.0    (build/eco2/src).                            (scripts/compare_builds.py);
    into version 3 and move ECO 2's base.                                                         ``rebuilt`` of views 1.1 and 2.0
M2  ``[frozen]`` ``layers`` names the layers whose   ``layers`` are TopVia1, TopMetal1, TopVia2   sign-off ``frozen``;
    wires must match the start. Listing the signal   and TopMetal2. ``base_layers`` and           ``make test-masks`` (a copy
    layers fails on the first new wire, and the      ``placement`` hold the cells, and a layer-   with an Activ shape added
    grid that must not move goes unchecked.          by-layer GDS comparison lists the changed    fails)
                                                     masks.
M3  A spare gate's output had no net in 2.0, so the  The nets with Metal1 or Metal2 wire within   sign-off ``frozen`` goals;
    held route finds no access to it, and a          1 um of a cell whose pins changed are freed  held route with no access
    ``nets_rerouted`` goal set from the change list  and counted before the first route (31 of    error (record 022)
    alone would be missed.                           them, 23 change-list nets, 6 for the
                                                     router).
M4  Synthesis folds the ``ID`` constant into the     The change list is written by hand in the    sign-off ``equiv`` and
    read multiplexer, and a netlist difference asks  spare cell types, and proved equal to the    ``rtl``; the version 3 bench
    for cells that the spares lack (ECO 1's ``ID``   patched RTL.                                 on the final netlist
    change took 19).                                                                              (``gatesim``)
M5  No buffer can be added, so a reused driver       ``field[1]`` (8 loads) is not reused; its    edit stage's fanout stop,
    at the fanout limit of 8 would break it, and     inverter is. A spare buffer takes the        sign-off ``electrical``;
    the floorplan check's spare rules fail on the    740-um wire of ``accum_ended``. The          ``make eco2-check-floorplan``
    used spares.                                     floorplan check reads the change list.       with three failing copies
M6  A closing cycle without a valid cycle could      The closing cycle acts as a valid cycle      version 3 bench runs with
    add the last visit twice or lose it, or end      with no accumulating sample, in the first    valid stopped after lane 1
    draining before the update is written.           cycle of ``accum_ended``, when the control   and after lane 0 (sums
                                                     has just reloaded its 16 drain cycles.       against the model)
M7  The change's cells are dont_touch spares,        The edit lifts dont_touch for each move      edit stage, record 021
    which also guards their pins against the edit.   and sets it again.
==  ===============================================  ===========================================  ================================

7. Low-power respin
===================

Release 2.2 (doc/specification.rst, section 16) lays version 3 out anew in
the 2.0 outline with a clock-gate patch. The cases of the following table
were found by reading the plan of the respin (P1 to P4) and while making
it (P5 to P9). Records 024 and 025 are in runs/.

==  ===============================================  ===========================================  ================================
Id  Case that can fail                               Fix or reason                                Test or run
==  ===============================================  ===========================================  ================================
P1  Gates clustered at the clock port split each     One gate per unit ahead of the unit's own    own clock-tree check on 2.2
    SRAM from its own registers: the SRAM clock pin  gates (``u_gate_fold`` and four more). The   (skew, insertion and each SRAM
    and the wrapper's registers hang on separate     wrapper gates stay in the wrappers, beside   lead judged against 0.3 to 0.5
    long branches, and OCV on them eats the 0.2-ns   their macros, with their lead buffers, and   ns); hold of the sign-off run at
    lead window.                                     the placer puts each unit gate by the gates  both corners; the proof of the
                                                     that it drives.                              patch against version 3
P2  Removing the delay cells on SRAM data and        Every SRAM input keeps its delay cell, and   hold of the sign-off run in both
    address pins leaves 0.15 to 0.43 ns of hold      the hold repair of 2.2 is the 2.0 repair.    modes at every corner; hold
    missing at the slow corner, since the macro's                                                 buffers by kind against 2.1's
    hold time exceeds what the lead can give.                                                     (record 025)
P3  A shared flow change renames the cells and nets  Every 2.2 change is switched on by           1.0, 1.1, 2.0 and 2.1 final
    of 2.1's change list, so the 2.1 edit stops and  lowpower/settings.tcl alone; the defaults    layouts compared with run 022's
    ``make signoff`` fails for shipped releases.     in flow/settings.tcl keep the earlier        (scripts/compare_builds.py);
                                                     behaviour, and 2.2's core is 2.0's.          ``rebuilt`` of views 1.0 to 2.1
P4  An idle gain costs in the workload and in        The saving each target needs was set by      idle and workload power of 2.2
    ``power_mw``: gates moved to the root add a      group before the changes (record 024). The   against 2.1 by group and unit;
    buffered line per unit in the workload.          fine gates of the packet unit and epoch      ``power_mw`` goal of the sign-
                                                     control gain in both runs, and the unit      off run
                                                     gates sit by their own gates, not at the
                                                     root.
P5  The pin placer moves pins with the netlist: 116  ``pin_places`` takes every pin's layer and   ``make lp-check-pins`` (2.2
    of 125 pins of the first 2.2 floorplan stood     shape from views/2.1/batten_sqm.lef.         against 2.1, and 1.1 against
    elsewhere than in 2.0, so the abstract would                                                  2.1, which must fail)
    change.
P6  The checker takes a gate that drives an SRAM     The proof bypasses the five unit gates       ``make lp-equivalence``, ``make
    clock pin as a cell, and cannot pair the         ahead of SRAM clock pins, and the RTL        test-lp-equivalence``, ``make
    wrapper gates once a unit gate stands ahead of   asserts in every bench run that no gate      test-lp-gate-check``
    them in one netlist alone (the proof ends        below them opens while they are shut.
    without a verdict).
P7  The sign-off timer takes a gate whose enable is  The spare gate's enable is on ``test_mode``  sign-off ``constrained``; ``make
    tied low for a constant clock, whatever its      and its test enable is tied low, the same    lp-check-floorplan`` (a copy
    test enable does, so with the enable tied low    function. ``test_mode`` is timed as a        with the enable tied high fails)
    the 32 shift paths out of the spare flops were   static port in the 2.2 flow.
    untimed.
P8  The unit gates delay each wrapper's branch by a  The pin buffers' taps are chosen first by a  own clock-tree check on 2.2 with
    gate: one SRAM lead fell to 0.235 ns and the     lead inside the window, a short lead takes   the lead window
    skew rose to 0.624 ns in trial layouts.          one further step below its pin's tap, and
                                                     early branches are balanced to 0.40 ns.
P9  ``test_mode`` had no budget, so the spare        constraints/test_mode.sdc, read by the 2.2   the flow's constrained check at
    gate's enable check was unconstrained in the     flow alone; sign-off holds ``test_mode`` by  each stage
    flow.                                            case analysis in both modes.
==  ===============================================  ===========================================  ================================

8. Speed grade at 135 MHz
=========================

Release 2.3 (doc/specification.rst, section 17) is the 2.2 sources laid
out anew in the same outline and closed at a 135 MHz core clock. The
cases of the following table were found by reading the plan of the grade
(S1 to S3) and while making it (S4 to S9). Records 028 and 029 are in
runs/.

==  ===============================================  ===========================================  ====================================
Id  Case that can fail                               Fix or reason                                Test or run
==  ===============================================  ===========================================  ====================================
S1  A shared constraint file edited for 135 MHz      2.3 has its own clock file (7.407 ns,        ``sdc``, ``exceptions`` and
    breaks the rebuild of 1.0 to 2.2, and a reset    crossings at 7.0 ns), port file (resets at   ``slack`` of the 2.3 sign-off run;
    bound left at 8.0 ns fails the grade's ``sdc``   7.0 ns) and read-in top, named only by       ``make fast-check-constraints`` and
    check. The views' read-in check would still      2.3's settings, modes, design description    its two failing copies (a reset
    time them at 120 MHz.                            and own checks. The shared files stay as     bound of 8.0 ns, a changed sample
                                                     they are, and each grade file may differ     budget); scripts/compare_builds.py
                                                     from its shared file only in the period and  on 1.0 to 2.2 against run 026; the
                                                     the bounds.                                  read-in check of the 2.3 views at
                                                                                                  135 MHz
S2  A path left between 0 and +0.15 ns leaves no     Every function-mode path at the slow corner  ``make fast-check-floor`` on the
    room for a metal-only change the size of ECO 2   that does not start at an SRAM output pin    sign-off run's endpoint slacks, and
    (0.14 ns of new wire).                           keeps +0.15 ns, and a macro read into its    ``make test-fast-check-floor`` (a
                                                     first register keeps 0. The integration      floor of 5.0 ns must fail);
                                                     notes list the reads under +0.15 ns.         doc/integration.rst, section 13
S3  The own power runs pass only the test name, so   The 2.3 power and all-ones runs pass         the idle-ratio check and ``make
    the bench runs at 8.333 ns and the scripts time  ``+period_ns=7.407`` (``BENCH_PLUSARGS``)    fast-power`` on 2.3, with the
    with the 120 MHz clock file, and the idle ratio  and time with the grade's clock file (the    bench's clock line in record 029;
    and the by-group figures would be 120 MHz ones.  ``func_clocks`` setting).                    the ``power_mw`` goal of the
                                                                                                  sign-off run
S4  Synthesis read the shared clock and port files   The synthesis script takes the files from    the 2.3 synthesis report at 7.407
    by name, so 2.3 would be synthesized for 120     ``SYNTH_SDC``, which the grade's targets     ns; 2.2 rebuilt byte-equal with the
    MHz.                                             set. The default is the shared pair.         defaults (record 029)
S5  The clock-tree, power, timing-group and          These scripts and the view writer read the   the 2.3 clock-tree and power checks;
    root-power scripts and the hand-off view writer  clock and port files from the settings       ``make fast-check-min-period`` on
    named the shared clock file, so the 2.3 views    (``func_clocks``, ``func_ports``), and the   the 2.3 views
    and checks would carry 8.333 ns.                 read-in check its top from
                                                     ``handoff_top_sdc``.
S6  Views whose ``core_clk`` minimum period lies     The minimum period of every 2.3 Liberty      ``make fast-check-min-period`` (the
    above 7.407 ns hand the chip top a violation.    view is checked against 7.407 ns.            views held to 7.0 ns must fail)
S7  Releases built side by side read the same        Shared sources are written first, each line  ``make signoff`` of run 031. The
    stamps and may write the same run record, a      of releases then runs in its own folders     first side-by-side run (030) found
    stamp rename can race, and a release's checks    and each release serially (make -j1), a      the turn fault: ECO 1's read-in
    that only look for the files of the check        stamp is written under a name of its own     failing cases ran before its read-in
    before them run out of turn under the parallel   and renamed into place, and the sign-off     check
    make.                                            runs take turns.
S8  The placement estimate of the SRAM clock wires   Listed as open. The skew meets the limit     own clock-tree check on 2.3 (record
    reads the lead of ``u_fft_ram0`` 0.14 ns short   with no margin, and the routed leads stay    029)
    of the routed one, because its gate stands 330   in the window, so the lead settings of 2.2
    um from the macro in 2.3, and the routed skew    were kept.
    reaches the 0.6-ns limit.
S9  The routed repair of 2.3 resized chain 1's scan  The tracer passes every drive of the scan    ``make fast-check-final``, with a
    output gate to sg13g2_and2_2, and the floorplan  output gate's cell. The chain is shifted     copy whose chain 1 is cut ahead of
    check's chain tracer passed only the cell of     end to end by the scan check and by          its gate, which must fail
    the setting, so it failed a chain that shifts.   sign-off.
==  ===============================================  ===========================================  ====================================

9. Long-code derivative
=======================

Release 3.0 (doc/specification.rst, section 18) holds 2,048 fold bins in
two 1024x64 banks and adds a period sign pattern, at 120 MHz in a new
outline. The cases of the following table were found by reading the plan
of the derivative (L1 to L10) and while making it (L11 to L14). The bench
runs are those of doc/verification.rst, section 12, and records 033 to
035 are in runs/.

===  ==============================================  ============================================  ====================================
Id   Case that can fail                              Fix or reason                                 Test or run
===  ==============================================  ============================================  ====================================
L1   An 11-bit chip index in ``CODE_PHASE``'s        ``CODE_PHASE`` keeps the layout of version    ``same_counter`` and every locked run
     fields reads version 3's word 0x07BF_FFFF as    3, and ``CODE_PHASE_HI`` holds chip bit 10.   on version 4; ``long_code`` (start
     chip 61, so the same-counter case                                                             near chip 2,045)
     accumulates nothing in 4,000 cycles.
L2   A fold lead of 0.50 ns with a spread of the     The fold leads stay within 2.2's, and the     the own clock-tree check and the
     rest of the tree of 0.09 to 0.16 ns takes the   read margin comes from the read registers     setup of the sign-off run on 3.0;
     skew over 0.6 ns.                               at the macro pins, fixed by the place step.   ``make long-read-paths`` (record 034)
L3   A B1I epoch of 20 periods sums to 4/20 of the   ``SIGN_PATTERN`` negates the samples of the   ``period_signs`` (0x7_2B20, bit-exact
     coherent amplitude, since each period carries   periods whose bit is 1. The interface         to the model) and the locked runs
     one Neumann-Hoffman chip.                       states the loss of GEO data and of GPS        with the pattern at 0
                                                     epochs beyond 20 periods.
L4   12-bit word counts wrap a 4,096-word fold       13-bit counts in the decoder and the dump     ``long_dump``
     dump to 0.                                      sequencer
L5   ``CODE_LEN`` 1,024, fold ``LOAD`` to words      The specification lists every changed         the bench patch, each change named
     2,048 to 4,095 and the new addresses change     behaviour (V1 to V11), and the bench patch    (doc/verification.rst, section 12);
     three locked checks.                            changes exactly those expectations.           the locked bench on versions 1 to 3
L6   A die goal of 2,860,000 um2 leaves 0.2% over    The goal is 2,880,000 um2.                    ``die_area_um2`` and ``die_aspect``
     the estimate, less than version 4 adds.                                                       of the sign-off run
L7   2.0's rows in the new core load each channel    The FFT banks stand side by side in the       record 033 (three arrangements at
     and the front-end column to about 69%.          middle band and the fold row starts east of   placement and global route)
                                                     a column that reaches the south edge.
L8   The longer sweep moves an ``AT_COUNT`` start    The interface gives the lead: 1,026 pairs     ``at_count_lead``
     by 512 cycles, so version 3's lead misses the   from the decode edge.
     count and waits 35.8 s.
L9   Bins 1,024 to 2,047 are zero only after a       Stated in the specification (V6).             ``long_dump``
     clearing sweep.
L10  A start chip at or above ``CODE_LEN`` counts    Listed as changed behaviour (V7).             ``start_chip``
     to 2,047 before it rolls over.
L11  The tree builder moves a free SRAM wrapper      The place stage fixes each wrapper gate       ``gate_distance`` of the floorplan
     gate towards its registers: five of eight       beside its macro's clock pins                 check, judged for 3.0, and
     stood 109 to 532 um from their macros in the    (``sram_gate_reach``).                        ``make long-check-floorplan`` (a gate
     first 3.0 build, as ``u_fft_ram0``'s did in                                                   moved 200 um must fail)
     2.3.
L12  A ``START`` or ``STOP`` transferred less than   The interface gives the 9th or 10th edge in   ``at_count_lead`` in each fifth of
     1.67 ns before a core edge is decoded one edge  that window for every command, a ``START``    the core period, and ``make
     later than outside it, so a lead of 1,033       taking effect at the next edge, and a lead    stop-window-probe`` for the
     pairs from the first edge misses.               of 1,035 pairs from the first edge, for       ``STOP`` placements of
                                                     every version.                                ``stop_cases``
L13  The own timing by class read the flow's         The script reads the sign-off run's           ``make long-timing-classes``; the
     nominal parasitics and ideal port budgets,      extraction and the built tree's port          2.3 layout of run 031 read again
     0.31 ns early on 2.3's recovery and 2.3 ns      budgets.                                      with sign-off's figures (record 035)
     early on its sample port.
L14  The 2.2 formal groups carry a 12-bit dump       Groups of version 4 widths                    ``make formal-long``
     word count, so a proof of survivor 104 on       (formal/scopes_lp_v4.v, scopes_v4.v).
     them reads a 4,096-word dump as 0 words.
===  ==============================================  ============================================  ====================================
