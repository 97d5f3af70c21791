#!/usr/bin/env python3
# Floorplan, grid and scan check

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
ROW_HEIGHT = 0.27
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
SUPPLIES = ("VDD", "VSS")
STRAP_LAYERS = ("M6", "M7")
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
SLVT_SUFFIX = "_SL"


class Missing(Exception):
    pass


class Checks:
    def __init__(self):
        self.failed = 0

    def check(self, passed, label, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {label}{': ' + detail if detail else ''}", flush=True)
        if not passed:
            self.failed += 1

    def measure(self, label, work):
        """Run one check whose input may be missing; a gap is a FAIL line, not an abort."""
        try:
            passed, detail = work()
        except Missing as problem:
            passed, detail = False, f"cannot measure, {problem}"
        self.check(passed, label, detail)


def fail(message):
    sys.exit(f"check_floorplan: ERROR: {message}")


def section(text, name):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"the DEF has no {name} section")
    return int(found.group(1)), found.group(2)


def entries(body):
    return re.split(r"\n\s*-\s+", "\n" + body)[1:]


def plain(name):
    return name.replace("\\", "")


def special_shapes(body):
    """Rectangles of one special net's wires and RECT shapes, in DEF units, by layer."""
    words = body.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    shapes = defaultdict(list)
    index = words.index("+") if "+" in words else len(words)

    def points_from(index, points):
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else 0
            points.append((x, y, extension))
            index = close + 1
        return index

    def path_from(index):
        layer, width = words[index], int(words[index + 1])
        index += 2
        points, via_seen = [], False
        while index + 1 < len(words) and words[index] not in ("NEW", ";") and not (
                words[index] == "+" and words[index + 1] not in ("SHAPE", "STYLE")):
            word = words[index]
            if word == "+":
                index += 3
            elif word == "MASK":
                index += 2
            elif word == "(":
                if via_seen and width:
                    raise Missing(f"a {layer} wire of {plain(words[0])} goes on past a via")
                index = points_from(index, points)
            else:
                via_seen = True
                index += 8 if index + 1 < len(words) and words[index + 1] == "DO" else 1
        half = width // 2
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            if width == 0:
                continue
            if ya == yb:
                shapes[layer].append((min(xa, xb) - (ea if xa < xb else eb), ya - half,
                                      max(xa, xb) + (eb if xa < xb else ea), ya - half + width))
            elif xa == xb:
                shapes[layer].append((xa - half, min(ya, yb) - (ea if ya < yb else eb),
                                      xa - half + width, max(ya, yb) + (eb if ya < yb else ea)))
            else:
                raise Missing(f"a diagonal {layer} wire in {plain(words[0])}")
        return index

    while index < len(words) and words[index] != ";":
        word = words[index]
        if word == "NEW":
            index = path_from(index + 1)
        elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index = path_from(index + 2)
        elif word == "+" and words[index + 1] == "SHIELD":
            index = path_from(index + 3)
        elif word == "+" and words[index + 1] in ("RECT", "POLYGON"):
            layer = words[index + 2]
            index += 3
            if index < len(words) and words[index] == "MASK":
                index += 2
            points = []
            index = points_from(index, points)
            if len(points) < 2:
                raise Missing(f"a {layer} shape of {plain(words[0])} without corners")
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
        elif word == "+":
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                index += 1
        else:
            raise Missing(f"unexpected word {word} in special net {plain(words[0])}")
    return shapes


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
    if len(rows) != len(re.findall(r"^ROW\s", text, re.M)):
        fail("a ROW line could not be read")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(nx) * int(sx) / scale, int(ny))
                      for x, y, nx, ny, sx, _ in rows]

    tracks = re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)[^;]*?\bLAYER\s+([^;]+);", text, re.M)
    if len(tracks) != len(re.findall(r"^TRACKS\s", text, re.M)):
        fail("a TRACKS line could not be read")
    design["tracks"] = [(axis, int(start), int(count), int(step), layers.split())
                        for axis, start, count, step, layers in tracks]

    components = {}
    entry = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
    place = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    stated, body = section(text, "COMPONENTS")
    for name, master, rest in entry.findall(body):
        found = place.search(rest)
        location = (int(found.group(2)) / scale, int(found.group(3)) / scale, found.group(4)) if found else None
        components[plain(name)] = (master, location)
    if len(components) != stated:
        fail(f"read {len(components)} components where the DEF states {stated}")
    design["components"] = components

    pins = {}
    stated, body = section(text, "PINS")
    for pin in entries(body):
        name = plain(pin.split()[0])
        layers = re.findall(r"LAYER\s+(\S+)", pin)
        found = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin)
        pins[name] = (layers, (int(found.group(1)) / scale, int(found.group(2)) / scale) if found else None)
    if len(pins) != stated:
        fail(f"read {len(pins)} pins where the DEF states {stated}")
    design["pins"] = pins

    # Connections stand before the first option, wires after it
    nets, wire_layers, routed = {}, set(), 0
    stated, body = section(text, "NETS")
    for net in entries(body):
        option = re.search(r"\s\+\s", net)
        head, wiring = (net[:option.start()], net[option.start():]) if option else (net, "")
        nets[plain(head.split()[0])] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", wiring)
        wire_layers.update(layers)
        routed += bool(layers)
    if len(nets) != stated:
        fail(f"read {len(nets)} nets where the DEF states {stated}")
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    design["routed_nets"] = routed

    via_layers = set()
    if re.search(r"^VIAS\s", text, re.M):
        _, body = section(text, "VIAS")
        for layers in re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body):
            via_layers.update(layers)
        via_layers.update(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", body))
    design["via_layers"] = via_layers

    design["special"] = {}
    design["special_layers"] = set()
    if re.search(r"^SPECIALNETS\s", text, re.M):
        stated, body = section(text, "SPECIALNETS")
        special = entries(body)
        if len(special) != stated:
            fail(f"read {len(special)} special nets where the DEF states {stated}")
        for net in special:
            design["special"][plain(net.split()[0])] = net
        design["special_layers"] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW|\+ RECT|\+ POLYGON)\s+(\S+)", body))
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


