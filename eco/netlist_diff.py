#!/usr/bin/env python3
# ============================================================================
# netlist_diff.py   Functional patch of a routed netlist
# ============================================================================

import argparse
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl[^y]|sg13g2_s?lgcp|RM_)")
TIE        = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
PHYSICAL   = re.compile(r"^sg13g2_(fill|decap|antenna)")

# Random patterns in three blocks: even, mostly low and mostly high leaves,
# so that rare conditions such as a full address compare are also exercised
PATTERN_BITS = 2048
BLOCKS       = (0.5, 0.1, 0.9)
WIDTH        = PATTERN_BITS * len(BLOCKS)

# The cells' fanout limit. A layout net is reused only while it stays one
# load below it, and a net at or above the reuse bound is never a candidate.
MAX_FANOUT   = 8
REUSE_FANOUT = 6
MASK         = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty: pin directions and functions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    outputs = defaultdict(dict)
    inputs = defaultdict(set)
    for path in paths:
        cell = group = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell, group = found.group(1), None
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found and cell:
                    group = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and group:
                    if found.group(1) == "output":
                        outputs[cell].setdefault(group, None)
                    else:
                        inputs[cell].add(group)
                found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if found and cell and group in outputs[cell]:
                    outputs[cell][group] = found.group(1)
    return outputs, inputs


class Expression:
    """Liberty boolean function, evaluated on pattern words or written as SMT."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
        self.position = 0
        self.tree = self._or()

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _or(self):
        terms = [self._xor()]
        while self._peek() == "+":
            self._take()
            terms.append(self._xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def _xor(self):
        terms = [self._and()]
        while self._peek() == "^":
            self._take()
            terms.append(self._and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def _and(self):
        terms = [self._not()]
        while self._peek() == "*":
            self._take()
            terms.append(self._not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def _not(self):
        if self._peek() == "!":
            self._take()
            return ("not", [self._not()])
        token = self._take()
        if token == "(":
            inner = self._or()
            self._take()
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def value(self, pins):
        def walk(node):
            kind, body = node
            if kind == "pin":
                return pins[body]
            if kind == "const":
                return MASK if body else 0
            if kind == "not":
                return ~walk(body[0]) & MASK
            values = [walk(item) for item in body]
            result = values[0]
            for item in values[1:]:
                if kind == "and":
                    result &= item
                elif kind == "or":
                    result |= item
                else:
                    result ^= item
            return result
        return walk(self.tree)

    def smt(self, pins):
        def walk(node):
            kind, body = node
            if kind == "pin":
                return pins[body]
            if kind == "const":
                return "true" if body else "false"
            if kind == "not":
                return "(not %s)" % walk(body[0])
            return "(%s %s)" % (kind, " ".join(walk(item) for item in body))
        return walk(self.tree)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){}.,]")


def clean(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, liberty):
        self.outputs_of, self.inputs_of = liberty
        self.cells = {}
        self.pins = {}
        self.input_ports = []
        self.output_ports = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] in ("wire", "endmodule"):
                continue
            if words[0] == "assign":
                raise SystemExit("netlist_diff: assign statements are not handled")
            if words[0] in ("input", "output"):
                self._port(words)
            else:
                self._instance(statement)

        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, nets in self.pins[name].items():
                for bit, net in enumerate(reversed(nets)):
                    if pin in self.outputs_of.get(cell, {}):
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))
        for port in self.input_ports:
            self.driver[port] = ("<port>", port, 0)

    def _port(self, words):
        if len(words) == 3:
            high, low = map(int, re.match(r"\[(\d+):(\d+)\]", words[1]).groups())
            bits = ["%s[%d]" % (words[2], index) for index in range(low, high + 1)]
        else:
            bits = [words[1]]
        (self.input_ports if words[0] == "input" else self.output_ports).extend(bits)

    def _instance(self, statement):
        tokens = [clean(token) for token in TOKEN.findall(statement)]
        cell, name = tokens[0], tokens[1]
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == "." and position + 1 < len(tokens):
                pin = tokens[position + 1]
                position += 3
                nets = []
                depth = 0
                while position < len(tokens):
                    token = tokens[position]
                    if token == ")" and depth == 0:
                        break
                    if token == "{":
                        depth += 1
                    elif token == "}":
                        depth -= 1
                    elif token != ",":
                        nets.append(token)
                    position += 1
                if nets:
                    pins[pin] = nets
            position += 1
        self.cells[name] = cell
        self.pins[name] = pins

    def net_at(self, name, pin, bit=0):
        nets = self.pins[name].get(pin)
        return nets[len(nets) - 1 - bit] if nets else None

    def input_pins(self, name):
        cell = self.cells[name]
        return sorted(pin for pin in self.pins[name] if pin not in self.outputs_of.get(cell, {}))

    def is_leaf_driver(self, name):
        return name == "<port>" or self.cells[name] in TIE or bool(SEQUENTIAL.match(self.cells[name]))


# ----------------------------------------------------------------------------
# Pattern simulation
# ----------------------------------------------------------------------------

def leaf_key(netlist, driver):
    name, pin, bit = driver
    if name == "<port>":
        return ("port", pin)
    if netlist.cells[name] in TIE:
        return ("const", TIE[netlist.cells[name]])
    return ("state", name, pin, bit)


class Patterns:
    """The same random word for each leaf in every netlist."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.words = {}

    def leaf(self, key):
        if key[0] == "const":
            return MASK if key[1] else 0
        if key not in self.words:
            word = 0
            for block, probability in enumerate(BLOCKS):
                part = 0
                for _ in range(3):
                    draw = self.random.getrandbits(PATTERN_BITS)
                    if probability < 0.5:
                        part = draw if _ == 0 else part & draw
                    elif probability > 0.5:
                        part = draw if _ == 0 else part | draw
                    else:
                        part = draw
                        break
                word |= part << (block * PATTERN_BITS)
            self.words[key] = word
        return self.words[key]


