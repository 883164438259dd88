#!/usr/bin/env python3
# ============================================================================
# tie_pin.py   Netlist copy with one cell pin tied off
# ============================================================================

import argparse
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def connection(pin):
    return re.compile(r"(\.\s*" + re.escape(pin) + r"\s*\(\s*)(\\\S+\s+|[^()]*?)(\s*\))")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="instance name, unescaped")
    parser.add_argument("--driver", nargs=2, metavar=("PIN", "NET"),
                        help="the instance whose PIN connects to NET")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, choices=["0", "1"])
    options = parser.parse_args()
    if (options.instance is None) == (options.driver is None):
        sys.exit("tie_pin: give exactly one of --instance and --driver")

    with open(options.netlist) as handle:
        text = handle.read()

    # Statements end at semicolons, which no escaped name here contains
    pieces = text.split(";")

    # A port buffer of the layout may stand between the driver and the net
    if options.driver is not None:
        pin, net = options.driver
        for step in range(4):
            buffers = []
            for piece in pieces:
                match = STATEMENT.match(piece)
                if not match or not re.match(r"sg13g2_buf_\d+$", match.group(1)):
                    continue
                output = connection("X").search(match.group(3))
                source = connection("A").search(match.group(3))
                if output and source and plain(output.group(2)) == net:
                    buffers.append(plain(source.group(2)))
            if len(buffers) != 1:
                break
            net = buffers[0]
        options.driver = [pin, net]

    found = []
    for index, piece in enumerate(pieces):
        match = STATEMENT.match(piece)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if options.instance is not None:
            if plain(match.group(2)) != options.instance:
                continue
        else:
            pin, net = options.driver
            hit = connection(pin).search(match.group(3))
            if not hit or plain(hit.group(2)) != net:
                continue
        found.append((index, plain(match.group(2))))

    if len(found) != 1:
        sys.exit(f"tie_pin: {len(found)} instances match, expected exactly one")
    index, instance = found[0]

    pattern = connection(options.pin)
    old = pattern.search(pieces[index])
    if not old:
        sys.exit(f"tie_pin: {instance} has no connection on pin {options.pin}")
    pieces[index] = pattern.sub(lambda hit: hit.group(1) + "1'b" + options.value + hit.group(3),
                                pieces[index], count=1)

    with open(options.output, "w") as handle:
        handle.write(";".join(pieces))
    print(f"tie_pin: {instance} pin {options.pin} was {old.group(2).strip()}, now 1'b{options.value}")


if __name__ == "__main__":
    main()
