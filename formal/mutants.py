#!/usr/bin/env python3
# ============================================================================
# mutants.py   Mutant copies of the RTL and their proof setups
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
FORMAL = ROOT / "formal"

# ----------------------------------------------------------------------------
# Mutations
# ----------------------------------------------------------------------------

# The control's drain counter and settle count, and the settle count alone
DRAIN_BLOCK = ("    always @(posedge clk or negedge rst_n) begin\n"
               "        if (!rst_n) begin\n"
               "            drain_count  <= 5'd0;\n"
               "            settle_count <= 3'd0;\n"
               "        end else begin\n"
               "            if (enter_draining || (epoch_state == STATE_DRAINING && accum_ended))\n"
               "                drain_count <= DRAIN_CYCLES;\n"
               "            else if (drain_count != 5'd0)\n"
               "                drain_count <= drain_count - 5'd1;\n\n")

SETTLE_BLOCK = ("    always @(posedge clk or negedge rst_n) begin\n"
                "        if (!rst_n) begin\n"
                "            settle_count <= 3'd0;\n"
                "        end else begin\n")

# Each mutation is a list of (file, text, replacement). The text must occur
# exactly once, so that a change of the RTL stops the generator.
MUTATIONS = {
    "4": [
        ("sqm_dump_sequencer.v",
         "            mem_active  <= 1'b0;\n", ""),
        ("sqm_dump_sequencer.v",
         "            mem_active  <= active_next;\n", ""),
        ("sqm_dump_sequencer.v",
         "    always @(posedge clk or negedge rst_n) begin\n"
         "        if (!rst_n) begin\n"
         "            mem_request <= 1'b0;\n",
         "    always @(posedge clk)\n"
         "        mem_active <= active_next;\n\n"
         "    always @(posedge clk or negedge rst_n) begin\n"
         "        if (!rst_n) begin\n"
         "            mem_request <= 1'b0;\n"),
    ],
    "28": [
        ("sqm_fold.v",
         "decode_busy | hold1_valid | hold2_valid",
         "decode_busy | 1'b0 | hold2_valid"),
    ],
    # The drain count holds its value through every reset, as in a
    # simulation of the RTL without its reset line
    "94": [
        ("sqm_control.v", DRAIN_BLOCK,
         "    always @(posedge clk)\n"
         "        if (rst_n) begin\n"
         "            if (enter_draining || (epoch_state == STATE_DRAINING && accum_ended))\n"
         "                drain_count <= DRAIN_CYCLES;\n"
         "            else if (drain_count != 5'd0)\n"
         "                drain_count <= drain_count - 5'd1;\n"
         "        end\n\n" + SETTLE_BLOCK),
    ],
    # A plain flop in place of the reset one, as mutant 4 is modelled. It
    # keeps counting down through a reset.
    "94_running": [
        ("sqm_control.v", DRAIN_BLOCK,
         "    always @(posedge clk) begin\n"
         "        if (enter_draining || (epoch_state == STATE_DRAINING && accum_ended))\n"
         "            drain_count <= DRAIN_CYCLES;\n"
         "        else if (drain_count != 5'd0)\n"
         "            drain_count <= drain_count - 5'd1;\n"
         "    end\n\n" + SETTLE_BLOCK),
    ],
    "97": [
        ("sqm_transform.v",
         "        .clear                  (clear),\n",
         "        .clear                  (epoch_start),\n"),
    ],
    "101": [
        ("sqm_command_decoder.v",
         "        if (data_taken) begin\n"
         "            data     <= beat_data;\n"
         "            value_ok <= beat_value_ok;\n"
         "        end\n",
         "        data <= beat_data;\n"
         "        if (data_taken)\n"
         "            value_ok <= beat_value_ok;\n"),
    ],
    # Caught by the bench, for the failing runs
    "102": [
        ("sqm_fft_sequencer.v",
         "    output reg        issue_swap,\n",
         "    output wire       issue_swap,\n"),
        ("sqm_fft_sequencer.v",
         "    reg [1:0] phase;\n",
         "    reg issue_swap_q;\n"
         "    assign issue_swap = ~issue_swap_q;\n\n"
         "    reg [1:0] phase;\n"),
        ("sqm_fft_sequencer.v",
         "            issue_swap  <= load_swap;",
         "            issue_swap_q <= load_swap;"),
        ("sqm_fft_sequencer.v",
         "            issue_swap  <= fft_swap;",
         "            issue_swap_q <= fft_swap;"),
        ("sqm_fft_sequencer.v",
         "            issue_swap  <= power_swap;",
         "            issue_swap_q <= power_swap;"),
    ],
    "107": [
        ("sqm_fold.v",
         "assign busy = lane0_on | lane1_on | track_open | decode_busy | hold1_valid | hold2_valid",
         "assign busy = 1'b0"),
    ],
    "113": [
        ("sqm_fold.v",
         "clear_active | (mem_write_request & ~mem_bank);",
         "clear_active | (mem_write_request & 1'b1);"),
    ],
    "110": [
        ("sqm_command_decoder.v",
         "assign memory_load        = (opcode == OPCODE_LOAD);",
         "assign memory_load        = ~(opcode == OPCODE_LOAD);"),
    ],
}

# The draw of version 4 numbers mutants 4 and 107 as 5 and 110
MUTATIONS["5_v4"] = MUTATIONS["4"]
MUTATIONS["110_v4"] = MUTATIONS["107"]

# ----------------------------------------------------------------------------
# Setups
# ----------------------------------------------------------------------------

# The fold's neighbours hold their memory requests and epoch signals low in
# reset, and the dump takes the read data four edges after each read request.
FOLD_ENVIRONMENT = """    always @*
        if (!rst_n)
            assume (!mem_request && !mem_write && mem_select == 3'd0
                    && !unit_en && !epoch_active && !clear_active);

    reg [3:0] read_returns = 4'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            read_returns <= 4'd0;
        else
            read_returns <= {read_returns[2:0], mem_request & ~mem_write};
"""


# The register file takes write data only with a write
REGISTER_WRITE = {"register_write_data": "!design_register_write || "
                                         "(mutant_register_write_data == design_register_write_data)"}