def simulate(netlist, patterns, functions):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        driver = netlist.driver.get(net)
        if driver is None:
            values[net] = 0
            return 0
        name, pin, bit = driver
        if netlist.is_leaf_driver(name):
            values[net] = patterns.leaf(leaf_key(netlist, driver))
            return values[net]
        cell = netlist.cells[name]
        expression = functions[(cell, pin)]
        inputs = {input_pin: value(netlist.net_at(name, input_pin)) for input_pin in netlist.input_pins(name)}
        values[net] = expression.value(inputs)
        return values[net]

    for net in list(netlist.driver) + list(netlist.loads):
        value(net)
    return values


# ----------------------------------------------------------------------------
# Proof of one rewired input with an SMT solver
# ----------------------------------------------------------------------------

class Prover:
    def __init__(self, functions, timeout):
        self.functions = functions
        self.timeout = timeout

    def cone(self, netlist, net, prefix, lines, leaves, seen, overrides):
        """Defines the net's function down to its leaves; overrides maps a
        net to the (cell, inputs) of a new cell that drives it."""
        symbol = "%s_%d" % (prefix, len(seen))
        if net in seen:
            return seen[net]
        seen[net] = symbol
        if net in overrides:
            cell, pin, inputs = overrides[net]
            args = {input_pin: self.cone(netlist, input_net, prefix, lines, leaves, seen, overrides)
                    for input_pin, input_net in inputs.items()}
            lines.append("(define-fun %s () Bool %s)" % (symbol, self.functions[(cell, pin)].smt(args)))
            return symbol
        driver = netlist.driver.get(net)
        if driver is None:
            lines.append("(define-fun %s () Bool false)" % symbol)
            return symbol
        name, pin, bit = driver
        if netlist.is_leaf_driver(name):
            key = leaf_key(netlist, driver)
            if key[0] == "const":
                lines.append("(define-fun %s () Bool %s)" % (symbol, "true" if key[1] else "false"))
            else:
                leaf = leaves.setdefault(key, "leaf_%d" % len(leaves))
                lines.append("(define-fun %s () Bool %s)" % (symbol, leaf))
            return symbol
        cell = netlist.cells[name]
        args = {input_pin: self.cone(netlist, netlist.net_at(name, input_pin), prefix, lines, leaves, seen, overrides)
                for input_pin in netlist.input_pins(name)}
        lines.append("(define-fun %s () Bool %s)" % (symbol, self.functions[(cell, pin)].smt(args)))
        return symbol

    def equal(self, new, new_net, layout, layout_net, overrides):
        lines = []
        leaves = {}
        first = self.cone(new, new_net, "n", lines, leaves, {}, {})
        second = self.cone(layout, layout_net, "l", lines, leaves, {}, overrides)
        text = "".join("(declare-const %s Bool)\n" % leaf for leaf in leaves.values())
        text += "\n".join(lines)
        text += "\n(assert (not (= %s %s)))\n(check-sat)\n" % (first, second)
        result = subprocess.run(["z3", "-in", "-T:%d" % self.timeout], input=text, capture_output=True, text=True)
        answer = result.stdout.strip().split("\n")[0] if result.stdout.strip() else "error"
        return answer


