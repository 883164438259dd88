#!/usr/bin/env python3
# ============================================================================
# topmetal2_fault.py   Layout copy with two lines on TopMetal2
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", default="batten_sqm")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"topmetal2_fault: {options.gds} has no cell {options.top}")

    # Two 10 um lines, 3 um apart over 100 um, so that TM2.bR fails as well
    layer = layout.layer(134, 0)
    box = top.bbox()
    x = box.left + int(100 / layout.dbu)
    y = box.bottom + int(100 / layout.dbu)
    width = int(10 / layout.dbu)
    length = int(100 / layout.dbu)
    gap = int(3 / layout.dbu)
    top.shapes(layer).insert(db.Box(x, y, x + length, y + width))
    top.shapes(layer).insert(db.Box(x, y + width + gap, x + length, y + 2 * width + gap))
    layout.write(options.output)
    print(f"topmetal2_fault: two TopMetal2 lines added to {options.top} in {options.output}")


if __name__ == "__main__":
    main()
