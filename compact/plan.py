#!/usr/bin/env python3
"""Outline, channel rows, channel loads and Metal5 demand of a macro plan.

Derives the compact derivative's floorplan figures before any layout run:
the core and die from the 1.1 netlist's area and the spare cells at the
target utilization, the free rows of each channel of a macro arrangement,
the placed cell area that each channel takes (estimated from 1.0's unit
areas), and the east-west tracks that Metal5 offers over each macro row.
Usage: plan.py [--arrangement NAME] (all arrangements by default)."""

import argparse
import math

import numpy

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Synthesis of the 1.1 sources (build/eco1/synth/results.txt): cells and
# macros together, and the macros alone (LEF sizes)
AREA_11 = 1520329.587
MACROS = {  # instance: (LEF width, LEF height) in um
    "u_fold_ram0": (784.48, 191.34), "u_fold_ram1": (784.48, 191.34),
    "u_welch_ram": (784.48, 191.34), "u_snapshot_ram": (416.64, 191.34),
    "u_fft_ram0": (702.83, 136.97), "u_fft_ram1": (702.83, 136.97),
    "u_eye_ram0": (685.49, 219.77), "u_eye_ram1": (685.49, 219.77),
}
MACRO_AREA = sum(w * h for w, h in MACROS.values())
CELL_AREA_11 = AREA_11 - MACRO_AREA

# Spare groups: cell areas of the library, and the number of groups
SPARE_GROUP = {"inv_1": (2, 5.4432), "nand2_1": (2, 7.2576), "nor2_1": (2, 7.2576),
               "a21oi_1": (1, 9.072), "mux2_1": (1, 18.144), "buf_2": (1, 9.072),
               "sdfrbpq_1": (1, 63.504), "tielo": (2, 7.2576), "tiehi": (1, 7.2576)}
SPARE_GROUPS = 32
SPARE_AREA = SPARE_GROUPS * sum(n * a for n, a in SPARE_GROUP.values())

UTILIZATION = 0.65
AREA_1_0 = 2053.44 * 1466.64
ASPECT = 1.4
SITE_W, ROW_H = 0.48, 3.78
MARGIN_X = math.ceil(20.0 / SITE_W - 1e-6) * SITE_W
MARGIN_Y = math.ceil(20.0 / ROW_H - 1e-6) * ROW_H
HALO = 20.0
BAND_GAP = 10.0

# Placed standard-cell area of each unit, from the synthesis of the 1.0
# sources with the units kept apart (make synth-units), times the growth
# of 1.0 from synthesis to its final layout (496,469 to 652,000 um2:
# scan flops, port and repair buffers, the clock tree and hold cells).
# SRAM wrappers are counted with the unit that owns their macro.
GROWTH = 652000.0 / 496469.0
SYNTH_UNITS = {
    "packet": 115041, "control": 10819, "transform": 134061, "fft wrappers": 2 * 4080,
    "welch": 13217 + 10006, "snapshot": 4364 + 5302,
    "fold": 59422 + 2 * 10006, "eye": 24495 + 2 * 4179,
    "front end": 64473 + 20127 + 1655,
}
PLACED = {unit: area * GROWTH for unit, area in SYNTH_UNITS.items()}

# ----------------------------------------------------------------------------
# Arrangements
# ----------------------------------------------------------------------------

# Rows from north to south: north (R0, pins south), upper (MX, pins north),
# lower (R0, pins south), south (MX, pins north); upper and lower are back
# to back. Each macro: (instance, row, x rule) with the rules of the
# floorplan script: "west" (after the west column), "edge" (one keep-out
# from the core's west edge), "east" (one keep-out from the east edge) and
# "after NAME". split: share of the free height south of the middle band.
# loads: for each unit, the share of its cells in each channel, from where
# its macros' pins, its ports and the units it talks to are.
ROWS_D = [("u_welch_ram", "north", "edge"), ("u_fft_ram1", "north", "east"),
          ("u_snapshot_ram", "upper", "west"), ("u_fft_ram0", "upper", "east"),
          ("u_eye_ram0", "lower", "west"), ("u_eye_ram1", "lower", "east"),
          ("u_fold_ram0", "south", "edge"), ("u_fold_ram1", "south", "after u_fold_ram0")]