# ----------------------------------------------------------------------------
# Difference
# ----------------------------------------------------------------------------

def sinks(netlist, skip_ports):
    found = []
    for name, cell in netlist.cells.items():
        if SEQUENTIAL.match(cell):
            for pin in netlist.input_pins(name):
                for bit in range(len(netlist.pins[name][pin])):
                    found.append((name, pin, bit))
    for port in netlist.output_ports:
        if not any(re.match(pattern, port) for pattern in skip_ports):
            found.append(("<port>", port, 0))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="synthesis of the changed RTL")
    parser.add_argument("layout", help="netlist of the routed layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--skip-port", action="append", default=[], help="output ports that only the layout drives")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    functions = {}
    for cell, pins in liberty[0].items():
        for pin, text in pins.items():
            if text and not SEQUENTIAL.match(cell):
                functions[(cell, pin)] = Expression(text)

    new = Netlist(arguments.new, liberty)
    layout = Netlist(arguments.layout, liberty)
    patterns = Patterns(arguments.seed)
    new_values = simulate(new, patterns, functions)
    layout_values = simulate(layout, patterns, functions)

    missing = sorted(name for name, cell in new.cells.items()
                     if SEQUENTIAL.match(cell) and name not in layout.cells)
    if missing:
        raise SystemExit("netlist_diff: %d registers or macros of the new netlist are not in the layout, first %s"
                         % (len(missing), missing[0]))

    # Inputs whose function differs in at least one pattern
    changed = []
    for name, pin, bit in sinks(new, arguments.skip_port):
        new_net = new.net_at(name, pin, bit) if name != "<port>" else pin
        layout_net = layout.net_at(name, pin, bit) if name != "<port>" else pin
        if new_values.get(new_net) != layout_values.get(layout_net):
            changed.append((name, pin, bit))

    # Layout nets by pattern word. Words that are constant or nearly so are
    # never used to reuse a net, because rare functions collide. A gate's
    # output is preferred to a buffered copy of it, and a net that would
    # pass the cells' fanout limit of 8 with new loads is not reused.
    candidates = {}
    for net in sorted(layout.driver):
        driver = layout.driver[net]
        if driver[0] == "<port>":
            continue
        word = layout_values[net]
        ones = bin(word).count("1")
        if ones < 64 or WIDTH - ones < 64:
            continue
        buffered = bool(re.match(r"^sg13g2_(buf|dlygate)", layout.cells.get(driver[0], "")))
        if len(layout.loads.get(net, [])) >= REUSE_FANOUT:
            continue
        candidates.setdefault(word, []).append((buffered, len(layout.loads.get(net, [])), net))
    for word in candidates:
        candidates[word].sort()

    # New cells from the new synthesis, cut at layout nets proved equal
    prover = Prover(functions, arguments.timeout)
    counter = [0]
    created = {}
    overrides = {}
    reuse_proofs = {"proved": 0, "refuted": 0}
    added_loads = defaultdict(int)

    def spare(layout_net):
        return MAX_FANOUT - 1 - len(layout.loads.get(layout_net, [])) - added_loads[layout_net]

    def resolve(net, edits):
        if net in created:
            return created[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit("netlist_diff: no driver for %s in the new netlist" % net)
        name, pin, bit = driver
        if name == "<port>":
            loads = layout.loads.get(net, [])
            buffered = [layout.net_at(load[0], "X") for load in loads if layout.cells[load[0]].startswith("sg13g2_buf")]
            created[net] = buffered[0] if len(buffered) == 1 and len(loads) == 1 else net
            return created[net]
        if new.is_leaf_driver(name) and new.cells[name] not in TIE:
            output = layout.net_at(name, pin, bit)
            if spare(output) > 0:
                created[net] = output
                return output
            for buffered, fanout, candidate in candidates.get(new_values[net], []):
                if spare(candidate) > 0 and prover.equal(new, net, layout, candidate, {}) == "unsat":
                    created[net] = candidate
                    return candidate
            created[net] = output
            return output
        for buffered, fanout, candidate in candidates.get(new_values[net], [])[:4]:
            if spare(candidate) <= 0:
                continue
            if prover.equal(new, net, layout, candidate, {}) == "unsat":
                reuse_proofs["proved"] += 1
                created[net] = candidate
                return candidate
            reuse_proofs["refuted"] += 1
        cell = new.cells[name]
        if cell.startswith("sg13g2_buf"):
            created[net] = resolve(new.net_at(name, "A"), edits)
            return created[net]
        counter[0] += 1
        instance = "%s_cell_%d" % (arguments.prefix, counter[0])
        output = "%s_net_%d" % (arguments.prefix, counter[0])
        created[net] = output
        inputs = {input_pin: resolve(new.net_at(name, input_pin), edits) for input_pin in new.input_pins(name)}
        overrides[output] = (cell, pin, inputs)
        edits.append(("net", output))
        edits.append(("cell", instance, cell))
        edits.append(("connect", instance, pin, output))
        for input_pin, input_net in inputs.items():
            edits.append(("connect", instance, input_pin, input_net))
            added_loads[input_net] += 1
        return output

    all_edits = []
    rewired = []
    proofs = []
    added_cells = defaultdict(int)
    for name, pin, bit in changed:
        if name == "<port>":
            raise SystemExit("netlist_diff: output port %s changed; ports are not patched" % pin)
        if len(layout.pins[name].get(pin, [])) > 1:
            raise SystemExit("netlist_diff: bus pin %s/%s changed; macro pins are not patched" % (name, pin))
        new_net = new.net_at(name, pin, bit)
        edits = []
        root = resolve(new_net, edits)
        answer = prover.equal(new, new_net, layout, root, overrides)
        if answer != "unsat":
            raise SystemExit("netlist_diff: %s/%s not proved equal to the new netlist (%s)" % (name, pin, answer))
        proofs.append("%s/%s: proved, %d new cells" % (name, pin, sum(1 for e in edits if e[0] == "cell")))
        for edit in edits:
            if edit[0] == "cell":
                added_cells[edit[2]] += 1
        all_edits.extend(edits)
        old_net = layout.net_at(name, pin, bit)
        if root != old_net:
            all_edits.append(("disconnect", name, pin))
            all_edits.append(("connect", name, pin, root))
            rewired.append((name, pin, old_net, root))

    # Sweep: cells whose outputs lose their last load
    loads = {net: list(pins) for net, pins in layout.loads.items()}
    for name, pin, old_net, root in rewired:
        loads[old_net] = [load for load in loads[old_net] if load[:2] != (name, pin)]
    for edit in all_edits:
        if edit[0] == "connect":
            loads.setdefault(edit[3], []).append((edit[1], edit[2], 0))
    port_nets = set(layout.output_ports)
    removed = []
    removed_cells = defaultdict(int)
    pending = [old_net for _, _, old_net, _ in rewired]
    while pending:
        net = pending.pop()
        if net in port_nets:
            continue
        if [load for load in loads.get(net, []) if not PHYSICAL.match(layout.cells.get(load[0], ""))]:
            continue
        driver = layout.driver.get(net)
        if driver is None or layout.is_leaf_driver(driver[0]) or driver[0] in removed:
            continue
        name = driver[0]
        cell = layout.cells[name]
        removed.append(name)
        removed_cells[cell] += 1
        for pin in layout.input_pins(name):
            input_net = layout.net_at(name, pin)
            loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != name]
            pending.append(input_net)
    for name in removed:
        all_edits.append(("remove", name))

    # Nets whose wires are made again
    touched = set()
    for edit in all_edits:
        if edit[0] == "connect":
            touched.add(edit[3])
    for name, pin, old_net, root in rewired:
        touched.add(old_net)
    for name in removed:
        for pin, nets in layout.pins[name].items():
            touched.update(nets)
    removed_nets = sorted(net for net in touched if net not in port_nets and not [
        load for load in loads.get(net, []) if load[0] not in removed] and
        (layout.driver.get(net) is None or layout.driver[net][0] in removed))
    touched -= set(removed_nets)

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    with open(arguments.tcl, "w") as handle:
        handle.write("# Written by eco/netlist_diff.py from %s and %s\n" % (arguments.new, arguments.layout))
        for edit in all_edits:
            handle.write("eco_%s %s\n" % (edit[0], " ".join("{%s}" % word for word in edit[1:])))
        for net in removed_nets:
            handle.write("eco_remove_net {%s}\n" % net)
    with open(arguments.nets, "w") as handle:
        handle.write("# Written by eco/netlist_diff.py: nets whose wires are made again\n")
        handle.write("set eco_touched_nets {\n")
        for net in sorted(touched):
            handle.write("    {%s}\n" % net)
        handle.write("}\n")

    summary = {
        "new_netlist": arguments.new,
        "layout_netlist": arguments.layout,
        "patterns": WIDTH,
        "changed_inputs": ["%s/%s" % (name, pin) for name, pin, bit in changed],
        "proofs": proofs,
        "reused_nets_proved": reuse_proofs["proved"],
        "reused_nets_refuted": reuse_proofs["refuted"],
        "cells_added": sum(added_cells.values()),
        "cells_removed": len(removed),
        "added_by_type": dict(sorted(added_cells.items())),
        "removed_by_type": dict(sorted(removed_cells.items())),
        "removed_cells": removed,
        "nets_removed": len(removed_nets),
        "nets_touched": len(touched),
        "rewired": ["%s/%s: %s -> %s" % item for item in rewired],
    }
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=2)

    with open(arguments.report, "w") as handle:
        handle.write("netlist difference of %s against %s, %d patterns\n" % (arguments.new, arguments.layout, WIDTH))
        handle.write("inputs with new logic   %d\n" % len(changed))
        for item in proofs:
            handle.write("    %s\n" % item)
        handle.write("equal nets reused       %d (%d candidates refuted)\n" % (reuse_proofs["proved"], reuse_proofs["refuted"]))
        handle.write("cells added             %d\n" % summary["cells_added"])
        for cell, count in summary["added_by_type"].items():
            handle.write("    %-24s %d\n" % (cell, count))
        handle.write("cells removed           %d\n" % summary["cells_removed"])
        for cell, count in summary["removed_by_type"].items():
            handle.write("    %-24s %d\n" % (cell, count))
        handle.write("nets removed            %d\n" % len(removed_nets))
        handle.write("nets to route again     %d\n" % len(touched))
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
