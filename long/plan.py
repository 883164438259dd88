#!/usr/bin/env python3
# ============================================================================
# plan.py   Outline, channel rows and loads of the long-code derivative
# ============================================================================

"""Derives the floorplan figures of release 3.0 before any layout run: the
core and die from the version 4 netlist and the spare cells at the target
utilization, the free rows of each zone of a macro arrangement, and the
placed cell area that each zone takes, estimated from 2.2's unit areas.
Usage: plan.py [--arrangement NAME] (all arrangements by default)."""

import argparse
import math

import numpy

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Synthesis of the version 4 sources (build/long/flow/synth/results.txt)
# and of the 2.2 sources, cells and macros together
AREA_V4 = 1755167.297
AREA_2_2 = 1520941.796
MACRO_AREA_2_2 = 1023860.658

MACROS = {  # instance: (LEF width, LEF height) in um
    "u_fold_ram0": (784.48, 336.46), "u_fold_ram1": (784.48, 336.46),
    "u_welch_ram": (784.48, 191.34), "u_snapshot_ram": (416.64, 191.34),
    "u_fft_ram0": (702.83, 136.97), "u_fft_ram1": (702.83, 136.97),
    "u_eye_ram0": (685.49, 219.77), "u_eye_ram1": (685.49, 219.77),
}
MACRO_AREA = sum(w * h for w, h in MACROS.values())
CELL_AREA_V4 = AREA_V4 - MACRO_AREA
GROWTH_V4 = CELL_AREA_V4 / (AREA_2_2 - MACRO_AREA_2_2)

# 32 spare groups of 161.5 um2, as in 2.0 and 2.2
SPARE_AREA = 32 * 161.4816

UTILIZATION = 0.65
ASPECT = 1.4
DIE_GOAL = 2880000.0
SITE_W, ROW_H = 0.48, 3.78
MARGIN_X = math.ceil(20.0 / SITE_W - 1e-6) * SITE_W
MARGIN_Y = math.ceil(20.0 / ROW_H - 1e-6) * ROW_H
HALO = 20.0
BAND_GAP = 10.0

# Placed standard-cell area of each unit in the final 2.2 layout (make
# units on it, fill and decap cells left out), with the SRAM wrappers
# counted with the unit that owns their macro. Cells that two units share
# (repair and port buffers, the trunk of the tree) are shared out in
# proportion, and each unit grows as the version 4 netlist does.
UNITS_2_2 = {
    "front end": 2838 + 65787 + 7571 + 23765,
    "packet": 152807 + 134,
    "control": 13483 + 143,
    "transform": 154690 + 40,
    "fft wrappers": 8393 + 8092,
    "welch": 13202 + 15317 + 31,
    "snapshot": 3943 + 9139 + 31,
    "fold": 62909 + 15333 + 14980 + 76,
    "eye": 24812 + 8907 + 9194 + 45,
}
SHARED_2_2 = 40944
TOTAL_2_2 = 656606
PLACED = {unit: area * TOTAL_2_2 / (TOTAL_2_2 - SHARED_2_2) * GROWTH_V4 for unit, area in UNITS_2_2.items()}

# ----------------------------------------------------------------------------
# Arrangements
# ----------------------------------------------------------------------------

# Rows from north to south: north (R0, pins south), upper (MX, pins north),
# lower (R0, pins south), south (MX, pins north); upper and lower are back
# to back. Each macro: (instance, row, x rule) with the floorplan script's
# rules: "west" (after the west column), "edge" (one keep-out from the
# core's west edge), "east" (one keep-out from the east edge) and "after
# NAME". split: share of the free height south of the middle band.
ROWS_D = [("u_welch_ram", "north", "edge"), ("u_fft_ram1", "north", "east"),
            ("u_snapshot_ram", "upper", "west"), ("u_fft_ram0", "upper", "east"),
            ("u_eye_ram0", "lower", "west"), ("u_eye_ram1", "lower", "east"),
            ("u_fold_ram0", "south", "edge"), ("u_fold_ram1", "south", "after u_fold_ram0")]
