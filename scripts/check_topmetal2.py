#!/usr/bin/env python3
# ============================================================================
# check_topmetal2.py   No shape of the block on TopMetal2
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

# TopMetal2 spacing between wide lines that run side by side (TM2.bR)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def kit_layers(layer_properties, name):
    with open(layer_properties) as handle:
        text = handle.read()
    layers = []
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        label = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if label and source and label.group(1).split(".")[0] == name:
            layers.append((label.group(1), int(source.group(1)), int(source.group(2))))
    if not layers:
        sys.exit(f"check_topmetal2: {layer_properties} names no {name} layer")
    return layers


def wide_line_spacing(layout, top, indexes):
    metal = db.Region()
    for index in indexes:
        metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    unit = layout.dbu
    half = int(round(WIDE_UM / 2 / unit))
    wide = metal.sized(-half).sized(half)
    pairs = metal.space_check(int(round(SPACE_UM / unit)), False, db.Metrics.Projection,
                              None, int(round(RUN_UM / unit)) + 1, None)
    faults = []
    for pair in pairs.each():
        edges = db.Edges([pair.first, pair.second])
        if not edges.interacting(wide).is_empty():
            faults.append(pair)
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="batten_sqm")
    parser.add_argument("--macro", action="append", default=[],
                        help="a macro cell that must be present and hold shapes")
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    options = parser.parse_args()

    layers = kit_layers(options.layer_properties, "TopMetal2")
    if not os.path.isfile(options.gds):
        sys.exit(f"check_topmetal2: {options.gds} does not exist")
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"check_topmetal2: {options.gds} has no cell {options.top}")

    # Every cell under the top, macros included
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    names = {cell.name: cell for cell in cells}
    for macro in options.macro:
        if macro not in names or names[macro].bbox().empty():
            sys.exit(f"check_topmetal2: FAIL, the layout holds no drawn {macro}")
    macros = [cell for cell in cells if cell.name in options.macro]
    if top.bbox().empty():
        sys.exit("check_topmetal2: FAIL, the layout holds no shapes at all")
    print(f"{len(cells)} cells under {options.top}, {len(macros)} of them the macros named")

    # Datatypes that the kit does not name count as well
    numbers = {number for label, number, datatype in layers}
    known = {(number, datatype) for label, number, datatype in layers}
    for info in layout.layer_infos():
        if info.layer in numbers and (info.layer, info.datatype) not in known:
            layers.append((f"TopMetal2.{info.datatype}", info.layer, info.datatype))

    found = 0
    drawn = []
    print(f"{'layer':<20} {'gds':>8} {'shapes':>8}  cells")
    for label, number, datatype in layers:
        index = layout.find_layer(number, datatype)
        count = 0
        holders = []
        if index is not None:
            for cell in cells:
                here = cell.shapes(index).size()
                if here:
                    holders.append(cell.name)
                    count += here
            if label.endswith((".drawing", ".pin")):
                drawn.append(index)
        found += count
        print(f"{label:<20} {f'{number}/{datatype}':>8} {count:>8}  {' '.join(holders[:5])}")

    if found == 0:
        print("check_topmetal2: PASS, nothing is drawn on TopMetal2")
        return

    faults = wide_line_spacing(layout, top, drawn) if drawn else []
    for pair in faults[:20]:
        box = pair.bbox()
        print(f"TM2.bR: {pair.distance() * layout.dbu:.3f} um between wide lines at "
              f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})")
    print(f"TM2.bR: {len(faults)} places closer than {SPACE_UM} um next to a line wider than "
          f"{WIDE_UM} um over more than {RUN_UM} um")
    print(f"check_topmetal2: FAIL, {found} shapes on TopMetal2")
    sys.exit(1)


if __name__ == "__main__":
    main()