def read_masters(lef_files):
    """Size and class of every LEF macro."""
    masters = {}
    for lef in lef_files:
        name, size, kind = None, None, None
        for line in Path(lef).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, size, kind = words[1], None, None
            elif name and len(words) >= 4 and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                kind = " ".join(words[1:])
            elif name and words == ["END", name]:
                masters[name] = (size, kind)
                name = None
    return masters


def read_layer(tech, name):
    """Direction, minimum width and spacing rule of a routing layer, in microns."""
    block = re.search(rf"^\s*LAYER\s+{name}\s*$(.*?)^\s*END\s+{name}\s*$", tech, re.M | re.S)
    if not block:
        raise Missing(f"the technology LEF has no layer {name}")
    body = re.sub(r'"[^"]*"', " ", block.group(1))
    direction = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)\b", body)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    if not direction or not width:
        raise Missing(f"no DIRECTION or WIDTH for {name} in the technology LEF")
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\d.\s]+?((?:WIDTH\s+[\d.\s]+)+);", body)
    if table:
        rows = [(float(row_width), float(values.split()[-1]))
                for row_width, values in re.findall(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1))]
    else:
        rows = [(0.0, float(value)) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)][-1:]
    if not rows:
        raise Missing(f"no spacing rule for {name} in the technology LEF")
    return {"direction": direction.group(1), "width": float(width.group(1)), "spacing": rows}


def spacing_to(rule, width):
    """Spacing that a wire needs to a neighbour of the given width, on a long parallel run."""
    spacing = rule["spacing"][0][1]
    for row_width, value in rule["spacing"]:
        if width > row_width:
            spacing = value
    return spacing