ROWS_E = [("u_snapshot_ram", "north", "edge"), ("u_welch_ram", "north", "east"),
          ("u_fft_ram0", "upper", "west"), ("u_fft_ram1", "upper", "east"),
          ("u_eye_ram0", "lower", "west"), ("u_eye_ram1", "lower", "east"),
          ("u_fold_ram0", "south", "edge"), ("u_fold_ram1", "south", "after u_fold_ram0")]
ROWS_F = [("u_snapshot_ram", "north", "edge"), ("u_welch_ram", "north", "east"),
          ("u_fft_ram0", "upper", "west"), ("u_fft_ram1", "upper", "east"),
          ("u_eye_ram0", "lower", "west"), ("u_eye_ram1", "lower", "east"),
          ("u_fold_ram0", "south", "west"), ("u_fold_ram1", "south", "after u_fold_ram0")]

# Shares of each unit's cells by zone, from where its macros' pins, its
# ports and the units it talks to are. In 2.0's rows (D) the transform channel
# holds the butterfly with its banks, the Welch loop, the snapshot and most
# of the packet unit, and the fold and eye loops the chip-domain channel.
LOADS_D = {
    "front end": {"column": 1.0},
    "packet": {"transform": 0.6, "column": 0.15, "rest": 0.25},
    "control": {"transform": 1.0},
    "transform": {"transform": 0.45, "chip": 0.15, "passage": 0.08, "rest": 0.32},
    "fft wrappers": {"transform": 1.0},
    "welch": {"transform": 0.8, "rest": 0.2},
    "snapshot": {"transform": 0.5, "rest": 0.5},
    "fold": {"chip": 0.85, "passage": 0.05, "rest": 0.1},
    "eye": {"chip": 0.7, "passage": 0.1, "rest": 0.2},
}
# With the FFT banks side by side in the middle band and the Welch and
# snapshot memories in the north row, every transform memory faces the
# transform channel, and the packet unit rises into the north row's gap.
# The fold row's east end (E) or the column's south part (F) takes part of
# the fold and eye loops and of the butterfly's east end.
LOADS_E = {
    "front end": {"column": 1.0},
    "packet": {"transform": 0.55, "column": 0.1, "rest": 0.35},
    "control": {"column": 0.4, "transform": 0.6},
    "transform": {"transform": 0.7, "passage": 0.1, "rest": 0.2},
    "fft wrappers": {"transform": 1.0},
    "welch": {"transform": 0.8, "rest": 0.2},
    "snapshot": {"transform": 0.6, "column": 0.2, "rest": 0.2},
    "fold": {"chip": 0.75, "passage": 0.05, "rest": 0.2},
    "eye": {"chip": 0.8, "passage": 0.1, "rest": 0.1},
}
LOADS_F = {
    "front end": {"column": 1.0},
    "packet": {"transform": 0.55, "column": 0.1, "rest": 0.35},
    "control": {"column": 0.4, "transform": 0.6},
    "transform": {"transform": 0.75, "passage": 0.15, "rest": 0.1},
    "fft wrappers": {"transform": 1.0},
    "welch": {"transform": 0.8, "rest": 0.2},
    "snapshot": {"transform": 0.6, "column": 0.2, "rest": 0.2},
    "fold": {"chip": 0.75, "column": 0.2, "passage": 0.05},
    "eye": {"chip": 0.8, "column": 0.1, "passage": 0.1},
}

ARRANGEMENTS = {
    "F": {"note": "chosen: 2.0's channels with the FFT banks side by side in the middle band, the Welch "
                  "and snapshot memories in the north row, and the fold row east of the column",
          "west_column": 274.0, "split": 0.35, "macros": ROWS_F, "loads": LOADS_F},
    "E": {"note": "trial: as F, with the fold row from the core's west edge, so the column stops at the "
                  "fold row's keep-out and rows stay free at the fold row's east end",
          "west_column": 274.0, "split": 0.35, "macros": ROWS_E, "loads": LOADS_E},
    "D": {"note": "trial: 2.0's arrangement D with the version 4 macros",
                 "west_column": 274.0, "split": 0.41, "macros": ROWS_D, "loads": LOADS_D},
}


