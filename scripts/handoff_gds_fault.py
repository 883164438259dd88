#!/usr/bin/env python3
# ============================================================================
# handoff_gds_fault.py   Copy of the GDS with one pin label deleted
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--label", required=True)
    parser.add_argument("--top", default="batten_sqm")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    deleted = 0
    for index in layout.layer_indexes():
        for shape in list(top.shapes(index).each()):
            if shape.is_text() and shape.text_string == options.label:
                top.shapes(index).erase(shape)
                deleted += 1
    if not deleted:
        sys.exit(f"handoff_gds_fault: no label {options.label} in {options.top}")
    layout.write(options.output)
    print(f"handoff_gds_fault: deleted {deleted} labels {options.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