def strap_share(design, rule, layer, core):
    """Share of the layer's track length in the core that the VDD and VSS straps block.

    A track is blocked where a minimum-width wire on it would come closer to a strap than
    the spacing rule allows for the strap's width. The blocked length of every track is
    the union over straps, clipped to the core, so the gap between a VDD and a VSS strap
    is counted once.
    """
    scale = design["scale"]
    vertical = rule["direction"] == "VERTICAL"
    axis = "X" if vertical else "Y"
    grids = [(start, count, step) for track_axis, start, count, step, layers in design["tracks"]
             if track_axis == axis and layer in layers]
    if not grids:
        raise Missing(f"the DEF has no TRACKS {axis} on {layer}")
    across_low, across_high = (core[0], core[2]) if vertical else (core[1], core[3])
    along_low, along_high = (core[1], core[3]) if vertical else (core[0], core[2])
    positions = sorted({start + step * number for start, count, step in grids for number in range(count)
                        if across_low <= start + step * number <= across_high})
    if not positions:
        raise Missing(f"no {layer} track lies in the core")
    pitches = sorted({step for _, _, step in grids})

    straps, widths, spacings = set(), set(), set()
    blocked = defaultdict(list)
    half_wire = rule["width"] * scale / 2
    for net in SUPPLIES:
        if net not in design["special"]:
            raise Missing(f"the DEF has no special net {net}")
        try:
            shapes = special_shapes(design["special"][net]).get(layer, [])
        except (ValueError, IndexError):
            raise Missing(f"the wiring of {net} cannot be read")
        if not shapes:
            raise Missing(f"{net} has no {layer} straps")
        for x0, y0, x1, y1 in shapes:
            low, high = (x0, x1) if vertical else (y0, y1)
            start, end = (max(y0, along_low), min(y1, along_high)) if vertical else \
                (max(x0, along_low), min(x1, along_high))
            if end <= start or high < across_low or low > across_high:
                continue
            spacing = spacing_to(rule, (high - low) / scale)
            straps.add((net, low, high))
            widths.add(high - low)
            spacings.add(spacing)
            reach = spacing * scale + half_wire
            for position in positions:
                if low - reach < position < high + reach:
                    blocked[position].append((start, end))
    if not straps:
        raise Missing(f"no VDD or VSS strap on {layer} crosses the core")

    length = along_high - along_low
    covered = 0.0
    for spans in blocked.values():
        reached = along_low
        for start, end in sorted(spans):
            covered += max(0, end - max(start, reached))
            reached = max(reached, end)
    tracks = covered / length
    share = tracks / len(positions)
    detail = (f"{100 * share:.1f}% ({tracks:.1f} of {len(positions)} tracks at "
              f"{', '.join(f'{step / scale:.3f}' for step in pitches)} um; {len(straps)} straps of "
              f"{', '.join(f'{width / scale:.3f}' for width in sorted(widths))} um, "
              f"spacing {', '.join(f'{value:.3f}' for value in sorted(spacings))} um, "
              f"wire {rule['width']:.3f} um)")
    return share, detail