def outline():
    target = (CELL_AREA_V4 + SPARE_AREA + MACRO_AREA) / UTILIZATION
    a = ASPECT
    b = 2.0 * a * MARGIN_Y + 2.0 * MARGIN_X
    c = 4.0 * MARGIN_X * MARGIN_Y - target
    die_h = (b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)
    core_h = round((die_h - 2.0 * MARGIN_Y) / ROW_H) * ROW_H
    die_h = core_h + 2.0 * MARGIN_Y
    core_w = round((a * die_h - 2.0 * MARGIN_X) / SITE_W) * SITE_W
    die_w = core_w + 2.0 * MARGIN_X
    return target, core_w, core_h, die_w, die_h


def place(arr, core_w, core_h):
    """Macro boxes in core coordinates, as the floorplan script finds them."""
    rows = {}
    for name, row, rule in arr["macros"]:
        rows.setdefault(row, []).append(name)
    tall = {row: max(MACROS[n][1] for n in names) for row, names in rows.items()}
    band_h = tall["lower"] + BAND_GAP + tall["upper"]
    free_h = (core_h - HALO - tall["north"]) - (HALO + tall["south"]) - band_h
    band_lly = math.ceil((HALO + tall["south"] + free_h * arr["split"]) / ROW_H - 1e-6) * ROW_H
    boxes = {}
    for name, row, rule in arr["macros"]:
        w, h = MACROS[name]
        y = {"north": core_h - HALO - h, "south": HALO, "lower": band_lly,
             "upper": band_lly + band_h - h}[row]
        x = {"west": arr["west_column"], "edge": HALO, "east": core_w - HALO - w}.get(rule)
        if x is None:
            x = boxes[rule.split()[1]][2] + 2 * HALO
        boxes[name] = (x, y, x + w, y + h)
        if x + w + HALO > core_w + 1e-6:
            raise SystemExit(f"{name} leaves the core by {x + w + HALO - core_w:.1f} um")
    return rows, tall, band_lly, boxes


