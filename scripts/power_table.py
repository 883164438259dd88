#!/usr/bin/env python3
# ============================================================================
# power_table.py   Power by unit of one or two layouts
# ============================================================================

import argparse
import sys

GROUPS = ["clock", "sequential", "combinational", "total"]
UNIT_TABLE = "standard-cell power by unit (mW)"
TREE_TABLE = "ungated core_clk tree by unit"


class ReportError(Exception):
    pass


def read_sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    sections = {}
    title = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("== "):
            title = line[3:].strip()
            sections[title] = []
        elif title and line.strip():
            sections[title].append((number, line.split()))
    return sections


def number(path, line_number, text):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}:{line_number}: {text} is not a number")


def read_units(path):
    sections = read_sections(path)
    if UNIT_TABLE not in sections:
        raise ReportError(f"{path} has no table '{UNIT_TABLE}'")
    lines = sections[UNIT_TABLE]
    if not lines or lines[0][1] != ["unit", "cells"] + GROUPS:
        raise ReportError(f"{path}: the unit table's heading is not understood")
    rows = {}
    for line_number, fields in lines[1:]:
        if fields[0] == "macros":
            continue
        if len(fields) != 6:
            raise ReportError(f"{path}:{line_number}: row not understood")
        values = [number(path, line_number, field) for field in fields[2:]]
        rows[fields[0]] = dict(zip(GROUPS, values))
    for needed in ("sum", "report_power"):
        if needed not in rows:
            raise ReportError(f"{path} has no {needed} row")
    units = {name: values for name, values in rows.items() if name not in ("sum", "report_power")}
    for group in GROUPS:
        added = sum(values[group] for values in units.values())
        if abs(added - rows["report_power"][group]) > 0.005 * rows["report_power"]["total"] + 0.001 * len(units):
            raise ReportError(f"{path}: the {group} column adds up to {added:.3f} mW, "
                              f"not {rows['report_power'][group]:.3f} mW")
    return units, rows["report_power"]


def read_tree(path):
    sections = read_sections(path)
    if TREE_TABLE not in sections:
        raise ReportError(f"{path} has no table '{TREE_TABLE}'")
    rows = {}
    for line_number, fields in sections[TREE_TABLE][1:]:
        if len(fields) != 5:
            raise ReportError(f"{path}:{line_number}: row not understood")
        rows[fields[0]] = [number(path, line_number, field) for field in fields[1:]]
    return rows


def ordered(names_a, names_b):
    names = list(names_a)
    names += [name for name in names_b if name not in names]
    return names


def print_one(path):
    units, reported = read_units(path)
    print(f"{'unit':28s}" + "".join(f"{group:>14s}" for group in GROUPS))
    for name, values in list(units.items()) + [("report_power", reported)]:
        print(f"{name:28s}" + "".join(f"{values[group]:14.3f}" for group in GROUPS))


def print_two(path_a, path_b):
    units_a, reported_a = read_units(path_a)
    units_b, reported_b = read_units(path_b)
    zero = dict.fromkeys(GROUPS, 0.0)
    print(f"A: {path_a}")
    print(f"B: {path_b}")
    print(f"{'unit (mW)':28s}" + "".join(f"{group[:5] + ' A':>9s}{'B':>9s}{'B-A':>9s}" for group in GROUPS))
    rows = [(name, units_a.get(name, zero), units_b.get(name, zero)) for name in ordered(units_a, units_b)]
    rows.append(("report_power", reported_a, reported_b))
    for name, values_a, values_b in rows:
        line = f"{name:28s}"
        for group in GROUPS:
            line += f"{values_a[group]:9.3f}{values_b[group]:9.3f}{values_b[group] - values_a[group]:+9.3f}"
        print(line)

    tree_a = read_tree(path_a)
    tree_b = read_tree(path_b)
    print()
    print(f"{'ungated tree':16s}{'buffers A':>10s}{'B':>6s}{'mW A':>9s}{'B':>9s}{'B-A':>9s}"
          f"{'registers A':>12s}{'B':>6s}{'gates A':>8s}{'B':>5s}")
    for name in ordered(tree_a, tree_b):
        a = tree_a.get(name, [0, 0.0, 0, 0])
        b = tree_b.get(name, [0, 0.0, 0, 0])
        print(f"{name:16s}{a[0]:10.0f}{b[0]:6.0f}{a[1]:9.3f}{b[1]:9.3f}{b[1] - a[1]:+9.3f}"
              f"{a[2]:12.0f}{b[2]:6.0f}{a[3]:8.0f}{b[3]:5.0f}")


def main():
    parser = argparse.ArgumentParser(description="Power by unit of one layout, or of two side by side")
    parser.add_argument("reports", nargs="+", help="power_units reports: one, or the base and the new layout's")
    arguments = parser.parse_args()
    try:
        if len(arguments.reports) == 1:
            print_one(arguments.reports[0])
        elif len(arguments.reports) == 2:
            print_two(*arguments.reports)
        else:
            for path in arguments.reports:
                print(path)
                print_one(path)
                print()
    except ReportError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