# A fabric reset lasts 16 fabric cycles or more, which holds fabric_in_reset
# for about 18 core cycles. The proofs ask for 8 only.
COMMAND_ENVIRONMENT = """    reg [3:0] fabric_edges = 4'd0;

    always @(posedge clk)
        fabric_edges <= fabric_in_reset ? fabric_edges + {3'd0, fabric_edges != 4'd8} : 4'd0;

    always @*
        if (fabric_edges != 4'd0 && fabric_edges != 4'd8)
            assume (fabric_in_reset);
"""

# The decoder's data must agree only where a register write or a load
# executes, and the dump's write data only for a load. A memory transfer of
# several words is always a dump, which the decoder follows to its end.
DATA_LEMMAS = dict(
    induction=12,
    lemmas={"u_decoder.data": None, "u_dump.mem_write_data": None},
    internal={
        "phase":       "design.u_decoder.phase",
        "opcode":      "design.u_decoder.opcode",
        "data":        "design.u_decoder.data",
        "data_mutant": "mutant.u_decoder.data",
        "write_data":  "design.u_dump.mem_write_data",
        "write_data_mutant": "mutant.u_dump.mem_write_data",
        "mem_write":   "design.u_dump.mem_write",
        "words_left":  "design.u_dump.words_left",
    },
    invariants="""    localparam [3:0] PHASE_EXECUTE   = 4'd3;
    localparam [3:0] PHASE_LOAD_WAIT = 4'd5;
    localparam [3:0] PHASE_DUMP      = 4'd8;

    always @* begin
        if (phase == PHASE_EXECUTE && (opcode == 8'h01 || opcode == 8'h06))
            assert (data_mutant == data);
        if (mem_write)
            assert (write_data_mutant == write_data);
        if (words_left != 12'd0)
            assert (phase == PHASE_LOAD_WAIT || phase == PHASE_DUMP);
        if (phase == PHASE_DUMP)
            assert (!mem_write);
    end
""")

# mode miter:  two copies of the scope share every input and are compared at
#              every output of the scope
# mode shadow: inside one copy of the scope, a second sequencer or epoch
#              control sees what the mutant would give it, and its outputs are
#              compared with the design's own
SETUPS = {
    "mutant4": dict(
        mutant="4", scope="formal_command", mode="miter", multiclock=False,
        expect="fail", environment=COMMAND_ENVIRONMENT, compare=REGISTER_WRITE),
    "mutant4_after_reset": dict(
        mutant="4", scope="formal_command", mode="miter", multiclock=False,
        expect="pass", environment=COMMAND_ENVIRONMENT, induction=4,
        lemmas={"u_dump.mem_active": "rst_n || !rst_n_previous"},
        compare={**REGISTER_WRITE, "mem_active": "(rst_n || !rst_n_previous) ? "
                               "(mutant_mem_active == design_mem_active) : "
                               "(design_mem_select == 3'd0 && !design_mem_request)"}),
    "mutant4_fold": dict(
        mutant=None, scope="formal_fold_banks", mode="miter", multiclock=True,
        expect="fail", extra_inputs=["mem_extra"],
        mutant_inputs={"mem_active": "mem_active | (mem_extra & !rst_n)"},
        compare={"mem_read_data": "!read_returns[3] || "
                                  "(mutant_mem_read_data == design_mem_read_data)"},
        environment=FOLD_ENVIRONMENT),
    "mutant28_shadow": dict(
        mutant="28", scope="formal_drain_shadow", mode="shadow", shadow="control",
        multiclock=True, expect="pass", depth=120),
    "mutant97": dict(
        mutant="97", scope="formal_epoch", mode="shadow", shadow="sequencer", multiclock=True,
        expect="pass"),
    "mutant101": dict(
        mutant="101", scope="formal_command", mode="miter", multiclock=False,
        expect="fail", environment=COMMAND_ENVIRONMENT, compare=REGISTER_WRITE),
    "mutant101_loads": dict(
        mutant="101", scope="formal_command", mode="miter", multiclock=False,
        expect="pass", environment=COMMAND_ENVIRONMENT,
        compare={**REGISTER_WRITE, "mem_write_data": "!design_mem_write || "
                                   "(mutant_mem_write_data == design_mem_write_data)"},
        **DATA_LEMMAS),
    "killed107_shadow": dict(
        mutant="107", scope="formal_drain_shadow", mode="shadow", shadow="control",
        multiclock=True, expect="fail", depth=120),
    "killed113_banks": dict(
        mutant="113", scope="formal_fold_banks", mode="miter", multiclock=True,
        expect="fail", environment=FOLD_ENVIRONMENT),
    "killed102": dict(
        mutant="102", scope="formal_epoch", mode="shadow", shadow="sequencer", multiclock=True,
        expect="fail"),
    "killed110_induction": dict(
        mutant="110", scope="formal_command", mode="miter", multiclock=False,
        expect="fail", environment=COMMAND_ENVIRONMENT, induction=4,
        lemmas={"u_dump.mem_active": "rst_n || !rst_n_previous"}, compare=REGISTER_WRITE),
    "killed110_loads": dict(
        mutant="110", scope="formal_command", mode="miter", multiclock=False,
        expect="fail", environment=COMMAND_ENVIRONMENT, compare=REGISTER_WRITE,
        **DATA_LEMMAS),
    "killed110": dict(
        mutant="110", scope="formal_command", mode="miter", multiclock=False,
        expect="fail", environment=COMMAND_ENVIRONMENT, compare=REGISTER_WRITE),
}

# ----------------------------------------------------------------------------
# Mutant 97 by induction
# ----------------------------------------------------------------------------

