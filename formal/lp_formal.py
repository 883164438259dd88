#!/usr/bin/env python3
# ============================================================================
# lp_formal.py   Proof setups of the low-power respin
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"

# ----------------------------------------------------------------------------
# Unit gates
# ----------------------------------------------------------------------------

# The fold unit gate of test-lp-gate-check, open for dumps alone
BROKEN_FOLD_GATE = [("batten_sqm.v",
                     "(unit_en | (mem_active & (mem_select == 3'd0)) | fold0_enable | fold1_enable)",
                     "(mem_active & (mem_select == 3'd0))")]

GATE_UNITS = ["fold", "eye", "snapshot", "transform", "welch"]

SETUPS = {f"gate_{unit}": dict(kind="gates", unit=unit, expect="pass") for unit in GATE_UNITS}
SETUPS["gate_fold_broken"] = dict(kind="gates", unit="fold", expect="fail", design_edits=BROKEN_FOLD_GATE)

# Inputs of the top besides its clocks, scan_en and test_mode
TOP_INPUTS = [
    ("core_rst_n", 1), ("smp_valid", 1), ("smp_i0", 8), ("smp_q0", 8), ("smp_i1", 8),
    ("smp_q1", 8), ("fabric_rst_n", 1), ("s_axis_tdata", 32), ("s_axis_tvalid", 1),
    ("s_axis_tlast", 1), ("m_axis_tready", 1), ("scan_in", 8),
]

# core_clk toggles on every step, and fabric_clk and every other input are
# free on every step, so any phase and ratio of the two clocks is covered.
# Both resets are asserted in the first step and are free after it.
GATE_HARNESS = """module formal_top (
{ports}
);

    reg core_clk = 1'b0;

    always @($global_clock)
        core_clk <= !core_clk;

    always @*
        if ($initstate)
            assume (!core_rst_n && !fabric_rst_n);

    formal_unit_gates check (
        .core_clk   (core_clk),
        .fabric_clk (fabric_clk),
{connections}
    );

endmodule
"""

# ----------------------------------------------------------------------------
# Survivor 103
# ----------------------------------------------------------------------------

# The condition of the decoder's data and value_ok load stuck at 1, and the
# same condition stuck at 0, which a register write tells apart
DATA_LOAD = "        if (data_taken) begin\n            data     <= beat_data;\n"

MUTATIONS = {
    "103": [("sqm_command_decoder.v", DATA_LOAD, DATA_LOAD.replace("data_taken", "1'b1"))],
    "103_stuck_low": [("sqm_command_decoder.v", DATA_LOAD, DATA_LOAD.replace("data_taken", "1'b0"))],
}

# The memories take mem_write_data only for a write, and mem_write holds from
# a load's start to the next start
WRITE_DATA = {"mem_write_data": "!original_mem_write || (mutant_mem_write_data == original_mem_write_data)"}

# For induction every other register pair is asserted equal. The decoder
# loads data and value_ok on each opening of its gate, and between a data
# beat and its execution the gate opens only for one beat read, which loads
# the beat register that still holds the data word.
DATA_LEMMAS = dict(
    induction=12,
    unpaired=["u_decoder.data", "u_decoder.value_ok", "u_dump.mem_write_data"],
    lemmas="""    localparam [3:0] PHASE_EXECUTE = 4'd3;

    wire carries_data = original.u_decoder.phase == PHASE_EXECUTE
                        && (original.u_decoder.opcode == 8'h01 || original.u_decoder.opcode == 8'h06);
    wire beat_empty   = !original.u_decoder.beat_valid;

    always @* begin
        if (carries_data) begin
            assert (mutant.u_decoder.data == original.u_decoder.data);
            assert (mutant.u_decoder.value_ok == original.u_decoder.value_ok);
        end
        if (carries_data && beat_empty) begin
            assert (original.u_decoder.beat_data == original.u_decoder.data);
            assert (original.u_decoder.beat_value_ok == original.u_decoder.value_ok);
        end
        if (original.u_dump.mem_write)
            assert (mutant.u_dump.mem_write_data == original.u_dump.mem_write_data);
    end
""")

