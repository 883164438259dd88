#!/usr/bin/env python3
# ============================================================================
# add_gds_shape.py   Layout copy with one box in an empty corner
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", default="batten_sqm")
    parser.add_argument("--layer", default="1/0", help="layer/datatype")
    parser.add_argument("--size", type=float, default=2.0, help="side of the box in um")
    parser.add_argument("--margin", type=float, default=5.0, help="distance from the die edge in um")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"add_gds_shape: {options.gds} has no cell {options.top}")
    number, datatype = (int(value) for value in options.layer.split("/"))
    layer = layout.layer(number, datatype)

    # The first corner where the box touches nothing on its layer
    die = top.bbox()
    side = int(round(options.size / layout.dbu))
    margin = int(round(options.margin / layout.dbu))
    corners = {
        "lower left": (die.left + margin, die.bottom + margin),
        "lower right": (die.right - margin - side, die.bottom + margin),
        "upper left": (die.left + margin, die.top - margin - side),
        "upper right": (die.right - margin - side, die.top - margin - side),
    }
    for corner, (x, y) in corners.items():
        box = db.Box(x, y, x + side, y + side)
        if top.begin_shapes_rec_touching(layer, box.enlarged(1, 1)).at_end():
            break
    else:
        sys.exit(f"add_gds_shape: no corner of {options.top} is free of {options.layer}")

    top.shapes(layer).insert(box)
    layout.write(options.output)
    print(f"add_gds_shape: {options.layer} box {box.to_dtype(layout.dbu)} um added to the "
          f"{corner} corner of {options.top} in {options.output}")


if __name__ == "__main__":
    main()