# The mutant's sequencer misses the clear of every cycle with epoch_active
# low. The lemmas hold the design's sequencer idle with its counter at 0 in
# those cycles, and no snapshot ready, so that clear changes only frame and
# level, which the shadow compares only where they are read. Draining ends
# with the transform idle, and by then the code NCO has flushed its
# accumulate flags, so no snapshot can be ready in the first idle cycle.
EPOCH_WIRES = {
    "state":        "design.u_control.epoch_state",
    "active":       "design.u_control.epoch_active",
    "start":        "design.u_control.epoch_start",
    "unit_en":      "design.u_control.unit_en",
    "drain_count":  "design.u_control.drain_count",
    "stop_now":     "design.u_control.stop_now",
    "mode":         "design.u_code_nco.mode",
    "loaded":       "design.u_code_nco.loaded",
    "nco_valid":    "design.u_code_nco.nco_valid",
    "ended_delay":  "design.u_code_nco.ended_delay",
    "accum_ended":  "design.u_code_nco.accum_ended",
    "period_accumulate": "design.u_code_nco.period_accumulate",
    "delay_accumulate":  "design.u_code_nco.delay_accumulate",
    "fe_accumulate":     "design.u_code_nco.fe_accumulate",
    "ready":        "design.u_snapshot.snapshot_ready",
    "busy":         "design.u_transform.busy_q",
    "phase":        "design.u_transform.u_sequencer.phase",
    "counter":      "design.u_transform.u_sequencer.counter",
    "frame":        "design.u_transform.u_sequencer.frame",
    "level":        "design.u_transform.u_sequencer.level",
    "shadow_frame": "design.u_transform.u_sequencer_shadow.frame",
    "shadow_level": "design.u_transform.u_sequencer_shadow.level",
}

EPOCH_LEMMAS = """    localparam [2:0] STATE_IDLE         = 3'd0;
    localparam [2:0] STATE_CLEARING     = 3'd1;
    localparam [2:0] STATE_ARMED        = 3'd2;
    localparam [2:0] STATE_ACCUMULATING = 3'd4;
    localparam [2:0] STATE_DRAINING     = 3'd5;
    localparam [1:0] MODE_ALIGN         = 2'd0;
    localparam [1:0] MODE_DONE          = 2'd2;
    localparam [1:0] PHASE_IDLE         = 2'd0;

    wire draining  = (state == STATE_DRAINING);
    wire nco_fresh = (mode == MODE_ALIGN) && !loaded && !nco_valid;

    always @* begin
        // Epoch control
        assert (state <= STATE_DRAINING);
        assert (active == (state != STATE_IDLE));
        if (start)
            assert (state == STATE_CLEARING || state == STATE_ARMED);
        if (active)
            assert (unit_en);
        if (stop_now)
            assert (state == STATE_ACCUMULATING || draining);

        // Code NCO
        if (ended_delay != 3'd0 || accum_ended)
            assert (mode == MODE_DONE);
        if ((state == STATE_CLEARING || state == STATE_ARMED) && !start)
            assert (nco_fresh);
        if (draining)
            assert (mode == MODE_DONE || stop_now || nco_fresh);
        if (draining && drain_count <= {first_limit})
            assert (period_accumulate == 2'd0);
        if (draining && drain_count <= 5'd14)
            assert (delay_accumulate == 2'd0);
        if (draining && drain_count <= 5'd13)
            assert (fe_accumulate == 2'd0);

        // Transform
        if (phase == PHASE_IDLE)
            assert (counter == 10'd0);
        if (!busy)
            assert (phase == PHASE_IDLE);
        if (!active)
            assert (phase == PHASE_IDLE && !ready);
        if (phase != PHASE_IDLE)
            assert (shadow_frame == frame);
        if (phase[1])
            assert (shadow_level == level);
    end
"""

# The code NCO's wraps are cut, which leaves its phase adders out, and so
# is the start count compare. Each cut only widens what the proof covers.
EPOCH_CUTS = ["design.u_code_nco.lane1_wrap", "design.u_code_nco.next_wrap",
              "design.u_control.count_reached"]

MUTANT97_LEMMAS = dict(
    mutant="97", scope="formal_epoch", mode="shadow", shadow="sequencer", multiclock=True,
    induction=8, lemmas={"frame": None, "level": None}, cuts=EPOCH_CUTS, internal=EPOCH_WIRES)

# The failing case claims an empty first NCO stage from the first draining
# cycle, which a stop in ALIGNING just after a wrap breaks
SETUPS.update({
    "mutant97_lemmas": dict(
        expect="pass", invariants=EPOCH_LEMMAS.replace("{first_limit}", "5'd15"), **MUTANT97_LEMMAS),
    "mutant97_lemmas_early": dict(
        expect="fail", invariants=EPOCH_LEMMAS.replace("{first_limit}", "5'd16"), **MUTANT97_LEMMAS),
})

# A control that leaves draining while the transform is busy. Only the
# induction can fail here, because no bounded check reaches a full snapshot,
# so this setup is run by hand with the prove task alone.
SETUPS["mutant97_lemmas_unwaited"] = dict(
    SETUPS["mutant97_lemmas"], expect="fail",
    design_edits=[("sqm_control.v",
                   "wire units_busy     = fold_busy | eye_busy | transform_busy;",
                   "wire units_busy     = fold_busy | eye_busy;"),
                  ("sqm_transform.v", "    reg busy_q;\n", "    (* keep *) reg busy_q;\n")])

# ----------------------------------------------------------------------------
# Mutant 94 by induction
# ----------------------------------------------------------------------------

# The shadow is a mutated copy of the whole control on the design's inputs.
# Every register pair but drain_count is asserted equal, and drain_count only
# while draining. The shadow's drain count powers up free.
DRAIN_WIRES = {
    "state":              "design.u_control.epoch_state",
    "drain_count":        "design.u_control.drain_count",
    "shadow_drain_count": "design.u_control_shadow.drain_count",
}

DRAIN_LEMMAS = """    localparam [2:0] STATE_DRAINING = 3'd5;

    always @*
        if (state == STATE_DRAINING)
            assert (shadow_drain_count == drain_count);
"""

# The failing case enters draining without loading the count, in the
# design and in the shadow
UNLOADED = [("sqm_control.v",
             "            if (enter_draining || (epoch_state == STATE_DRAINING && accum_ended))\n",
             "            if (epoch_state == STATE_DRAINING && accum_ended)\n")]

