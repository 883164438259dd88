#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py   GDS of the block against its LEF abstract
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def read_lef(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"handoff_gds: FAIL {path} holds no macro {top}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        pins[name] = shapes
    offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return (float(size.group(1)), float(size.group(2))), offset, pins


def read_layer_map(path):
    pin_layers = {}
    label_layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, layer, datatype = words
            if name == "NAME" and purposes.endswith("/PIN"):
                label_layers[purposes.split("/")[0]] = (int(layer), int(datatype))
            elif "PIN" in purposes.split(","):
                pin_layers.setdefault(name, []).append((int(layer), int(datatype)))
    return pin_layers, label_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--top", default="batten_sqm")
    parser.add_argument("--chip-layer", default="TopMetal2")
    options = parser.parse_args()

    for path in (options.gds, options.lef, options.layer_map):
        if not os.path.exists(path):
            sys.exit(f"handoff_gds: FAIL {path} is missing")

    faults = []
    layout = db.Layout()
    layout.read(options.gds)
    unit = layout.dbu

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if options.top not in tops:
        sys.exit(f"handoff_gds: FAIL no top cell {options.top} among {tops[:5]}")
    if len(tops) > 1:
        faults.append(f"{len(tops)} top cells, not {options.top} alone: {sorted(tops)[:5]}")
    top = layout.cell(options.top)
    (width, height), (origin_x, origin_y), pins = read_lef(options.lef, options.top)
    outline = db.Box(int(round(-origin_x / unit)), int(round(-origin_y / unit)),
                     int(round((width - origin_x) / unit)), int(round((height - origin_y) / unit)))
    box = top.bbox()
    if box != outline:
        faults.append(f"bounding box {box.to_dtype(unit)} is not the LEF outline {outline.to_dtype(unit)}")
    print(f"handoff_gds: top {options.top}, bounding box {box.to_dtype(unit)}, LEF {width} x {height} um")

    # A label on each LEF pin, on its layer and over a pin shape of the top
    pin_layers, label_layers = read_layer_map(options.layer_map)
    labels = {}
    shapes = {}
    for pin, rects in pins.items():
        for layer, rect in rects:
            if layer not in label_layers or layer not in pin_layers:
                faults.append(f"pin {pin} is on {layer}, which the layer map gives no pin or label layer")
                continue
            if layer not in labels:
                index = layout.find_layer(*label_layers[layer])
                labels[layer] = [] if index is None else [
                    (shape.text_string, shape.text_pos) for shape in top.shapes(index).each() if shape.is_text()]
                region = db.Region()
                for number, datatype in pin_layers[layer]:
                    index = layout.find_layer(number, datatype)
                    if index is not None:
                        region += db.Region(top.shapes(index))
                shapes[layer] = region.merged()
    missing = []
    for pin, rects in pins.items():
        found = False
        for layer, rect in rects:
            area = db.Box(*[int(round(value / unit)) for value in rect])
            for text, position in labels.get(layer, []):
                if text == pin and area.contains(position) and \
                        not shapes[layer].interacting(db.Region(db.Box(position, position).enlarged(1, 1))).is_empty():
                    found = True
                    break
            if found:
                break
        if not found:
            missing.append(pin)
    if missing:
        faults.append(f"{len(missing)} of {len(pins)} LEF pins have no labelled shape on their layer: {missing[:5]}")
    print(f"handoff_gds: {len(pins) - len(missing)} of {len(pins)} LEF pins labelled on their layer")

    # Nothing on the chip's layer
    chip_numbers = {number for number, datatype in pin_layers.get(options.chip_layer, [])}
    chip_shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in chip_numbers:
            shapes_on_layer = top.begin_shapes_rec(index)
            while not shapes_on_layer.at_end():
                chip_shapes += 1
                shapes_on_layer.next()
    if chip_shapes:
        faults.append(f"{chip_shapes} shapes on {options.chip_layer}")
    print(f"handoff_gds: {chip_shapes} shapes on {options.chip_layer}")

    for fault in faults:
        print(f"handoff_gds: FAIL {fault}")
    if faults:
        return 1
    print("handoff_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
