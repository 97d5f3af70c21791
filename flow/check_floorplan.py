#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MACRO = "fakeram_32x46"
INPUTS = 32
CHAINS = 16
TOP_LAYER = "M7"
ABOVE_TOP = {"M8", "M9", "V7", "V8", "V9", "Pad"}
# Cells with one input A and one output Y that repair may put into a chain
BUFFERS = ("BUF", "INV", "HB", "CKINV")
# DEF orientations: R0 is N, MY is FN
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class Checks:
    def __init__(self):
        self.failed = 0

    def check(self, passed, label, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {label}{': ' + detail if detail else ''}", flush=True)
        if not passed:
            self.failed += 1


def fail(message):
    sys.exit(f"check_floorplan: ERROR: {message}")


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"the DEF has no {name} section")
    return found.group(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = int(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    design["rows"] = [(int(x) / scale, int(y) / scale, int(nx) * int(sx) / scale, int(ny))
                      for x, y, nx, ny, sx, _ in rows]
    design["tracks"] = set(re.findall(r"^TRACKS\s+[XY]\s+\S+\s+DO\s+\d+\s+STEP\s+\d+\s+LAYER\s+(\S+)", text, re.M))

    components = {}
    entry = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
    place = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for name, master, rest in entry.findall(section(text, "COMPONENTS")):
        found = place.search(rest)
        location = (int(found.group(2)) / scale, int(found.group(3)) / scale, found.group(4)) if found else None
        components[plain(name)] = (master, location)
    design["components"] = components

    pins = {}
    for body in re.split(r"\n\s*-\s+", "\n" + section(text, "PINS"))[1:]:
        name = plain(body.split()[0])
        layers = re.findall(r"LAYER\s+(\S+)", body)
        found = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        pins[name] = (layers, (int(found.group(1)) / scale, int(found.group(2)) / scale) if found else None)
    design["pins"] = pins

    nets = {}
    for body in re.split(r"\n\s*-\s+", "\n" + section(text, "NETS"))[1:]:
        name = plain(body.split()[0])
        nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    design["nets"] = nets
    special = section(text, "SPECIALNETS") if "SPECIALNETS" in text else ""
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|\+ RECT)\s+(\S+)", special))
    return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_plan(path):
    text = Path(path).read_text()
    body = re.search(r"set ::floorplan \[dict create(.*?)\]", text, re.S)
    if not body:
        fail(f"{path} holds no floorplan dict")
    words = body.group(1).replace("\\", " ").split()
    return {key: float(value) for key, value in zip(words[0::2], words[1::2])}


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def trace_chain(design, start_port, end_port):
    """Follow a chain from its scan input to its scan output, through any buffers."""
    nets, components = design["nets"], design["components"]
    by_pin = {connection: net for net, connections in nets.items() for connection in connections}
    net = by_pin.get(("PIN", start_port))
    flops, latches = [], 0
    while net is not None and len(flops) <= len(components):
        reached, frontier, seen = None, [net], set()
        while frontier and reached is None:
            current = frontier.pop(0)
            seen.add(current)
            for inst, pin in nets[current]:
                master = components.get(inst, ("", None))[0]
                if inst == "PIN" and pin == end_port:
                    return flops, latches
                if (pin == "SI" and master.startswith("SDFH")) or (pin == "D" and master.startswith("DLL")):
                    reached = (inst, pin, master)
                elif pin == "A" and master.startswith(BUFFERS):
                    following = by_pin.get((inst, "Y"))
                    if following and following not in seen:
                        frontier.append(following)
        if reached is None:
            return None, latches
        inst, pin, master = reached
        if pin == "SI":
            flops.append(inst)
            net = by_pin.get((inst, "QN"))
        else:
            latches += 1
            net = by_pin.get((inst, "Q"))
    return None, latches


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--utilization", type=float, default=0.66)
    parser.add_argument("--tolerance", type=float, default=0.01)
    args = parser.parse_args()

    for path in (args.def_file, args.plan, args.config, Path(args.platform) / "config.mk"):
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    print(f"check_floorplan: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    plan = read_plan(args.plan)
    settings = read_settings(args.config)
    platform = read_settings(Path(args.platform) / "config.mk")
    lefs = list(Path(args.platform, "lef").glob("*.lef"))
    sizes = read_sizes(lefs)
    checks = Checks()

    # Core outline
    rows = design["rows"]
    if not rows:
        fail("the DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    checks.check(1.0 <= aspect <= 1.25, "aspect 1.0 to 1.25", f"{height:.2f} / {width:.2f} = {aspect:.3f}")
    checks.check(abs(width - plan["core_width"]) < 0.06 and abs(height - plan["core_height"]) < 0.28,
                 "core as planned", f"{width:.2f} x {height:.2f} um against {plan['core_width']:.2f} x {plan['core_height']:.2f}")
    macro_area = INPUTS * sizes[MACRO][0] * sizes[MACRO][1]
    planned = (plan["cell_area"] + macro_area) / (plan["core_width"] * plan["core_height"])
    checks.check(abs(planned - args.utilization) <= args.tolerance, "utilization at the floorplan",
                 f"{100 * planned:.1f}% (target {100 * args.utilization:.0f}%)")
    placed_area = sum(sizes[m][0] * sizes[m][1] for m, loc in design["components"].values() if m in sizes)
    print(f"info  utilization after placement: {100 * placed_area / (width * height):.1f}% (cells, taps and macros)")

    # Memories: count, orientation by input, inside the core
    macros = {name: location for name, (master, location) in design["components"].items() if master == MACRO}
    checks.check(len(macros) == INPUTS, "memories", f"{len(macros)} of {INPUTS}")
    wrong = []
    for name, location in macros.items():
        found = re.match(r"g_ingress\[(\d+)\]\.", name)
        expected = "R0" if found and int(found.group(1)) % 2 else "MY"
        if not found or location is None or ORIENT.get(location[2]) != expected:
            wrong.append(name)
    checks.check(not wrong, "memory orientation (MY pins east, R0 pins west)",
                 f"{len(wrong)} wrong, such as {wrong[0]}" if wrong else "all 32 face their channel")
    tile = plan["tile_pitch"]
    misplaced = [name for name, location in macros.items() if location and not (
        core[1] + int(re.match(r"g_ingress\[(\d+)\]", name).group(1)) // 4 * tile <= location[1]
        <= core[1] + (int(re.match(r"g_ingress\[(\d+)\]", name).group(1)) // 4 + 1) * tile)]
    checks.check(not misplaced, "memories in the tile row of their inputs", f"{len(misplaced)} outside" if misplaced else "")

    # Keep-outs around the memories
    halo_x, halo_y = plan["halo_x"], plan["halo_y"]
    boxes = [(x - halo_x, y - halo_y, x + sizes[MACRO][0] + halo_x, y + sizes[MACRO][1] + halo_y)
             for x, y, _ in (location for location in macros.values() if location)]
    inside = 0
    for name, (master, location) in design["components"].items():
        if master == MACRO or location is None or master not in sizes:
            continue
        x0, y0 = location[0], location[1]
        x1, y1 = x0 + sizes[master][0], y0 + sizes[master][1]
        if any(x0 < b[2] - 1e-3 and x1 > b[0] + 1e-3 and y0 < b[3] - 1e-3 and y1 > b[1] + 1e-3 for b in boxes):
            inside += 1
    checks.check(inside == 0, "keep-outs around the memories", f"{inside} cells inside" if inside else
                 f"{halo_x} um beside, {halo_y} um above and below")
    unplaced = [name for name, (_, location) in design["components"].items() if location is None]
    checks.check(not unplaced, "every instance placed", f"{len(unplaced)} unplaced" if unplaced else "")

    # Pins: side, layer and slot
    die = design["die"]
    slot = height / INPUTS
    bad = []
    for name, (layers, location) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if location is None:
            bad.append(f"{name} unplaced")
            continue
        x, y = location
        base = name.split("[")[0]
        bit = int(name.split("[")[1].rstrip("]")) if "[" in name else 0
        if base.startswith("ig_") or base.startswith(("xb_", "eg_")):
            side_ok = abs(x - (die[0] if base.startswith("ig_") else die[2])) < 0.5
            width_bits = {"ig_upd_output": 5, "ig_gnt_output": 5, "xb_sel_input": 5, "ig_upd_cells": 8}.get(base, 1)
            index = bit // width_bits
            slot_ok = core[1] + index * slot - 0.05 <= y <= core[1] + (index + 1) * slot + 0.05
            if not (side_ok and layers == ["M4"] and slot_ok):
                bad.append(name)
        else:
            if not (abs(y - die[1]) < 0.5 and layers == ["M5"]):
                bad.append(name)
    checks.check(not bad, "signal pins: ig_* west and xb_*, eg_bp east on M4 at their port's height, the rest south on M5",
                 f"{len(bad)} wrong, such as {bad[0]}" if bad else f"{len(design['pins']) - 2} pins")
    supply = [layers for name, (layers, _) in design["pins"].items() if name in ("VDD", "VSS")]
    checks.check(supply and all(set(layers) == {TOP_LAYER} for layers in supply), "supply pins on M7 only")

    # Layers
    checks.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER and platform.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 "routing layers end at M7", f"flow {settings.get('MAX_ROUTING_LAYER')}, platform {platform.get('MAX_ROUTING_LAYER')}")
    tech = (Path(args.platform) / "lef/asap7_tech_1x_201209.lef").read_text()
    gone = sorted(name for name in ABOVE_TOP if re.search(rf"^LAYER {name}\s*$", tech, re.M))
    checks.check(not gone, "technology LEF without M8, M9, V7, V8", f"still has {gone}" if gone else "")
    used = (design["tracks"] | design["special_layers"] |
            {layer for layers, _ in design["pins"].values() for layer in layers}) & ABOVE_TOP
    checks.check(not used, "no tracks, pins or grid above M7 in the DEF", f"found {sorted(used)}" if used else "")

    # Scan chains
    lengths = []
    no_end = settings.get("SCAN_NO_CHAIN_END", "").replace(".", r"\.").replace("*", ".*")
    for chain in range(CHAINS):
        flops, latches = trace_chain(design, f"scan_in[{chain}]", f"scan_out[{chain}]")
        if flops is None:
            checks.check(False, f"scan chain {chain}", "does not lead from scan_in to scan_out")
            continue
        lengths.append(len(flops))
        ends_ok = not (no_end and flops and re.fullmatch(no_end, flops[-1]))
        checks.check(ends_ok, f"scan chain {chain}", f"{len(flops)} flops, {latches} lockup latches, ends on {flops[-1] if flops else '-'}")
    flops = sum(1 for master, _ in design["components"].values() if master.startswith("SDFH"))
    plain_flops = sum(1 for master, _ in design["components"].values() if re.match(r"DFF|DHL", master))
    checks.check(len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1, "16 chains within one flop",
                 f"{min(lengths, default=0)} to {max(lengths, default=0)}")
    checks.check(sum(lengths) == flops and plain_flops == 0, "every flop on a chain",
                 f"{sum(lengths)} of {flops} scan flops, {plain_flops} plain flops")

    if checks.failed:
        sys.exit(f"check_floorplan: FAIL, {checks.failed} checks missed")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