MUTANT94_LEMMAS = dict(
    mutant="94", mode="shadow", shadow="control_copy", multiclock=True, depth=120,
    induction=2, lemmas={"drain_count": None}, free_power_up=["drain_count"],
    internal=DRAIN_WIRES, invariants=DRAIN_LEMMAS)

SETUPS.update({
    "mutant94_lemmas": dict(expect="pass", scope="formal_control_shadow", **MUTANT94_LEMMAS),
    "mutant94_lemmas_running": dict(
        expect="pass", scope="formal_control_shadow", **{**MUTANT94_LEMMAS, "mutant": "94_running"}),
    "mutant94_lemmas_unloaded": dict(
        expect="fail", scope="formal_control_shadow", design_edits=UNLOADED, **MUTANT94_LEMMAS),
})

# ----------------------------------------------------------------------------
# Version 3 setups
# ----------------------------------------------------------------------------

# These run on the version 3 sources (rtl/ with patches 01 to 04), given by
# --rtl. The control reads the fold's busy only while draining with its drain
# count at 0, so a fold that is idle there makes every busy term redundant.
# The guard proves this with the code NCO driving the fold, and the mutant
# shadows assume it, with the NCO's outputs free.
V3 = dict(scope_files=["scopes_v3.v"], version=3, multiclock=True, depth=120)

GUARD_WIRES = {
    "state":       "design.u_control.epoch_state",
    "drain_count": "design.u_control.drain_count",
    "fold_busy":   "design.fold_busy",
}

GUARD = """    localparam [2:0] STATE_DRAINING = 3'd5;

    always @*
        {check} (!(state == STATE_DRAINING && drain_count == 5'd0) || !fold_busy);
"""

# The NCO's wrap decisions and chip indices are cut, which leaves its phase
# adders out of the proof, and so is the start count compare. Each cut only
# widens what the proof covers.
GUARD_CUTS = ["design.u_code_nco.lane1_wrap", "design.u_code_nco.next_wrap",
              "design.u_code_nco.nco_bin0", "design.u_code_nco.nco_bin1",
              "design.u_control.count_reached"]

# A drain of one cycle in place of 16 lets the fold's busy decide the end
# of draining
SHORT_DRAIN = [("sqm_control.v",
                "    localparam [4:0] DRAIN_CYCLES  = 5'd16;\n",
                "    localparam [4:0] DRAIN_CYCLES  = 5'd1;\n")]

SETUPS.update({
    "drain_guard_v3": dict(
        mutant=None, scope="formal_drain_guard", mode="single", expect="pass",
        cuts=GUARD_CUTS, internal=GUARD_WIRES, invariants=GUARD.format(check="assert"), **V3),
    "drain_guard_v3_short": dict(
        mutant=None, scope="formal_drain_guard", mode="single", expect="fail",
        design_edits=SHORT_DRAIN, cuts=GUARD_CUTS, internal=GUARD_WIRES,
        invariants=GUARD.format(check="assert"), **V3),
    "mutant28_v3": dict(
        mutant="28", scope="formal_drain_free", mode="shadow", shadow="control", expect="pass",
        induction=4, lemmas={}, internal=GUARD_WIRES, invariants=GUARD.format(check="assume"), **V3),
    "mutant107_v3": dict(
        mutant="107", scope="formal_drain_free", mode="shadow", shadow="control", expect="pass",
        induction=4, lemmas={}, internal=GUARD_WIRES, invariants=GUARD.format(check="assume"), **V3),
    "mutant107_v3_unguarded": dict(
        mutant="107", scope="formal_drain_free", mode="shadow", shadow="control", expect="fail",
        **V3),
    "mutant28_v3_unguarded": dict(
        mutant="28", scope="formal_drain_free", mode="shadow", shadow="control", expect="pass",
        **V3),
    # The 2.2 sources, whose control has clock gates and scan_en, which the
    # 2.1 control lacks
    "mutant97_lemmas_lp": dict(
        expect="pass", invariants=SETUPS["mutant97_lemmas"]["invariants"],
        **{**MUTANT97_LEMMAS, **V3, "scope": "formal_epoch_lp"}),
    "mutant97_lemmas_early_lp": dict(
        expect="fail", invariants=SETUPS["mutant97_lemmas_early"]["invariants"],
        **{**MUTANT97_LEMMAS, **V3, "scope": "formal_epoch_lp"}),
    "mutant94_lemmas_lp": dict(
        expect="pass", **{**MUTANT94_LEMMAS, **V3, "scope": "formal_control_shadow_lp"}),
    "mutant94_lemmas_running_lp": dict(
        expect="pass", **{**MUTANT94_LEMMAS, **V3, "scope": "formal_control_shadow_lp", "mutant": "94_running"}),
    "mutant94_lemmas_unloaded_lp": dict(
        expect="fail", design_edits=UNLOADED,
        **{**MUTANT94_LEMMAS, **V3, "scope": "formal_control_shadow_lp"}),
})

# ----------------------------------------------------------------------------
# Version 4 setups
# ----------------------------------------------------------------------------

# The guard and the shadow of version 3, and the command group of mutant 4,
# on the version 4 sources (the 2.2 sources with
# long/patches/01_version4.patch). Their groups connect the control's
# scan_en, the period signs, CODE_PHASE_HI, SIGN_PATTERN and the wider chip
# indices, clearing address, CODE_LEN and word count. The command group has
# the clock gates of 2.2, so it runs in the multiclock mode.
V4 = dict(scope_files=["scopes_v4.v"], version=4, multiclock=True, depth=120)