def zones(arr, core_w, core_h):
    """Row area of each zone, bounded as make units bounds it, and of the
    rest of the rows, from a raster of the core at 0.5 um."""
    rows, tall, band_lly, boxes = place(arr, core_w, core_h)
    step = 0.5
    nx, ny = int(core_w / step), int(core_h / step)
    free = numpy.ones((ny, nx), dtype=bool)

    def cells(x0, y0, x1, y1):
        return (slice(max(0, int(y0 / step)), max(0, int(math.ceil(y1 / step)))),
                slice(max(0, int(x0 / step)), max(0, int(math.ceil(x1 / step)))))

    for x0, y0, x1, y1 in boxes.values():
        free[cells(x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO)] = False
    lower_top = band_lly + tall["lower"]
    for name in rows["upper"]:
        x0, y0, x1, y1 = boxes[name]
        free[cells(x0 - HALO, lower_top, x1 + HALO, y0)] = False

    def edge(name):
        return boxes[name][0] <= HALO + 1.0

    column_east = min(b[0] for n, b in boxes.items() if not edge(n)) - HALO
    column_south = max([boxes[n][3] + HALO for n in rows["south"] if edge(n)] or [0.0])
    column_north = min([boxes[n][1] - HALO for n in rows["north"] if edge(n)] or [core_h])
    south_top = max(boxes[n][3] for n in rows["south"]) + HALO
    lower_bottom = min(boxes[n][1] for n in rows["lower"]) - HALO
    upper_top = max(boxes[n][3] for n in rows["upper"]) + HALO
    north_bottom = min(boxes[n][1] for n in rows["north"]) - HALO
    spans = sorted((boxes[n][0] - HALO, boxes[n][2] + HALO) for n in rows["upper"] + rows["lower"])
    best, reach = (column_east, column_east), column_east
    for lo, hi in spans + [(core_w, core_w)]:
        if lo - reach > best[1] - best[0]:
            best = (reach, lo)
        reach = max(reach, hi)
    boxes_of = {
        "column": (0.0, column_south, column_east, column_north),
        "transform": (column_east, upper_top, core_w, north_bottom),
        "chip": (column_east, south_top, core_w, lower_bottom),
        "passage": (best[0], lower_bottom, best[1], upper_top),
    }
    area = {}
    taken = numpy.zeros_like(free)
    for zone, (x0, y0, x1, y1) in boxes_of.items():
        mask = numpy.zeros_like(free)
        mask[cells(x0, y0, x1, y1)] = True
        mask &= free & ~taken
        taken |= mask
        area[zone] = mask.sum() * step * step
    area["rest"] = (free & ~taken).sum() * step * step
    heights = {"chip": lower_bottom - south_top, "transform": north_bottom - upper_top,
               "passage": best[1] - best[0], "column": column_north - column_south}
    return area, boxes, heights, boxes_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrangement", action="append")
    args = parser.parse_args()
    target, core_w, core_h, die_w, die_h = outline()
    print(f"cells of the version 4 netlist {CELL_AREA_V4:,.0f} um2 ({100 * (GROWTH_V4 - 1):+.2f}% on 2.2), "
          f"spares {SPARE_AREA:,.0f} um2, macros {MACRO_AREA:,.0f} um2")
    print(f"core target {target:,.0f} um2 at {UTILIZATION:.0%}: core {core_w:.2f} x {core_h:.2f} um, "
          f"die {die_w:.2f} x {die_h:.2f} um = {die_w * die_h:,.0f} um2 (aspect {die_w / die_h:.3f}), "
          f"{100 * (1 - die_w * die_h / DIE_GOAL):.2f}% under the goal of {DIE_GOAL:,.0f} um2")
    print(f"placed cell estimate {sum(PLACED.values()):,.0f} um2, from 2.2's {TOTAL_2_2:,} um2")
    for name in args.arrangement or ARRANGEMENTS:
        arr = ARRANGEMENTS[name]
        area, boxes, heights, boxes_of = zones(arr, core_w, core_h)
        print(f"\narrangement {name}: {arr['note']}")
        for inst, (x0, y0, x1, y1) in boxes.items():
            print(f"  {inst:15s} ({x0:7.1f}, {y0:7.1f}) to ({x1:7.1f}, {y1:7.1f}) in the core")
        print("  rows between keep-outs: column %.1f um, chip-domain channel %.1f um, transform channel %.1f um "
              "high, passage %.1f um wide" % (heights["column"], heights["chip"], heights["transform"],
                                              heights["passage"]))
        load = {}
        for unit, share in arr["loads"].items():
            if abs(sum(share.values()) - 1.0) > 1e-6:
                raise SystemExit(f"the shares of {unit} in {name} add up to {sum(share.values())}")
            for zone, part in share.items():
                load[zone] = load.get(zone, 0.0) + part * PLACED[unit]
        print(f"  {'zone':10s} {'box (core um)':>26s} {'rows um2':>10s} {'load um2':>10s} {'share':>7s}")
        for zone, rows_area in area.items():
            box = boxes_of.get(zone)
            text = "%.0f-%.0f x %.0f-%.0f" % (box[0], box[2], box[1], box[3]) if box else "the rest"
            used = load.get(zone, 0.0)
            print(f"  {zone:10s} {text:>26s} {rows_area:10,.0f} {used:10,.0f} {100 * used / rows_area:6.1f}%")
        total = sum(area.values())
        print(f"  all rows {total:,.0f} um2, placed cells {100 * sum(PLACED.values()) / total:.1f}% of them")


if __name__ == "__main__":
    main()
