#!/usr/bin/env python3
# ============================================================================
# compare_lef_pins.py   Pins of two block abstracts compared
# ============================================================================

"""Compares the signal pins of two LEF abstracts: names, direction, use,
layers and shapes, and the macro's size. Supply pins are compared by name
and use only, since their straps follow the grid. Exits 1 on any difference.
Usage: compare_lef_pins.py OLD.lef NEW.lef"""

import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"compare_lef_pins: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        use = re.search(r"USE\s+(\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if rect:
                shapes.append((layer,) + tuple(round(float(value), 3) for value in rect.groups()))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"compare_lef_pins: no pins in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old_size, old = read(sys.argv[1])
    new_size, new = read(sys.argv[2])
    faults = []
    if old_size != new_size:
        faults.append(f"size {old_size[0]} x {old_size[1]} against {new_size[0]} x {new_size[1]}")
    for name in sorted(set(old) | set(new)):
        if name not in new or name not in old:
            faults.append(f"{name} only in {'the old' if name in old else 'the new'} abstract")
            continue
        before, after = old[name], new[name]
        if before[1] in ("POWER", "GROUND"):
            if before[:2] != after[:2]:
                faults.append(f"{name} is {after[:2]} against {before[:2]}")
        elif before != after:
            faults.append(f"{name} differs: {after} against {before}")
    signal = sum(1 for pin in old.values() if pin[1] not in ("POWER", "GROUND"))
    if faults:
        for fault in faults[:10]:
            print(f"compare_lef_pins: {fault}")
        print(f"compare_lef_pins: FAIL {len(faults)} differences in {len(old)} pins")
        sys.exit(1)
    print(f"compare_lef_pins: PASS {signal} signal pins and {len(old) - signal} supply pins alike, "
          f"size {new_size[0]} x {new_size[1]} um")


if __name__ == "__main__":
    main()