SETUPS.update({
    "drain_guard_v4": dict(
        mutant=None, scope="formal_drain_guard_v4", mode="single", expect="pass",
        cuts=GUARD_CUTS, internal=GUARD_WIRES, invariants=GUARD.format(check="assert"), **V4),
    "drain_guard_v4_short": dict(
        mutant=None, scope="formal_drain_guard_v4", mode="single", expect="fail",
        design_edits=SHORT_DRAIN, cuts=GUARD_CUTS, internal=GUARD_WIRES,
        invariants=GUARD.format(check="assert"), **V4),
    "mutant110_v4": dict(
        mutant="110_v4", scope="formal_drain_free_v4", mode="shadow", shadow="control", expect="pass",
        induction=4, lemmas={}, internal=GUARD_WIRES, invariants=GUARD.format(check="assume"), **V4),
    "mutant110_v4_unguarded": dict(
        mutant="110_v4", scope="formal_drain_free_v4", mode="shadow", shadow="control", expect="fail",
        **V4),
    "mutant5_v4": dict(
        mutant="5_v4", scope="formal_command_v4", mode="miter", expect="fail",
        environment=COMMAND_ENVIRONMENT, compare=REGISTER_WRITE, **V4),
    "mutant5_v4_after_reset": dict(
        mutant="5_v4", scope="formal_command_v4", mode="miter", expect="pass",
        environment=COMMAND_ENVIRONMENT, induction=8,
        lemmas=SETUPS["mutant4_after_reset"]["lemmas"], compare=SETUPS["mutant4_after_reset"]["compare"], **V4),
    "mutant97_lemmas_v4": dict(
        expect="pass", invariants=SETUPS["mutant97_lemmas"]["invariants"],
        **{**MUTANT97_LEMMAS, **V4, "scope": "formal_epoch_v4"}),
    "mutant97_lemmas_early_v4": dict(
        expect="fail", invariants=SETUPS["mutant97_lemmas_early"]["invariants"],
        **{**MUTANT97_LEMMAS, **V4, "scope": "formal_epoch_v4"}),
    "mutant94_lemmas_v4": dict(
        expect="pass", **{**MUTANT94_LEMMAS, **V4, "scope": "formal_control_shadow_v4"}),
    "mutant94_lemmas_running_v4": dict(
        expect="pass", **{**MUTANT94_LEMMAS, **V4, "scope": "formal_control_shadow_v4", "mutant": "94_running"}),
    "mutant94_lemmas_unloaded_v4": dict(
        expect="fail", design_edits=UNLOADED,
        **{**MUTANT94_LEMMAS, **V4, "scope": "formal_control_shadow_v4"}),
})

# The shadow sequencer and its check, placed after the design's own
SHADOW_ANCHOR = "        .issue_index            (issue_index)\n    );\n"

SHADOW_OUTPUTS = [
    ("idle", 1), ("power_phase", 1), ("power_bins_read", 9),
    ("issue_load", 1), ("issue_butterfly", 1), ("issue_power", 1),
    ("issue_slot", 1), ("issue_swap", 1), ("issue_scale", 1),
    ("issue_word0", 8), ("issue_word1", 8), ("issue_snapshot_address", 9),
    ("issue_index", 8),
]

DESIGN_NAMES = {
    "idle": "sequencer_idle", "power_phase": "power_phase",
    "power_bins_read": "power_bins_read", "issue_load": "issue_load",
    "issue_butterfly": "issue_butterfly", "issue_power": "issue_power",
    "issue_slot": "issue_slot", "issue_swap": "issue_swap",
    "issue_scale": "issue_scale", "issue_word0": "issue_word0",
    "issue_word1": "issue_word1",
    "issue_snapshot_address": "issue_snapshot_address",
    "issue_index": "issue_index",
}

PROOF_TIMEOUT = 600
BMC_TIMEOUT = 300
BMC_DEPTH = {False: 40, True: 80}

# ----------------------------------------------------------------------------
# Source edits
# ----------------------------------------------------------------------------


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutants.py: {where}: expected text found {count} times: {old.strip()[:60]!r}")
    return text.replace(old, new)


def rename_modules(text):
    text = re.sub(r"\b(sqm_\w+|batten_sqm)\b", r"\1_mutant", text)
    return re.sub(r"\b(formal_(command|epoch|fold_banks|drain_guard|drain_free|control_shadow)\w*)\b", r"\1_mutant", text)


def write_sources(setup, work):
    design = work / "design"
    mutant = work / "mutant"
    design.mkdir(parents=True, exist_ok=True)
    mutant.mkdir(parents=True, exist_ok=True)
    edits = MUTATIONS.get(setup["mutant"], [])

    for source in sorted(RTL.glob("*.v")):
        text = source.read_text()
        for name, old, new in setup.get("design_edits", []):
            if name == source.name:
                text = replace_once(text, old, new, name)
        (design / source.name).write_text(text)

    if setup["mode"] == "single":
        return

    if setup["mode"] == "miter":
        scopes = [FORMAL / name for name in ["scopes.v"] + setup.get("scope_files", [])]
        for source in sorted(RTL.glob("*.v")) + scopes:
            text = source.read_text()
            for name, old, new in edits:
                if name == source.name:
                    text = replace_once(text, old, new, name)
            (mutant / source.name).write_text(rename_modules(text))
        return

    # Control copy: the mutated control under its own module name, with the
    # design's edits made after the mutation
    if setup["shadow"] == "control_copy":
        text = (RTL / "sqm_control.v").read_text()
        for name, old, new in edits + setup.get("design_edits", []):
            if name == "sqm_control.v":
                text = replace_once(text, old, new, name)
        text = replace_once(text, "module sqm_control (", "module sqm_control_mutant (", "sqm_control.v")
        (mutant / "sqm_control_mutant.v").write_text(text)
        return

    # Control shadow: the fold copy also gives its busy as the mutant has it
    if setup["shadow"] == "control":
        fold = design / "sqm_fold.v"
        text = fold.read_text()
        statement = re.search(r"^    assign busy = .*?;\n", text, re.M | re.S).group(0)
        mutated = statement
        for name, old, new in edits:
            mutated = replace_once(mutated, old, new, name)
        mutated = mutated.replace("assign busy =", "assign busy_mutant =")
        text = replace_once(text, statement, statement + "\n" + mutated, "sqm_fold.v")
        text = replace_once(text, "    output wire        busy,\n",
                            "    output wire        busy,\n    output wire        busy_mutant,\n", "sqm_fold.v")
        fold.write_text(text)
        return

    # Sequencer shadow: only the sequencer is copied, and the transform gains it
    text = (RTL / "sqm_fft_sequencer.v").read_text()
    for name, old, new in edits:
        if name == "sqm_fft_sequencer.v":
            text = replace_once(text, old, new, name)
    (mutant / "sqm_fft_sequencer.v").write_text(rename_modules(text))

    clear = "clear"
    for name, old, new in edits:
        if name == "sqm_transform.v":
            clear = "epoch_start"
    width = sum(bits for _, bits in SHADOW_OUTPUTS)
    ports = "".join(f"        .{port:<22} (shadow_{port}),\n" for port, _ in SHADOW_OUTPUTS)
    wires = "".join(f"    wire [{bits - 1}:0] shadow_{port};\n" for port, bits in SHADOW_OUTPUTS)
    design_bus = ", ".join(DESIGN_NAMES[port] for port, _ in SHADOW_OUTPUTS)
    shadow_bus = ", ".join(f"shadow_{port}" for port, _ in SHADOW_OUTPUTS)
    shadow = (
        "\n" + wires + "\n"
        "    sqm_fft_sequencer_mutant #(.BFLY_MULTS(BFLY_MULTS)) u_sequencer_shadow (\n"
        "        .clk                    (unit_clk),\n"
        "        .rst_n                  (rst_n),\n"
        f"        .clear                  ({clear}),\n"
        "        .start                  (snapshot_ready),\n"
        + ports.rstrip(",\n") + "\n    );\n\n"
        "    formal_shadow_check u_shadow_check (\n"
        f"        .expected ({{{256 - width}'d0, {design_bus}}}),\n"
        f"        .actual   ({{{256 - width}'d0, {shadow_bus}}})\n"
        "    );\n")
    transform = design / "sqm_transform.v"
    text = transform.read_text()
    transform.write_text(replace_once(text, SHADOW_ANCHOR, SHADOW_ANCHOR + shadow, "sqm_transform.v"))


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------


