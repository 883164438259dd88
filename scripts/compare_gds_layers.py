#!/usr/bin/env python3
# ============================================================================
# compare_gds_layers.py   Layer-by-layer XOR of two GDS files
# ============================================================================

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
           "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

PURPOSES = {"PIN": "pin", "FILL": "fill", "LEFOBS": "obs"}

TILE_UM = 100.0

# Share of the top cell's instances that must be placed alike in both files
# for the hierarchical XOR. Between unrelated placements it had not finished
# Metal1 after four minutes, where the tiled XOR took under two.
SHARED_PLACEMENT = 0.9

PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                          "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names and the base-layer rule
# ----------------------------------------------------------------------------

def read_layer_map(path):
    names = {}
    routing = set()
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read the layer map {path}: {error}")
    purposes = collections.defaultdict(set)
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
            raise CannotRun(f"{path}: not a layer map line: {line.strip()}")
        name, kinds, layer, datatype = words
        pair = (int(layer), int(datatype))
        if name == "NAME":
            owner = kinds.split("/")[0]
            names.setdefault(pair, f"{owner}.label")
        else:
            owner = name
            names.setdefault(pair, name)
            purposes[pair].update(kinds.split(","))
        if owner in ROUTING:
            routing.add(pair)

    # A via's drawn layer is listed as PIN, LEFPIN and VIA, each on a line
    for pair, kinds in purposes.items():
        if names[pair].endswith(".label") or {"NET", "VIA", "ALL"} & kinds:
            continue
        suffix = next((PURPOSES[kind] for kind in PURPOSES if kind in kinds), sorted(kinds)[0].lower())
        names[pair] = f"{names[pair]}.{suffix}"
    if not names:
        raise CannotRun(f"{path} holds no layer map lines")
    return names, routing


# The EDI map names the routing layers alone, so the kit's layer properties
# name the rest (Activ, GatPoly, Cont and so on)
def read_layer_properties(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read the layer properties {path}: {error}")
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        label = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if label and source:
            name = label.group(1)
            if name.endswith(".drawing"):
                name = name[: -len(".drawing")]
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise CannotRun(f"{path} names no layers")
    return names


def pair_text(pair):
    return f"{pair[0]}/{pair[1]}"


def base_from_list(items, names):
    chosen = set()
    matched = set()
    for pair, name in names.items():
        for item in items:
            if item in (name, name.split(".")[0], pair_text(pair)):
                chosen.add(pair)
                matched.add(item)
    return chosen, [item for item in items if item not in matched]


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path} has no cell {top_name}")
    return layout, top


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# Counted from the hierarchy, since walking the flattened top takes minutes
def flat_counts(layout, top):
    below = set(top.called_cells()) | {top.cell_index()}
    copies = collections.Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if cell_index not in below:
            continue
        for inst in layout.cell(cell_index).each_inst():
            copies[inst.cell_index] += copies[cell_index] * inst.size()
    counts = {}
    for pair, index in layer_indexes(layout).items():
        total = sum(layout.cell(cell_index).shapes(index).size() * number
                    for cell_index, number in copies.items())
        if total:
            counts[pair] = total
    return counts


def placements(layout, top):
    return collections.Counter(
        f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
        for inst in top.each_inst())


# ----------------------------------------------------------------------------
# XOR of one layer
# ----------------------------------------------------------------------------

