#!/usr/bin/env python3
# ============================================================================
# spare_table.py   Table of the spare cells of a layout, for its views
# ============================================================================

"""Lists the spare groups of a final DEF: each spare cell with its group,
cell, place (lower-left corner, um), orientation and the tie net or clock
that its inputs are on, so that a later metal-only change can find them.
With a change list, the cells that it uses are marked.
Usage: spare_table.py DEF [CHANGE_LIST] > TABLE"""

import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    used = set()
    if len(sys.argv) == 3:
        for line in open(sys.argv[2]):
            fields = line.split()
            if fields and fields[0] in ("eco_move", "eco_drive") and fields[1].startswith("spare_"):
                used.add(fields[1])
        if not used:
            sys.exit(f"spare_table: {sys.argv[2]} uses no spare cell")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^    - (spare_(\d+)_\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        cells.append((int(match.group(2)), match.group(1), match.group(3),
                      int(match.group(4)) / units, int(match.group(5)) / units, match.group(6)))
    if not cells:
        sys.exit(f"spare_table: no spare cells in {sys.argv[1]}")
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    pins = {}
    for match in re.finditer(r"^    - (\S+)(.*?);\s*$", nets, re.M | re.S):
        name = match.group(1)
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+ ROUTED")[0]):
            if instance.startswith("spare_"):
                pins.setdefault(instance, []).append(f"{pin}={name}")
    groups = sorted({cell[0] for cell in cells})
    print(f"# Spare cells of {design}, from {sys.argv[1]}")
    print("# Written by scripts/spare_table.py; do not edit. Places are lower-left corners in um.")
    print(f"# {len(groups)} groups, {len(cells)} cells. Gate inputs are on the group's tie nets and")
    print("# gate outputs are open; the scan flop's Q, SCD and SCE are on its scan chain.")
    if used:
        missing = used - {cell[1] for cell in cells}
        if missing:
            sys.exit(f"spare_table: the change list uses cells that are not spares: {' '.join(sorted(missing))}")
        print(f"# {len(used)} cells are used by the change list {sys.argv[2]} and marked 'used'; their")
        print("# pins are on the nets of the change. The others are still spare.")
        print(f"{'group':>5}  {'instance':<22} {'cell':<18} {'x_um':>9} {'y_um':>9} {'orient':<6} {'use':<5} pins")
    else:
        print(f"{'group':>5}  {'instance':<22} {'cell':<18} {'x_um':>9} {'y_um':>9} {'orient':<6} pins")
    for group, name, master, x, y, orient in sorted(cells):
        use = f"{'used' if name in used else 'spare':<5} " if used else ""
        print(f"{group:5d}  {name:<22} {master:<18} {x:9.2f} {y:9.2f} {orient:<6} {use}{' '.join(sorted(pins.get(name, [])))}")
    gate = []
    for match in re.finditer(r"^    - (spare_clock_gate\S*) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        gate.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                     match.group(5)))
    if gate:
        print("# The scan flops are clocked through spare_clock_gate, whose GATE is on test_mode and whose")
        print("# SCE is tied low, so their branch of the clock tree stands still in operation until a")
        print("# metal-only change moves GATE to a tie-high net.")
        for name, master, x, y, orient in sorted(gate):
            print(f"{'-':>5}  {name:<22} {master:<18} {x:9.2f} {y:9.2f} {orient:<6} {' '.join(sorted(pins.get(name, [])))}")


if __name__ == "__main__":
    main()