def scope_ports(scope):
    text = (FORMAL / "scopes.v").read_text() + (FORMAL / "shadows.v").read_text()
    text += (FORMAL / "scopes_v3.v").read_text() + (FORMAL / "scopes_v4.v").read_text()
    body = re.search(rf"module {scope} \((.*?)\);", text, re.S).group(1)
    ports = []
    for direction, width, name in re.findall(
            r"(input|output)\s+wire\s+(\[\d+:0\])?\s*(\w+)", body):
        bits = int(re.match(r"\[(\d+)", width).group(1)) + 1 if width else 1
        ports.append((direction, bits, name))
    return ports


def vector(bits):
    return f"[{bits - 1}:0] " if bits > 1 else ""


def write_harness(name, setup, work):
    multiclock = setup["multiclock"]
    ports = scope_ports(setup["scope"])
    shared = [(bits, port) for direction, bits, port in ports
              if direction == "input" and port not in ("clk", "rst_n", "scan_en")]
    shared += [(1, port) for port in setup.get("extra_inputs", [])]
    outputs = [(bits, port) for direction, bits, port in ports if direction == "output"]
    mutant_inputs = setup.get("mutant_inputs", {})

    setup["inputs"] = ["reset_in_n", "clk"] + [port for bits, port in shared]

    lines = ["module formal_miter ("]
    declared = ["    input wire reset_in_n"]
    if not multiclock:
        declared.append("    input wire clk")
    declared += [f"    input wire {vector(bits)}{port}" for bits, port in shared]
    lines.append(",\n".join(declared))
    lines.append(");\n")

    # Clock and reset
    if multiclock:
        lines += ["    reg clk = 1'b0;",
                  "    reg clk_previous = 1'b0;",
                  "",
                  "    always @($global_clock) begin",
                  "        clk <= !clk;",
                  "        clk_previous <= clk;",
                  "    end",
                  ""]
    lines += ["    wire rst_n;",
              "",
              "    sqm_reset_sync u_reset_sync (",
              "        .clk       (clk),",
              "        .rst_in_n  (reset_in_n),",
              "        .test_mode (1'b0),",
              "        .rst_out_n (rst_n)",
              "    );",
              ""]

    # Each reset lasts 16 clock edges or more
    lines += ["    reg [4:0] reset_edges = 5'd0;",
              "    reg       rst_n_previous = 1'b0;",
              "",
              "    always @(posedge clk) begin",
              "        reset_edges    <= reset_in_n ? 5'd0 : reset_edges + {4'd0, reset_edges != 5'd16};",
              "        rst_n_previous <= rst_n;",
              "    end",
              "",
              "    always @* begin",
              "        if ($initstate)",
              "            assume (!reset_in_n);",
              "        if (reset_edges != 5'd0 && reset_edges != 5'd16)",
              "            assume (!reset_in_n);",
              "    end",
              ""]

    # Inputs change only with the rising clock edge
    if multiclock:
        for bits, port in shared:
            lines.append(f"    reg {vector(bits)}{port}_previous;")
        lines.append("")
        lines.append("    always @($global_clock) begin")
        for bits, port in shared:
            lines.append(f"        {port}_previous <= {port};")
        lines.append("    end")
        lines.append("")
        lines.append("    always @*")
        lines.append("        if (!$initstate && !(clk && !clk_previous)) begin")
        for bits, port in shared:
            lines.append(f"            assume ({port} == {port}_previous);")
        lines.append("        end")
        lines.append("")

    if "environment" in setup:
        lines.append(setup["environment"])

    for index, condition in enumerate(setup.get("lemmas", {}).values()):
        if condition is not None:
            lines.append(f"    (* keep *) wire lemma{index} = {condition};")
    if "lemmas" in setup:
        lines.append("")

    copies = ["design", "mutant"] if setup["mode"] == "miter" else ["design"]
    for copy in copies:
        for bits, port in outputs:
            lines.append(f"    wire {vector(bits)}{copy}_{port};")
        lines.append("")
        module = setup["scope"] + ("_mutant" if copy == "mutant" else "")
        connections = []
        for direction, bits, port in ports:
            if port == "scan_en":
                signal = "1'b0"
            elif direction == "output":
                signal = f"{copy}_{port}"
            elif copy == "mutant" and port in mutant_inputs:
                signal = mutant_inputs[port]
            else:
                signal = port
            connections.append(f"        .{port:<20} ({signal})")
        lines.append(f"    {module} {copy} (")
        lines.append(",\n".join(connections))
        lines.append("    );\n")

    # One property for the whole scope, which suits the model checker better
    if setup["mode"] == "miter":
        compare = setup.get("compare", {})
        terms = []
        for bits, port in outputs:
            term = compare.get(port, f"mutant_{port} == design_{port}")
            terms.append(f"            ({term})")
        lines.append("    wire outputs_equal =")
        lines.append(" &&\n".join(terms) + ";\n")
        lines.append("    always @*")
        lines.append("        assert (outputs_equal);\n")

    lines.append("endmodule")
    (work / "harness.v").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Flat model with equal power-up state
