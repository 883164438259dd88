#!/usr/bin/env python3
# ============================================================================
# scan_chains.py   Chain lengths and ends from the stitching report
# ============================================================================

import argparse
import re
import sys

LENGTH = re.compile(r"^chain (\d+) length (\d+) first (\S+) last (\S+)$")
LOCKUP = re.compile(r"^chain (\d+) lockup between (\w+) and (\w+)$")


def read_report(path, chains):
    lengths = {}
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or LOCKUP.match(line):
                continue
            match = LENGTH.match(line)
            if not match:
                sys.exit(f"scan_chains: {path}:{number}: line not understood: {line}")
            chain, length = int(match.group(1)), int(match.group(2))
            if chain in lengths:
                sys.exit(f"scan_chains: chain {chain} is reported twice")
            lengths[chain] = length
            ends[chain] = (match.group(3), match.group(4))
    if sorted(lengths) != list(range(chains)):
        sys.exit(f"scan_chains: report gives chains {sorted(lengths)}, expected 0 to {chains - 1}")
    if min(lengths.values()) < 2:
        sys.exit("scan_chains: a chain is shorter than two flip-flops")
    return lengths, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--last", type=int, metavar="CHAIN",
                        help="print the last flip-flop of CHAIN instead of the lengths")
    options = parser.parse_args()

    lengths, ends = read_report(options.report, options.chains)
    if options.last is not None:
        if options.last not in ends:
            sys.exit(f"scan_chains: no chain {options.last}")
        print(ends[options.last][1])
        return
    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in sorted(lengths)))


if __name__ == "__main__":
    main()