# The decoder alone, u_packet's core side with its write data compared
# everywhere, then compared only for a write, and the stuck-at-0 mutant with
# and without the lemmas
SETUPS.update({
    "survivor103_decoder": dict(kind="miter", mutant="103", scope="formal_decoder", expect="fail"),
    "survivor103_dump": dict(kind="miter", mutant="103", scope="formal_packet_core", expect="fail"),
    "survivor103_packet": dict(kind="miter", mutant="103", scope="formal_packet_core", expect="pass",
                               compare=WRITE_DATA, **DATA_LEMMAS),
    "survivor103_stuck_low": dict(kind="miter", mutant="103_stuck_low", scope="formal_packet_core",
                                  expect="fail", compare=WRITE_DATA, **DATA_LEMMAS),
    "survivor103_stuck_low_outputs": dict(kind="miter", mutant="103_stuck_low", scope="formal_packet_core",
                                          expect="fail", compare=WRITE_DATA),
})

PROOF_TIMEOUT = 600
BMC_TIMEOUT = 300
BMC_DEPTH = 80

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"lp_formal.py: {where}: expected text found {count} times: {old.strip()[:60]!r}")
    return text.replace(old, new)


def write_sources(rtl, setup, work, folder="design", edits=None):
    target = work / folder
    target.mkdir(parents=True, exist_ok=True)
    edits = setup.get("design_edits", []) if edits is None else edits
    used = set()
    for source in sorted(rtl.glob("*.v")):
        text = source.read_text()
        for index, (name, old, new) in enumerate(edits):
            if name == source.name:
                text = replace_once(text, old, new, name)
                used.add(index)
        (target / source.name).write_text(text)
    if len(used) != len(edits):
        sys.exit(f"lp_formal.py: {work.name}: an edit names a file that is not in {rtl}")
    return sorted(str(path) for path in target.glob("*.v"))


def run_yosys(name, work, script):
    (work / "model.ys").write_text("\n".join(script) + "\n")
    with open(work / "model.log", "w") as log:
        result = subprocess.run(["yosys", "-s", str(work / "model.ys")],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"lp_formal.py: {name}: yosys failed, see {work / 'model.log'}")


# ----------------------------------------------------------------------------
# Unit gate setups
# ----------------------------------------------------------------------------


def vector(bits):
    return f"[{bits - 1}:0] " if bits > 1 else ""


def write_gates(name, setup, rtl, work):
    sources = write_sources(rtl, setup, work)

    ports = ["    input wire fabric_clk"]
    ports += [f"    input wire {vector(bits)}{port}" for port, bits in TOP_INPUTS]
    connections = [f"        .{port:<10} ({port})" for port, bits in TOP_INPUTS]
    (work / "harness.v").write_text(GATE_HARNESS.format(ports=",\n".join(ports),
                                                        connections=",\n".join(connections)))

    script = [
        f"read_verilog -formal {FORMAL / 'cells.v'} {FORMAL / 'macros_lp.v'}",
        f"read_slang --top formal_unit_gates -G UNIT=\"{setup['unit']}\" "
        + " ".join(sources) + f" {FORMAL / 'unit_gates_lp.sv'}",
        f"read_verilog -formal {work / 'harness.v'}",
        "hierarchy -top formal_top",
        "proc",
        "flatten",
        "delete t:$print t:$scopeinfo",
        "opt_clean",
        f"write_rtlil {work / 'flat.il'}",
    ]
    run_yosys(name, work, script)

    # Exactly one check must reach the model
    text = (work / "flat.il").read_text()
    count = text.count("parameter \\FLAVOR \"assert\"")
    if count != 1:
        sys.exit(f"lp_formal.py: {name}: {count} assertions in the model, one expected")


# ----------------------------------------------------------------------------
# Miter setups
# ----------------------------------------------------------------------------


def rename_modules(text):
    return re.sub(r"\b(sqm_\w+|batten_sqm|formal_decoder|formal_packet_core)\b", r"\1_mutant", text)