def trace_chain(design, by_pin, start_port, end_port):
    """Follow a chain from its scan input to its scan output, through any buffers."""
    nets, components = design["nets"], design["components"]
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
    parser = argparse.ArgumentParser(description="Hold the layout to the floorplan, grid, threshold and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    parser.add_argument("--utilization", type=float, default=0.66)
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--max-strap-share", type=float, default=0.30)
    parser.add_argument("--max-slvt-share", type=float, default=0.28)
    args = parser.parse_args()

    for path in (args.def_file, args.plan, args.config, Path(args.platform) / "config.mk",
                 Path(args.platform) / TECH_LEF):
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    print(f"check_floorplan: reading {args.def_file} as the {args.stage} layout", flush=True)
    design = read_def(args.def_file)
    plan = read_plan(args.plan)
    settings = read_settings(args.config)
    platform = read_settings(Path(args.platform) / "config.mk")
    tech = (Path(args.platform) / TECH_LEF).read_text()
    masters = read_masters(Path(args.platform, "lef").glob("*.lef"))
    sizes = {name: size for name, (size, _) in masters.items() if size}
    if MACRO not in sizes:
        fail(f"no LEF gives the size of {MACRO}")
    checks = Checks()
    print(f"check_floorplan: {len(design['components'])} instances, {len(design['nets'])} nets, "
          f"{design['routed_nets']} of them with wires", flush=True)

    # Outline from the die area, core inside the planned margin
    die = design["die"]
    margin = plan["margin"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    checks.check(abs(die_width - plan["die_width"]) < 0.01 and abs(die_height - plan["die_height"]) < 0.01,
                 "die as planned", f"{die_width:.3f} x {die_height:.3f} um against "
                 f"{plan['die_width']:.3f} x {plan['die_height']:.3f}")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = max(width, height) / min(width, height)
    checks.check(1.0 <= aspect <= 1.25, "core aspect, longer side over shorter, 1.0 to 1.25",
                 f"{max(width, height):.2f} / {min(width, height):.2f} = {aspect:.3f}")
    rows = design["rows"]
    if rows:
        span = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT)
        rows_fit = all(abs(span[i] - core[i]) < (0.06 if i % 2 == 0 else ROW_HEIGHT + 0.01) for i in range(4))
        detail = f"rows span ({span[0]:.3f}, {span[1]:.3f}) to ({span[2]:.3f}, {span[3]:.3f})"
    else:
        rows_fit, detail = False, "the DEF has no rows"
    checks.check(rows_fit, f"rows fill the core inside a margin of {margin:.2f} um", detail)
    macro_area = INPUTS * sizes[MACRO][0] * sizes[MACRO][1]
    planned = (plan["cell_area"] + macro_area) / (plan["core_width"] * plan["core_height"])
    checks.check(abs(planned - args.utilization) <= args.tolerance, "utilization at the floorplan",
                 f"{100 * planned:.1f}% (target {100 * args.utilization:.0f}%)")

    # Masters: every one in the LEFs with a size and a class
    used = {master for master, _ in design["components"].values()}
    unknown = sorted(master for master in used if master not in sizes or not masters[master][1])
    checks.check(not unknown, "every master in the LEFs",
                 f"{len(unknown)} of {len(used)} missing, such as {unknown[0]}" if unknown else f"{len(used)} masters")
    area = defaultdict(float)
    for master, _ in design["components"].values():
        if master in sizes:
            kind = masters[master][1] or ""
            group = "physical" if kind in PHYSICAL_ONLY else "macro" if kind.startswith("BLOCK") else "cell"
            area[group] += sizes[master][0] * sizes[master][1]
    core_area = width * height
    after = "placement" if args.stage == "placed" else "routing"
    print(f"info  utilization after {after}: {100 * (area['cell'] + area['macro']) / core_area:.1f}% in cells and "
          f"memories, {100 * sum(area.values()) / core_area:.1f}% with taps, fill and decaps", flush=True)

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
                 f"{len(wrong)} wrong, such as {wrong[0]}" if wrong else f"all {len(macros)} face their channel")
    tile = plan["tile_pitch"]
    misplaced = []
    for name, location in macros.items():
        found = re.match(r"g_ingress\[(\d+)\]", name)
        row = int(found.group(1)) // 4 if found else -1
        if location is None or not core[1] + row * tile <= location[1] <= core[1] + (row + 1) * tile:
            misplaced.append(name)
    checks.check(not misplaced, "memories in the tile row of their inputs",
                 f"{len(misplaced)} outside" if misplaced else f"{len(macros)} in their row")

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
    checks.check(not unplaced, "every instance placed",
                 f"{len(unplaced)} unplaced, such as {unplaced[0]}" if unplaced else f"{len(design['components'])} placed")

    # Pins: side, layer and slot
    slot = height / INPUTS
    bad = []
    for name, (layers, location) in design["pins"].items():
        if name in SUPPLIES:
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
    supply = {name: layers for name, (layers, _) in design["pins"].items() if name in SUPPLIES}
    supply_layers = sorted({layer for layers in supply.values() for layer in layers})
    checks.check(len(supply) == len(SUPPLIES) and all(set(layers) == {TOP_LAYER} for layers in supply.values()),
                 "supply pins on M7 only", f"{', '.join(sorted(supply)) or 'none'} on {', '.join(supply_layers) or 'no layer'}")

    # Layers
    checks.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER and platform.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 "routing layers end at M7", f"flow {settings.get('MAX_ROUTING_LAYER')}, platform {platform.get('MAX_ROUTING_LAYER')}")
    gone = sorted(name for name in ABOVE_TOP if re.search(rf"^LAYER {name}\s*$", tech, re.M))
    checks.check(not gone, "technology LEF without M8, M9, V7, V8",
                 f"still has {gone}" if gone else f"top routing layer {TOP_LAYER}")
    track_layers = {layer for *_, layers in design["tracks"] for layer in layers}
    used = (track_layers | design["special_layers"] | design["wire_layers"] | design["via_layers"] |
            {layer for layers, _ in design["pins"].values() for layer in layers})
    above = sorted(used & ABOVE_TOP)
    checks.check(not above, "no tracks, pins, grid, wires or vias above M7 in the DEF",
                 f"found {above}" if above else f"layers used: {' '.join(sorted(used))}")
    if args.stage == "final":
        checks.check(design["routed_nets"] > 0, "routed layout",
                     f"{design['routed_nets']} of {len(design['nets'])} nets have wires")

    # Power straps on M6 and M7 against the track limit
    core_dbu = [round(value * design["scale"]) for value in core]
    for layer in STRAP_LAYERS:
        def strap_check(layer=layer):
            share, detail = strap_share(design, read_layer(tech, layer), layer, core_dbu)
            return share <= args.max_strap_share, detail
        checks.measure(f"{layer} straps at most {100 * args.max_strap_share:.0f}% of the {layer} tracks", strap_check)

    # SLVT share, by instance count over every standard cell
    def slvt_check():
        cells = [master for master, _ in design["components"].values()
                 if master in masters and (masters[master][1] or "").startswith("CORE")]
        logic = [master for master in cells if masters[master][1] not in PHYSICAL_ONLY]
        if not cells or not logic:
            raise Missing("the DEF has no standard cells")
        slvt = sum(master.endswith(SLVT_SUFFIX) for master in cells)
        slvt_logic = sum(master.endswith(SLVT_SUFFIX) for master in logic)
        share = slvt / len(cells)
        return share <= args.max_slvt_share, (
            f"{100 * share:.1f}% of all {len(cells):,} standard cells ({slvt:,} SLVT); "
            f"{100 * slvt_logic / len(logic):.1f}% without taps, fill and decaps ({slvt_logic:,} of {len(logic):,})")
    checks.measure(f"SLVT share of standard cells at most {100 * args.max_slvt_share:.0f}%", slvt_check)

    # Scan chains
    by_pin = {connection: net for net, connections in design["nets"].items() for connection in connections}
    lengths = []
    no_end = settings.get("SCAN_NO_CHAIN_END", "").replace(".", r"\.").replace("*", ".*")
    for chain in range(CHAINS):
        flops, latches = trace_chain(design, by_pin, f"scan_in[{chain}]", f"scan_out[{chain}]")
        if flops is None:
            checks.check(False, f"scan chain {chain}", "does not lead from scan_in to scan_out")
            continue
        lengths.append(len(flops))
        ends_ok = not (no_end and flops and re.fullmatch(no_end, flops[-1]))
        checks.check(ends_ok, f"scan chain {chain}", f"{len(flops)} flops, {latches} lockup latches, ends on {flops[-1] if flops else '-'}")
    flops = sum(1 for master, _ in design["components"].values() if master.startswith("SDFH"))
    plain_flops = sum(1 for master, _ in design["components"].values() if re.match(r"DFF|DHL", master))
    checks.check(len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1, "16 chains within one flop",
                 f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)}")
    checks.check(sum(lengths) == flops and plain_flops == 0, "every flop on a chain",
                 f"{sum(lengths)} of {flops} scan flops, {plain_flops} plain flops")

    if checks.failed:
        sys.exit(f"check_floorplan: FAIL, {checks.failed} checks missed")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