ROWS_B = [("u_fft_ram1", "north", "edge"), ("u_welch_ram", "north", "east"),
          ("u_fft_ram0", "upper", "west"), ("u_snapshot_ram", "upper", "east"),
          ("u_eye_ram0", "lower", "west"), ("u_eye_ram1", "lower", "east"),
          ("u_fold_ram0", "south", "edge"), ("u_fold_ram1", "south", "after u_fold_ram0")]
ROWS_1_0 = [("u_fft_ram1", "north", "west"), ("u_welch_ram", "north", "east"),
            ("u_fft_ram0", "upper", "west"), ("u_snapshot_ram", "upper", "after u_fft_ram0"),
            ("u_fold_ram0", "lower", "west"), ("u_fold_ram1", "lower", "after u_fold_ram0"),
            ("u_eye_ram0", "south", "west"), ("u_eye_ram1", "south", "after u_eye_ram0")]

# The front end takes the column; the packet unit the transform channel,
# the north of the column above the front end and the gap under its pins;
# the butterfly the transform channel between its banks, the rows under the
# shorter north macro, the east end of the chip-domain channel, the fold
# row's east end and part of the passage; the Welch loop and snapshot the
# transform channel and the rows beside their macros; the fold and eye
# loops the chip-domain channel, with a little of the passage and the rows
# at the ends of their macros.
LOADS_TWO_SIDES = {
    "front end": {"column": 1.0},
    "packet": {"transform": 0.6, "column": 0.15, "beside macros": 0.25},
    "control": {"transform": 1.0},
    "transform": {"transform": 0.45, "chip": 0.15, "passage": 0.08, "beside macros": 0.32},
    "fft wrappers": {"transform": 1.0},
    "welch": {"transform": 0.8, "beside macros": 0.2},
    "snapshot": {"transform": 0.5, "beside macros": 0.5},
    "fold": {"chip": 0.85, "passage": 0.05, "beside macros": 0.1},
    "eye": {"chip": 0.7, "passage": 0.1, "beside macros": 0.2},
}
# 1.0's rows in the compact core: the transform channel holds the
# butterfly, the packet unit, the Welch loop and the snapshot, as in 1.0
LOADS_1_0 = {
    "front end": {"column": 1.0},
    "packet": {"transform": 0.8, "column": 0.2},
    "control": {"transform": 1.0},
    "transform": {"transform": 0.7, "beside macros": 0.3},
    "fft wrappers": {"transform": 1.0},
    "welch": {"transform": 1.0},
    "snapshot": {"transform": 1.0},
    "fold": {"chip": 1.0},
    "eye": {"chip": 1.0},
}

ARRANGEMENTS = {
    "D": {"note": "chosen: Welch and snapshot memories across the west of the transform channel, "
                  "FFT banks across its east, eye and fold banks across the chip-domain channel",
          "west_column": 274.0, "split": 0.41, "macros": ROWS_D, "loads": LOADS_TWO_SIDES},
    "B": {"note": "trial: the transform channel mirrored, FFT banks in its west and the Welch and "
                  "snapshot memories in its east",
          "west_column": 274.0, "split": 0.41, "macros": ROWS_B, "loads": LOADS_TWO_SIDES},
    "1.0 rows": {"note": "not tried: 1.0's rows in the compact core, for comparison; the fold row "
                         "leaves a column of 192 um and no passage",
                 "west_column": 192.0, "split": 0.5, "macros": ROWS_1_0, "loads": LOADS_1_0},
}


def outline():
    target = (CELL_AREA_11 + SPARE_AREA + MACRO_AREA) / UTILIZATION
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
    return rows, tall, band_lly, band_h, boxes