def scope_ports(scope):
    text = (FORMAL / "scopes_lp.v").read_text()
    body = re.search(rf"module {scope} \((.*?)\);", text, re.S).group(1)
    ports = []
    for direction, width, port in re.findall(r"(input|output)\s+wire\s+(\[\d+:0\])?\s*(\w+)", body):
        bits = int(re.match(r"\[(\d+)", width).group(1)) + 1 if width else 1
        ports.append((direction, bits, port))
    return ports


def write_miter_harness(setup, work):
    ports = scope_ports(setup["scope"])
    shared = [(bits, port) for direction, bits, port in ports
              if direction == "input" and port not in ("clk", "rst_n", "scan_en")]
    outputs = [(bits, port) for direction, bits, port in ports if direction == "output"]

    # Both copies, their comparison and the lemmas, which need the
    # hierarchical names that only the SystemVerilog reader resolves
    lines = ["module formal_pair (", "    input wire clk,", "    input wire rst_n,"]
    lines.append(",\n".join(f"    input wire {vector(bits)}{port}" for bits, port in shared))
    lines += [");", ""]
    for copy in ("original", "mutant"):
        lines += [f"    wire {vector(bits)}{copy}_{port};" for bits, port in outputs]
        lines.append("")
        connections = []
        for direction, bits, port in ports:
            if port == "scan_en":
                signal = "1'b0"
            elif direction == "output":
                signal = f"{copy}_{port}"
            else:
                signal = port
            connections.append(f"        .{port:<20} ({signal})")
        module = setup["scope"] + ("_mutant" if copy == "mutant" else "")
        lines += [f"    {module} {copy} (", ",\n".join(connections), "    );", ""]

    # One property for the whole scope
    compare = setup.get("compare", {})
    terms = [f"        ({compare.get(port, f'mutant_{port} == original_{port}')})" for bits, port in outputs]
    lines += ["    wire outputs_equal =", " &&\n".join(terms) + ";", "",
              "    always @*", "        assert (outputs_equal);", ""]
    if "lemmas" in setup:
        lines.append(setup["lemmas"])
    lines.append("endmodule")
    (work / "pair.sv").write_text("\n".join(lines) + "\n")

    # Clock, reset and input timing. The reset is asserted in the first step
    # and free after it, and no length is assumed for it or for
    # fabric_in_reset.
    lines = ["module formal_miter (", "    input wire reset_in_n,"]
    lines.append(",\n".join(f"    input wire {vector(bits)}{port}" for bits, port in shared))
    lines += [");", "",
              "    reg clk = 1'b0;",
              "    reg clk_previous = 1'b0;",
              "",
              "    always @($global_clock) begin",
              "        clk <= !clk;",
              "        clk_previous <= clk;",
              "    end",
              "",
              "    wire rst_n;",
              "",
              "    sqm_reset_sync u_reset_sync (",
              "        .clk       (clk),",
              "        .rst_in_n  (reset_in_n),",
              "        .test_mode (1'b0),",
              "        .rst_out_n (rst_n)",
              "    );",
              "",
              "    always @*",
              "        if ($initstate)",
              "            assume (!reset_in_n);",
              ""]

    # Inputs change only with the rising clock edge
    lines += [f"    reg {vector(bits)}{port}_previous;" for bits, port in shared]
    lines += ["", "    always @($global_clock) begin"]
    lines += [f"        {port}_previous <= {port};" for bits, port in shared]
    lines += ["    end", "", "    always @*", "        if (!$initstate && !(clk && !clk_previous)) begin"]
    lines += [f"            assume ({port} == {port}_previous);" for bits, port in shared]
    lines += ["        end", ""]

    connections = ["        .clk   (clk)", "        .rst_n (rst_n)"]
    connections += [f"        .{port} ({port})" for bits, port in shared]
    lines += ["    formal_pair pair (", ",\n".join(connections), "    );", "", "endmodule"]
    (work / "harness.v").write_text("\n".join(lines) + "\n")


