#!/usr/bin/env python3
# ============================================================================
# compare_builds.py   Final layouts of two builds, file by file
# ============================================================================

"""Compares the final layouts of two build folders: the DEF, the netlist
and the SPEF byte for byte, and the GDS by its content (klayout's layout
comparison, since the GDS header holds the time of writing). Exits 1 when
any file differs or is missing. Usage:
compare_builds.py REFERENCE_BUILD NEW_BUILD LAYOUT [LAYOUT ...], each
LAYOUT a path below the build folder without its suffix, such as
flow/final/batten_sqm."""

import filecmp
import os
import sys

import klayout.db as db


def gds_equal(first, second):
    a, b = db.Layout(), db.Layout()
    a.read(first)
    b.read(second)
    return db.LayoutDiff().compare(a, b, 0)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    reference, new, layouts = sys.argv[1], sys.argv[2], sys.argv[3:]
    failed = 0
    for layout in layouts:
        for suffix in (".def", ".v", ".spef", ".gds"):
            first = os.path.join(reference, layout + suffix)
            second = os.path.join(new, layout + suffix)
            if not os.path.isfile(first) or not os.path.isfile(second):
                print(f"compare_builds: FAIL {layout}{suffix} missing")
                failed += 1
                continue
            same = gds_equal(first, second) if suffix == ".gds" else filecmp.cmp(first, second, shallow=False)
            print(f"compare_builds: {'PASS' if same else 'FAIL'} {layout}{suffix} "
                  f"{'equal' if same else 'differs'}{' in content' if suffix == '.gds' else ' byte for byte'}")
            failed += not same
    print(f"compare_builds: {failed} files differ or are missing")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
