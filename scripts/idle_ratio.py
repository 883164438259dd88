#!/usr/bin/env python3
# ============================================================================
# idle_ratio.py   Idle over workload standard-cell power
# ============================================================================

import argparse
import re
import sys

FIELD = re.compile(r"^(\w+)\s+(.+)$")


def read_result(path):
    fields = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = FIELD.match(line)
            if not match:
                sys.exit(f"idle_ratio: {path}:{number}: line not understood: {line}")
            fields[match.group(1)] = match.group(2)
    for name in ("window_ns", "standard_cell_w", "macro_w"):
        if name not in fields:
            sys.exit(f"idle_ratio: {path} has no {name}")
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("idle")
    parser.add_argument("workload")
    parser.add_argument("--limit", type=float, required=True)
    options = parser.parse_args()

    idle = read_result(options.idle)
    workload = read_result(options.workload)
    idle_power = float(idle["standard_cell_w"])
    workload_power = float(workload["standard_cell_w"])
    if workload_power <= 0.0 or idle_power < 0.0:
        sys.exit("idle_ratio: FAIL, power figures out of range")
    ratio = idle_power / workload_power

    print(f"{'run':<10} {'window_ns':>20} {'cells_mW':>10} {'macros_mW':>10}")
    for name, fields in (("idle", idle), ("workload", workload)):
        print(f"{name:<10} {fields['window_ns']:>20} {float(fields['standard_cell_w']) * 1e3:>10.3f}"
              f" {float(fields['macro_w']) * 1e3:>10.3f}")
    verdict = "PASS" if ratio <= options.limit else "FAIL"
    print(f"idle_ratio: {verdict} {ratio:.4f}, limit {options.limit:.4f}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