def write_miter(name, setup, rtl, work):
    original = write_sources(rtl, setup, work, "original")
    mutant = write_sources(rtl, setup, work, "mutant", MUTATIONS[setup["mutant"]])
    for path in mutant:
        path = pathlib.Path(path)
        path.write_text(rename_modules(path.read_text()))
    scopes = work / "mutant" / "scopes_lp.v"
    scopes.write_text(rename_modules((FORMAL / "scopes_lp.v").read_text()))
    write_miter_harness(setup, work)

    script = [
        f"read_verilog -formal {FORMAL / 'cells.v'}",
        "read_slang --top formal_pair --top sqm_reset_sync "
        + " ".join(original + mutant + [str(FORMAL / "scopes_lp.v"), str(scopes), str(work / "pair.sv")]),
        f"read_verilog -formal {work / 'harness.v'}",
        "hierarchy -top formal_miter",
        "proc",
        "flatten",
        "delete t:$print t:$scopeinfo",
        "chformal -lower",
        "opt_clean",
        f"write_rtlil {work / 'flat.il'}",
    ]
    run_yosys(name, work, script)
    return pair_registers(name, setup, work)


# Registers that no reset sets power up alike in both copies. For induction
# every pair but the listed ones must also stay equal.
def pair_registers(name, setup, work):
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
    first, second = "pair.original.", "pair.mutant."
    pairs = sorted(register for register in registers
                   if register.startswith(first) and second + register[len(first):] in registers)
    if not pairs:
        sys.exit(f"lp_formal.py: {name}: no register pairs found in the flat model")
    for register in setup.get("unpaired", []):
        if first + register not in registers:
            sys.exit(f"lp_formal.py: {name}: no register {register}")

    cells = ["  wire $formal$initial",
             "  cell $initstate $formal$initstate",
             "    connect \\Y $formal$initial",
             "  end"]
    for index, register in enumerate(pairs):
        width = widths[register]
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
        if "induction" in setup and register[len(first):] not in setup["unpaired"]:
            cells += [f"  cell $assert $formal$lemma{index}",
                      f"    connect \\A $formal$equal{index}",
                      "    connect \\EN 1'1",
                      "  end"]

    # RTLIL wants each wire declared before it is used
    wires = [line for line in cells if line.startswith("  wire ")]
    cells = [line for line in cells if not line.startswith("  wire ")]
    top = text.index("\n", text.index("module \\formal_miter")) + 1
    end = text.index("\nend\n", top)
    text = text[:top] + "\n".join(wires) + "\n" + text[top:end] + "\n" + "\n".join(cells) + text[end:]
    (work / "flat.il").write_text(text)
    return len(pairs)


# ----------------------------------------------------------------------------
# Proof files
# ----------------------------------------------------------------------------


def write_sby(name, setup, work):
    top = "formal_top" if setup["kind"] == "gates" else "formal_miter"
    text = f"""[tasks]
prove
bmc

[options]
prove: mode prove{f"{chr(10)}prove: depth {setup['induction']}" if "induction" in setup else ""}
bmc: mode bmc
bmc: depth {setup.get("depth", BMC_DEPTH)}
multiclock on
aigsmt z3
prove: timeout {PROOF_TIMEOUT}
bmc: timeout {BMC_TIMEOUT}

[engines]
prove: {"smtbmc z3" if "induction" in setup else "abc pdr"}
bmc: smtbmc z3

[script]
read_rtlil flat.il
prep -top {top}

[files]
flat.il
"""
    (work / f"{name}.sby").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="write the low-power proof setups")
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="patched RTL folder")
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("setups", nargs="+")
    arguments = parser.parse_intermixed_args()
    rtl = arguments.rtl.resolve()

    for name in arguments.setups:
        if name not in SETUPS:
            sys.exit(f"lp_formal.py: unknown setup {name}")
        setup = SETUPS[name]
        work = arguments.build.resolve() / name
        shutil.rmtree(work, ignore_errors=True)
        if setup["kind"] == "gates":
            write_gates(name, setup, rtl, work)
            detail = f"unit gate {setup['unit']}, whole top"
        else:
            pairs = write_miter(name, setup, rtl, work)
            detail = f"mutant {setup['mutant']}, scope {setup['scope']}, {pairs} registers paired"
        write_sby(name, setup, work)
        (work / "expect").write_text(setup["expect"] + "\n")
        print(f"{name}: {detail}, expect {setup['expect']}")


if __name__ == "__main__":
    main()