# ----------------------------------------------------------------------------


def write_model(name, setup, work):
    design = sorted(str(path) for path in (work / "design").glob("*.v"))
    mutant = sorted(str(path) for path in (work / "mutant").glob("*.v"))
    tops = [setup["scope"], "sqm_reset_sync"]
    if setup["mode"] == "miter":
        tops.append(setup["scope"] + "_mutant")
    scopes = [str(FORMAL / "scopes.v"), str(FORMAL / "shadows.v")]
    scopes += [str(FORMAL / scope_file) for scope_file in setup.get("scope_files", [])]
    script = [
        f"read_verilog -formal {FORMAL / 'cells.v'}",
        "read_slang --ignore-assertions " + " ".join(f"--top {top}" for top in tops)
        + " " + " ".join(design + mutant + scopes),
        f"read_verilog -formal {work / 'harness.v'}",
        "hierarchy -top formal_miter",
        "proc",
        "flatten",
    ]
    # A single copy has no outputs, and only its checked wires keep it
    if setup["mode"] == "single":
        script.append("setattr -set keep 1 " + " ".join(f"w:{wire}" for wire in setup["internal"].values()))
    script += [
        "delete t:$print t:$scopeinfo",
        "chformal -lower",
        "opt_clean",
    ]
    script += [f"cutpoint w:{wire}" for wire in setup.get("cuts", [])]
    script += [f"write_rtlil {work / 'flat.il'}"]
    (work / "model.ys").write_text("\n".join(script) + "\n")
    with open(work / "model.log", "w") as log:
        result = subprocess.run(["yosys", "-s", str(work / "model.ys")],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"mutants.py: {name}: yosys failed, see {work / 'model.log'}")

    if setup["mode"] == "single":
        return 0

    # Pairs of registers by name
    if setup["mode"] == "miter":
        first, second = "design.", "mutant."
    elif setup["shadow"] in ("control", "control_copy"):
        first, second = "design.u_control.", "design.u_control_shadow."
    else:
        first, second = "design.u_transform.u_sequencer.", "design.u_transform.u_sequencer_shadow."
    text = (work / "flat.il").read_text()
    widths = {}
    for match in re.finditer(r"^  wire (?:width (\d+) )?(?:(?:input|output|inout) \d+ )?\\(\S+)$", text, re.M):
        widths[match.group(2)] = int(match.group(1) or 1)
    registers = set()
    for cell in re.finditer(r"^  cell \$(\w+) .*?^  end$", text, re.M | re.S):
        if re.search(r"dff|dlatch|\$ff\b", "$" + cell.group(1)):
            output = re.search(r"^    connect \\Q \\(\S+)$", cell.group(0), re.M)
            if output:
                registers.add(output.group(1))
    pairs = sorted(register for register in registers
                   if register.startswith(first) and second + register[len(first):] in registers)
    if not pairs:
        sys.exit(f"mutants.py: {name}: no register pairs found in the flat model")

    # Registers that no reset sets power up alike in the design and the
    # mutant, unless the mutant's own copy has no reset
    cells = ["  wire $formal$initial",
             "  cell $initstate $formal$initstate",
             "    connect \\Y $formal$initial",
             "  end"]
    free = setup.get("free_power_up", [])
    for index, register in enumerate(pairs):
        width = widths[register]
        if register[len(first):] in free:
            continue
        cells += [f"  wire $formal$equal{index}",
                  f"  cell $eq $formal$eq{index}",
                  "    parameter \\A_SIGNED 0",
                  "    parameter \\B_SIGNED 0",
                  f"    parameter \\A_WIDTH {width}",
                  f"    parameter \\B_WIDTH {width}",
                  "    parameter \\Y_WIDTH 1",
                  f"    connect \\A \\{register}",
                  f"    connect \\B \\{second}{register[len(first):]}",
                  f"    connect \\Y $formal$equal{index}",
                  "  end",
                  f"  cell $assume $formal$assume{index}",
                  f"    connect \\A $formal$equal{index}",
                  "    connect \\EN $formal$initial",
                  "  end"]

    # For induction every pair must stay equal, a listed one only under its
    # condition. These are proved along with the outputs.
    if "lemmas" in setup:
        conditions = {register: f"\\lemma{index}"
                      for index, register in enumerate(setup["lemmas"])}
        conditions.update({register: None for register, condition in setup["lemmas"].items()
                           if condition is None})
        for index, register in enumerate(pairs):
            width = widths[register]
            enable = conditions.get(register[len(first):], "1'1")
            if enable is None:
                continue
            cells += [f"  wire $formal$lemma_equal{index}",
                      f"  cell $eq $formal$lemma_eq{index}",
                      "    parameter \\A_SIGNED 0",
                      "    parameter \\B_SIGNED 0",
                      f"    parameter \\A_WIDTH {width}",
                      f"    parameter \\B_WIDTH {width}",
                      "    parameter \\Y_WIDTH 1",
                      f"    connect \\A \\{register}",
                      f"    connect \\B \\{second}{register[len(first):]}",
                      f"    connect \\Y $formal$lemma_equal{index}",
                      "  end",
                      f"  cell $assert $formal$lemma{index}",
                      f"    connect \\A $formal$lemma_equal{index}",
                      f"    connect \\EN {enable}",
                      "  end"]

    # Macro cut: the mutant reads what the design reads, and both must make
    # the same accesses
    if setup["mode"] == "miter":
        records = [register for register in pairs
                   if register.endswith(".access") or register.endswith(".access_toggle")]
        for index, register in enumerate(records):
            width = widths[register]
            cells += [f"  wire $formal$same{index}",
                      f"  cell $eq $formal$access{index}",
                      "    parameter \\A_SIGNED 0",
                      "    parameter \\B_SIGNED 0",
                      f"    parameter \\A_WIDTH {width}",
                      f"    parameter \\B_WIDTH {width}",
                      "    parameter \\Y_WIDTH 1",
                      f"    connect \\A \\{register}",
                      f"    connect \\B \\{second}{register[len(first):]}",
                      f"    connect \\Y $formal$same{index}",
                      "  end",
                      f"  cell $assert $formal$assert{index}",
                      f"    connect \\A $formal$same{index}",
                      "    connect \\EN 1'1",
                      "  end"]
        for wire in sorted(widths):
            if wire.startswith(second) and wire.endswith(".u_macro.read_value"):
                source = re.compile(r"^  cell \$anyseq \S+\n(?:    .*\n)*?    connect \\Y \\"
                                    + re.escape(wire) + r"\n  end\n", re.M)
                text, count = source.subn("", text)
                if count != 1:
                    sys.exit(f"mutants.py: {name}: no single source for {wire}")
                cells.append(f"  connect \\{wire} \\{first}{wire[len(second):]}")

    # RTLIL wants each wire declared before it is used
    wires = [line for line in cells if line.startswith("  wire ")]
    cells = [line for line in cells if not line.startswith("  wire ")]
    top = text.index("\n", text.index("module \\formal_miter")) + 1
    end = text.index("\nend\n", top)
    text = text[:top] + "\n".join(wires) + "\n" + text[top:end] + "\n" + "\n".join(cells) + text[end:]
    (work / "flat.il").write_text(text)
    return len(pairs)