def zones(arr, core_w, core_h):
    """Row area of each channel, bounded as make units bounds it, and of the
    rest of the rows, from a raster of the core at 0.5 um."""
    rows, tall, band_lly, band_h, boxes = place(arr, core_w, core_h)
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
    z = {}
    taken = numpy.zeros_like(free)
    for zone, (x0, y0, x1, y1) in boxes_of.items():
        mask = numpy.zeros_like(free)
        mask[cells(x0, y0, x1, y1)] = True
        mask &= free & ~taken
        taken |= mask
        z[zone] = mask.sum() * step * step
    z["beside macros"] = (free & ~taken).sum() * step * step
    heights = {"chip": lower_bottom - south_top, "transform": north_bottom - upper_top,
               "passage": best[1] - best[0]}
    return z, boxes, heights, rows, tall, boxes_of


def metal5_tracks(height):
    """East-west Metal5 tracks over a macro row of this height, less the
    macro grid's 2-um straps at a 20-um pitch with their spacing."""
    tracks = height / 0.42
    straps = height / 20.0
    return tracks - straps * math.ceil((2.0 + 2 * 0.21) / 0.42)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrangement", action="append")
    args = parser.parse_args()
    target, core_w, core_h, die_w, die_h = outline()
    print(f"cells of the 1.1 netlist {CELL_AREA_11:,.0f} um2, spares {SPARE_AREA:,.0f} um2 "
          f"({SPARE_GROUPS} groups, {100 * SPARE_AREA / CELL_AREA_11:.2f}%), macros {MACRO_AREA:,.0f} um2")
    print(f"core target {target:,.0f} um2 at {UTILIZATION:.0%}: core {core_w:.2f} x {core_h:.2f} um, "
          f"die {die_w:.2f} x {die_h:.2f} um = {die_w * die_h:,.0f} um2 (aspect {die_w / die_h:.3f}), "
          f"{100 * (1 - die_w * die_h / AREA_1_0):.1f}% below 1.0's {AREA_1_0:,.0f} um2")
    print(f"placed cell estimate {sum(PLACED.values()):,.0f} um2 (growth {GROWTH:.3f} from synthesis)")
    for name in args.arrangement or ARRANGEMENTS:
        arr = ARRANGEMENTS[name]
        z, boxes, heights, rows, tall, boxes_of = zones(arr, core_w, core_h)
        print(f"\narrangement {name}: {arr['note']}")
        for inst, (x0, y0, x1, y1) in boxes.items():
            print(f"  {inst:15s} ({x0:7.1f}, {y0:7.1f}) to ({x1:7.1f}, {y1:7.1f}) in the core")
        print("  rows between keep-outs: chip-domain channel %.1f um high, transform channel %.1f um high, "
              "passage %.1f um wide" % (heights["chip"], heights["transform"], heights["passage"]))
        load = {}
        for unit, share in arr["loads"].items():
            for zone, part in share.items():
                load[zone] = load.get(zone, 0.0) + part * PLACED[unit]
        print(f"  {'zone':14s} {'box (core um)':>24s} {'rows um2':>10s} {'load um2':>10s} {'share':>7s}")
        for zone, rows_area in z.items():
            box = boxes_of.get(zone)
            text = "%.0f-%.0f x %.0f-%.0f" % (box[0], box[2], box[1], box[3]) if box else "the rest"
            used = load.get(zone, 0.0)
            print(f"  {zone:14s} {text:>24s} {rows_area:10,.0f} {used:10,.0f} {100 * used / rows_area:6.1f}%")
        total = sum(z.values())
        print(f"  all rows {total:,.0f} um2, placed cells {100 * sum(PLACED.values()) / total:.1f}% of them")
        for row in ("north", "upper", "lower", "south"):
            print(f"  Metal5 over the {row} row ({tall[row]:.0f} um): {metal5_tracks(tall[row]):.0f} east-west tracks")


if __name__ == "__main__":
    main()
