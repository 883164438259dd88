#!/usr/bin/env python3
# ============================================================================
# bypass_gates.py   Netlist copy with named clock gates bypassed
# ============================================================================

"""Writes a copy of a flat netlist in which each named clock-gate instance is
replaced by a wire from its CLK net to its GCLK net. The equivalence proof of
the clock-gate patch uses it for the unit gates ahead of SRAM clock pins,
which the checker cannot model as register enables; the bench asserts that
no gate below them opens while they are shut.
Usage: bypass_gates.py NETLIST OUT INSTANCE..."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for name in names:
        escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
        pattern = re.compile(r"^  (\w+) " + re.escape(escaped) + r"\s*\((.*?)\);\n", re.M | re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"bypass_gates: {len(found)} instances named {name} in {source}")
        cell, body = found[0]
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if not {"CLK", "GCLK"} <= pins.keys():
            sys.exit(f"bypass_gates: {name} ({cell}) has no CLK and GCLK pins")
        text = pattern.sub(f"  assign {pins['GCLK'].strip()} = {pins['CLK'].strip()};\n", text, count=1)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"bypass_gates: {len(names)} gates bypassed in {target}")


if __name__ == "__main__":
    main()