# ----------------------------------------------------------------------------
# Invariants over internal registers
# ----------------------------------------------------------------------------


def write_invariants(name, setup, work):
    internal = setup["internal"]
    selection = " ".join(f"w:{wire}" for wire in internal.values())
    script = (f"read_rtlil {work / 'flat.il'}; expose {selection}; "
              f"rename formal_miter formal_core; write_rtlil {work / 'core.il'}")
    with open(work / "core.log", "w") as log:
        result = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"mutants.py: {name}: yosys failed, see {work / 'core.log'}")

    text = (work / "core.il").read_text()
    widths = {}
    for match in re.finditer(r"^  wire (?:width (\d+) )?(?:input|output) \d+ \\(\S+)$", text, re.M):
        widths[match.group(2)] = int(match.group(1) or 1)
    inputs = [(widths[port], port) for port in setup["inputs"] if port != "clk"]

    if setup["multiclock"]:
        lines = ["module formal_miter;", ""]
        connections = []
    else:
        lines = ["module formal_miter (", "    input wire clk", ");", ""]
        connections = ["        .clk (clk)"]
    lines += [f"    (* anyseq *) wire {vector(bits)}{port};" for bits, port in inputs]
    lines.append("")
    lines += [f"    wire {vector(widths[wire])}{local};" for local, wire in internal.items()]
    lines.append("")
    connections += [f"        .{port} ({port})" for bits, port in inputs]
    connections += [f"        .\\{wire} ({local})" for local, wire in internal.items()]
    lines.append("    formal_core core (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")
    lines.append(setup["invariants"])
    lines.append("endmodule")
    (work / "outer.v").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Proof files
# ----------------------------------------------------------------------------


def write_sby(name, setup, work):
    multiclock = setup["multiclock"]
    if "internal" in setup:
        sources = ("read_rtlil core.il\nread_verilog -formal outer.v", "core.il\nouter.v")
    else:
        sources = ("read_rtlil flat.il", "flat.il")
    text = f"""[tasks]
prove
bmc

[options]
prove: mode prove{f"{chr(10)}prove: depth {setup['induction']}" if "induction" in setup else ""}
bmc: mode bmc
bmc: depth {setup.get("depth", BMC_DEPTH[multiclock])}
multiclock {"on" if multiclock else "off"}
aigsmt z3
prove: timeout {PROOF_TIMEOUT}
bmc: timeout {BMC_TIMEOUT}

[engines]
prove: {"smtbmc z3" if "induction" in setup else "abc pdr"}
bmc: smtbmc z3

[script]
{sources[0]}
prep -top formal_miter

[files]
{sources[1]}
"""
    (work / f"{name}.sby").write_text(text)


def main():
    global RTL
    parser = argparse.ArgumentParser(description="write the mutant proof setups")
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("setups", nargs="*")
    parser.add_argument("--rtl", type=pathlib.Path, default=RTL,
                        help="RTL folder, rtl/ unless given")
    arguments = parser.parse_intermixed_args()
    RTL = arguments.rtl.resolve()

    names = arguments.setups or [name for name in SETUPS if "version" not in SETUPS[name]]
    for name in names:
        if name not in SETUPS:
            sys.exit(f"mutants.py: unknown setup {name}")
        setup = SETUPS[name]
        fold = (RTL / "sqm_fold.v").read_text()
        found = 4 if "fe_negate" in fold else 3 if "accum_ended" in fold else None
        if "version" in setup and setup["version"] != found:
            sys.exit(f"mutants.py: {name} needs the version {setup['version']} RTL, and {RTL} is not")
        work = arguments.build / name
        write_sources(setup, work)
        write_harness(name, setup, work)
        pairs = write_model(name, setup, work)
        if "internal" in setup:
            write_invariants(name, setup, work)
        write_sby(name, setup, work)
        (work / "expect").write_text(setup["expect"] + "\n")
        print(f"{name}: mutant {setup['mutant']}, scope {setup['scope']}, "
              f"{setup['mode']}, {pairs} registers paired, expect {setup['expect']}")


if __name__ == "__main__":
    main()