class Tally(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def shapes_of(side, pair, store=None):
    layout, top, indexes = side
    if pair not in indexes:
        return db.Region()
    shapes = top.begin_shapes_rec(indexes[pair])
    return shapes if store is None else db.Region(shapes, store)


# Same placement: the hierarchy keeps the work small
def xor_deep(old, new, pair, store):
    difference = shapes_of(old, pair, store) ^ shapes_of(new, pair, store)
    if difference.is_empty():
        return 0, 0
    difference.flatten()
    difference = difference.merged()
    return difference.area(), difference.count()


# Unrelated placement: flat, tile by tile. A polygon that reaches a tile
# border is merged with its neighbours afterwards, so that the count is the
# same as that of one flat XOR. A layer that fits in one tile gets no _tile.
def xor_tiled(old, new, pair, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = old[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("a", shapes_of(old, pair))
    processor.input("b", shapes_of(new, pair))
    area = Tally()
    inner = Tally()
    border = db.Region()
    processor.output("area", area)
    processor.output("inner", inner)
    processor.output("border", border)
    processor.queue("var d = _tile ? (a & _tile) ^ (b & _tile) : a ^ b; "
                    "var frame = _tile ? _tile - _tile.sized(-1) : nil; "
                    "_output(area, d.area()); "
                    "_output(inner, _tile ? d.not_interacting(frame).count() : d.count()); "
                    "_tile && _output(border, d.interacting(frame), false);")
    processor.execute(f"XOR of {pair_text(pair)}")
    return area.total, inner.total + border.merged().count()


# Region drops texts, so each label becomes a 2 dbu box that carries its
# string, and boxes of the same string are compared. Labels only sit in
# cells, which keeps the hierarchical form fast for any placement.
def text_differences(old, new, pair, store):
    boxes = []
    for layout, top, indexes in (old, new):
        if pair in indexes:
            texts = db.Texts(top.begin_shapes_rec(indexes[pair]), store)
            boxes.append(texts.polygons(1, 1))
        else:
            boxes.append(db.Region())
    same = db.PropertyConstraint.SamePropertiesConstraint
    difference = boxes[0].not_(boxes[1], same) + boxes[1].not_(boxes[0], same)
    if difference.is_empty():
        return 0
    difference.flatten()
    return difference.count()


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(options, lines):
    started = time.time()
    map_names, routing = read_layer_map(options.map)
    property_names = read_layer_properties(options.layer_properties)

    old_layout, old_top = read_layout(options.old, options.top)
    new_layout, new_top = read_layout(options.new, options.top)
    if new_layout.dbu != old_layout.dbu:
        new_layout.transform(db.ICplxTrans(new_layout.dbu / old_layout.dbu))
        new_layout.dbu = old_layout.dbu
    old = (old_layout, old_top, layer_indexes(old_layout))
    new = (new_layout, new_top, layer_indexes(new_layout))

    old_counts = flat_counts(old_layout, old_top)
    new_counts = flat_counts(new_layout, new_top)
    pairs = sorted(set(old_counts) | set(new_counts))
    names = {pair: map_names.get(pair) or property_names.get(pair) or pair_text(pair) for pair in pairs}

    if options.base is None:
        base = {pair for pair in pairs if pair not in routing}
        lines.append(f"rule: every layer is a base layer but the pairs that {options.map} gives to")
        lines.append(f"      {', '.join(ROUTING)}")
        lines.append(f"      ({' '.join(pair_text(pair) for pair in sorted(routing))})")
    else:
        items = [item.strip() for item in options.base.split(",") if item.strip()]
        base, unmatched = base_from_list(items, names)
        lines.append(f"rule: the base layers are those given by --base: {', '.join(items)}")
        if unmatched:
            lines.append(f"      present in neither file: {', '.join(unmatched)}")

    old_placed = placements(old_layout, old_top)
    new_placed = placements(new_layout, new_top)
    placed = max(sum(old_placed.values()), sum(new_placed.values()), 1)
    share = sum((old_placed & new_placed).values()) / placed
    mode = options.mode
    if mode == "auto":
        mode = "deep" if share >= SHARED_PLACEMENT else "tiled"
    lines.append(f"top cell {options.top}: {100 * share:.1f}% of its instances placed alike, "
                 f"{mode} XOR, {options.threads} threads")
    lines.append("")

    store = db.DeepShapeStore()
    store.threads = options.threads

    unit = old_layout.dbu ** 2
    lines.append(f"{'layer':<18} {'gds':>7} {'old shapes':>11} {'new shapes':>11} "
                 f"{'xor um2':>14} {'xor count':>10}  {'base':<4}  status")
    changed = []
    for pair in pairs:
        if mode == "deep":
            area, count = xor_deep(old, new, pair, store)
        else:
            area, count = xor_tiled(old, new, pair, options.threads)
        count += text_differences(old, new, pair, store)
        kind = "yes" if pair in base else "no"
        status = "changed" if count else "same"
        if count:
            changed.append(pair)
        lines.append(f"{names[pair]:<18} {pair_text(pair):>7} {old_counts.get(pair, 0):>11} "
                     f"{new_counts.get(pair, 0):>11} {area * unit:>14.3f} {count:>10}  {kind:<4}  {status}")
    lines.append("")

    listed = ", ".join(f"{names[pair]} ({pair_text(pair)})" for pair in changed) or "none"
    lines.append(f"changed: {listed}")
    lines.append(f"time: {time.time() - started:.0f} s")
    faults = [pair for pair in changed if pair in base]
    if faults:
        listed = ", ".join(f"{names[pair]} ({pair_text(pair)})" for pair in faults)
        lines.append(f"compare_gds_layers: FAIL, base layers changed: {listed}")
        return 1
    lines.append(f"compare_gds_layers: PASS, no base layer changed, {len(changed)} other layers changed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's EDI layer map")
    parser.add_argument("--report")
    parser.add_argument("--base", help="comma-separated layer names or layer/datatype pairs")
    parser.add_argument("--layer-properties", default=PROPERTIES)
    parser.add_argument("--mode", choices=["auto", "deep", "tiled"], default="auto")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    lines = [f"old: {options.old}", f"new: {options.new}"]
    try:
        status = compare(options, lines)
    except CannotRun as error:
        lines.append(f"compare_gds_layers: ERROR, {error}")
        status = 2
    except Exception as error:
        lines.append(f"compare_gds_layers: ERROR, {type(error).__name__}: {error}")
        status = 2

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        try:
            directory = os.path.dirname(options.report)
            if directory:
                os.makedirs(directory, exist_ok=True)
            with open(options.report, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"compare_gds_layers: ERROR, cannot write {options.report}: {error}")
            return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
