#!/usr/bin/env python3
# ============================================================================
# tree_levels.py   Clock tree levels by sink class from a DEF or netlist
# ============================================================================

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE", "GATE_N"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "").strip()


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    nets = collections.defaultdict(list)
    ports = {}
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "assign")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, instance, connections = match.groups()
        instance = plain(instance)
        cells[instance] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = plain(net)
            if net:
                nets[net].append((instance, pin))
    for direction, names in re.findall(r"\b(input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);", text):
        for name in names.split(","):
            ports[plain(name)] = direction
    return cells, nets, ports


def read_def(path):
    cells = {}
    nets = collections.defaultdict(list)
    ports = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section not in ("COMPONENTS", "NETS", "PINS"):
            continue
        statement.extend(words)
        if not words[-1].endswith(";"):
            continue
        if section == "COMPONENTS" and statement[0] == "-":
            cells[plain(statement[1])] = statement[2]
        elif section == "PINS" and statement[0] == "-":
            direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else ""
            ports[plain(statement[1])] = direction.lower()
        elif section == "NETS" and statement[0] == "-":
            net = plain(statement[1])
            joined = " ".join(statement)
            joined = joined.split(" + ")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined):
                if instance == "PIN":
                    continue
                nets[net].append((plain(instance), pin))
        statement = []
    return cells, nets, ports


# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

def is_tree_cell(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def is_gate(cell):
    return "lgcp" in cell


def sink_class(cell, pin):
    if cell.startswith("RM_"):
        return "SRAM"
    if is_gate(cell):
        return "gate"
    if pin in CLOCK_PINS:
        return "flop"
    return "other"


def walk(cells, nets, clock):
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[instance][pin] = net
    sinks = []
    pending = [(clock, 0, 0, [])]
    seen = set()
    while pending:
        net, buffers, gates, path = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            cell = cells.get(instance, "")
            if pin in OUTPUT_PINS:
                continue
            if is_tree_cell(cell):
                output = pins_of[instance].get("X") or pins_of[instance].get("Y")
                if output:
                    pending.append((output, buffers + 1, gates, path + [instance]))
                continue
            kind = sink_class(cell, pin)
            sinks.append((kind, instance, pin, buffers, gates, path))
            if kind == "gate" and pin == "CLK":
                output = pins_of[instance].get("GCLK")
                if output:
                    pending.append((output, buffers, gates + 1, path + [instance]))
    return sinks


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def histogram(values):
    counts = collections.Counter(values)
    return " ".join(f"{value}:{counts[value]}" for value in sorted(counts))


def builder_cells(cells, sink):
    return sum(1 for name in sink[5] if name.startswith("clkbuf_")) + sink[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF or Verilog netlist")
    parser.add_argument("--clock", action="append", help="clock port, repeatable (default core_clk and fabric_clk)")
    parser.add_argument("--gates", action="store_true", help="also list each clock gate's tap and the sinks below it")
    parser.add_argument("--path", help="print the tree cells from the port to this instance")
    arguments = parser.parse_args()

    reader = read_def if arguments.layout.endswith(".def") else read_verilog
    cells, nets, ports = reader(arguments.layout)
    clocks = arguments.clock or ["core_clk", "fabric_clk"]

    # Buffers count every buffer, inverter and delay cell from the port to the
    # sink pin. Stages add the clock gates on the way. The builder's stages
    # count its own cells (clkbuf_*) and the gates, as its path depth does.
    print(arguments.layout)
    print(f"{'clock':11} {'sinks':5} {'count':>6} {'buffers':>8} {'stages':>7} {'builder':>8} {'added':>6}"
          f"  buffers from the port (level:count)")
    for clock in clocks:
        sinks = walk(cells, nets, clock)
        for kind in ("flop", "SRAM", "gate", "other"):
            chosen = [sink for sink in sinks if sink[0] == kind]
            if not chosen:
                continue
            buffers = [sink[3] for sink in chosen]
            stages = [sink[3] + sink[4] for sink in chosen]
            builder = [builder_cells(cells, sink) for sink in chosen]
            added = [stage - own for stage, own in zip(stages, builder)]
            print(f"{clock:11} {kind:5} {len(chosen):6d} {min(buffers):3d}-{max(buffers):<4d} "
                  f"{min(stages):3d}-{max(stages):<3d} {min(builder):3d}-{max(builder):<4d} "
                  f"{min(added):2d}-{max(added):<3d}  {histogram(buffers)}")

        if arguments.gates:
            taps = {sink[1]: sink[3] for sink in sinks if sink[0] == "gate" and sink[2] == "CLK"}
            below = collections.defaultdict(list)
            for sink in sinks:
                if sink[0] in ("flop", "SRAM"):
                    gates = [name for name in sink[5] if is_gate(cells.get(name, ""))]
                    below[gates[0] if gates else "(no gate)"].append(sink[3])
            print(f"  {'first gate on the way':34} {'tap':>4} {'sinks':>6} {'buffers':>8}")
            for gate in sorted(below, key=lambda name: taps.get(name, 99)):
                levels = below[gate]
                print(f"  {gate:34} {str(taps.get(gate, '-')):>4} {len(levels):6d} {min(levels):3d}-{max(levels):<4d}")

        if arguments.path:
            for sink in sinks:
                if sink[1] == arguments.path:
                    print(f"  {clock} to {sink[1]}/{sink[2]}: {sink[3]} buffers, {sink[4]} gates")
                    for name in sink[5]:
                        print(f"    {name} ({cells.get(name, '?')})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
