#!/usr/bin/env python3
# Pin metal and a check of the streamed GDS

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    sys.exit(f"gds_pins: ERROR: {message}")


def step(message):
    print(f"gds_pins: {message}", flush=True)


def layer_map(lyt):
    """Layer names and their GDS numbers from the LEF/DEF reader's layer map."""
    found = re.search(r"<layer-map>layer_map\(('[^<]*')\)</layer-map>", lyt.read_text())
    if not found:
        fail(f"{lyt} has no LEF/DEF layer map")
    layers = {}
    for entry in re.findall(r"'([^']*)'", found.group(1)):
        name, number = (part.strip() for part in entry.split(":"))
        layer, datatype = number.split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def def_counts(path):
    text = Path(path).read_text()
    counts = {}
    for section in ("COMPONENTS", "PINS"):
        found = re.search(rf"^{section}\s+(\d+)\s*;", text, re.M)
        if not found:
            fail(f"{path} has no {section} section")
        counts[section] = int(found.group(1))
    return counts


def shape_count(cell, index, recursive):
    if not recursive:
        return cell.shapes(index).size()
    count = 0
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main():
    parser = argparse.ArgumentParser(description="Copy pin shapes to their metal's drawing layer and check the GDS.")
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lyt", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in (args.gds, args.def_file, args.lyt):
        if not path.is_file():
            fail(f"no file {path}")
    layers = layer_map(args.lyt)
    pins = {name[:-len(".PIN")]: number for name, number in layers.items() if name.endswith(".PIN")}
    if not pins:
        fail(f"the layer map of {args.lyt} has no pin layers")

    step(f"reading {args.gds}")
    layout = db.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"expected one top cell, found {len(tops)}")
    top = tops[0]

    # Same instances as the database
    counts = def_counts(args.def_file)
    instances = top.child_instances()
    via_cells = sum(1 for inst in top.each_inst() if inst.cell.name.startswith("VIA"))
    placed = instances - via_cells
    step(f"top cell {top.name}: {placed} cell instances, {via_cells} via instances")
    if placed != counts["COMPONENTS"]:
        fail(f"the GDS places {placed} cells, the DEF {counts['COMPONENTS']}")

    # Signal vias must have come through, which a wrong LEF path drops with a warning only
    for name in ("V1", "V2", "V3", "V4", "V5", "V6"):
        index = layout.find_layer(*layers[name])
        count = 0 if index is None else shape_count(top, index, recursive=True)
        step(f"{name}: {count} cuts")
        if count == 0:
            fail(f"no {name} cut in the GDS; were the LEF vias found?")

    # Pin shapes of the block onto the drawing layer of their metal
    copied = 0
    for metal, pin_number in sorted(pins.items()):
        source = layout.find_layer(*pin_number)
        if source is None:
            continue
        if metal not in layers:
            fail(f"no drawing layer for {metal}.PIN in the layer map")
        target = layout.layer(*layers[metal])
        shapes = top.shapes(source)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
        if shapes.size():
            step(f"{metal}: {shapes.size()} pin shapes onto {layers[metal][0]}/{layers[metal][1]}")
    if copied < counts["PINS"]:
        fail(f"copied {copied} pin shapes, fewer than the DEF's {counts['PINS']} pins")

    layout.write(str(args.out))
    step(f"wrote {args.out}, {copied} pin shapes copied")


if __name__ == "__main__":
    main()
