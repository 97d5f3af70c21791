#!/usr/bin/env python3
# Layer check for the M7 stack

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

FORBIDDEN = ["M8", "M9", "V7", "V8"]
LAYER_MAP = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"


def gds_numbers(layer_map):
    """GDS layer numbers of the forbidden layers, from the kit's layer map."""
    numbers = {}
    for line in layer_map.read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and not words[0].startswith("#") and words[0] in FORBIDDEN:
            numbers.setdefault(words[0], set()).add(int(words[2]))
    missing = [name for name in FORBIDDEN if name not in numbers]
    if missing:
        sys.exit(f"check_layers: ERROR: {layer_map} has no entry for {', '.join(missing)}")
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape above M7.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--layer-map", type=Path, default=LAYER_MAP)
    args = parser.parse_args()

    if not args.layer_map.is_file():
        sys.exit(f"check_layers: ERROR: no layer map at {args.layer_map}")
    if not args.gds.is_file():
        sys.exit(f"check_layers: ERROR: no GDS at {args.gds}")

    numbers = gds_numbers(args.layer_map)
    for name in FORBIDDEN:
        print(f"check_layers: {name} is GDS layer {', '.join(map(str, sorted(numbers[name])))}")

    print(f"check_layers: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"check_layers: ERROR: expected one top cell, found {len(top)}")
    top = top[0]
    print(f"check_layers: top cell {top.name}, {layout.layers()} layers")

    # count every shape on the layers, whatever the datatype
    failures = 0
    for name in FORBIDDEN:
        count = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in numbers[name]:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    count += 1
                    shapes.next()
        status = "FAIL" if count else "pass"
        print(f"check_layers: {status} {name}: {count} shapes")
        failures += count

    if failures:
        sys.exit(f"check_layers: FAIL, {failures} shapes above M7")
    print("check_layers: PASS, nothing above M7")


if __name__ == "__main__":
    main()
