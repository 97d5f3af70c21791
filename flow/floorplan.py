#!/usr/bin/env python3
# BOLAN-SCHED floorplan plan

import argparse
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO = "fakeram_32x46"
INPUTS = 32
TILE_ROWS = 8
MIN_CHANNEL = 24.0

# Scan twins of the flops that synthesis may use
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|DHL|DLL|SDF)")

# Hold buffers at each macro input: five of the platform's hold buffer
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"

# Pin tracks: M4 runs east-west, M5 north-south
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
SOUTH_PITCH = 0.384


def fail(message):
    sys.exit(f"floorplan: ERROR: {message}")


def snap(value, grid, mode=round):
    return mode(value / grid - 1e-9 if mode is math.ceil else value / grid) * grid


def read_masters(lef_files):
    """Size and output pins of every LEF macro."""
    sizes, outputs = {}, defaultdict(set)
    for lef in lef_files:
        name, pin = None, None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[name].add(pin)
    return sizes, outputs


def macro_inputs(lef_files, macro):
    """Signal inputs of the macro, clock aside."""
    for lef in lef_files:
        text = Path(lef).read_text()
        body = re.search(rf"^MACRO {macro}$(.*?)^END {macro}$", text, re.M | re.S)
        if body:
            pins = re.findall(r"^\s*PIN (\S+)\s*$\s*DIRECTION INPUT", body.group(1), re.M)
            return [pin for pin in pins if pin != "clk"]
    fail(f"no LEF gives the pins of {macro}")


def read_netlist(path, sizes):
    """Instances of the flat netlist as {name: (master, {pin: net})}."""
    cells = {}
    text = Path(path).read_text()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    for found in instance.finditer(text):
        master = found.group(1)
        if master not in sizes:
            continue
        pins = {pin: net.lstrip("\\") for pin, net in connection.findall(found.group(3)) if net}
        cells[found.group(2).lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"no library cell found in {path}")
    return cells


def unit_of(name):
    return name.split(".")[0] if "." in name else None


def attribute(cells, outputs):
    """Each cell's top-level unit: named cells by their name, logic by the cells it feeds."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = name
    units = {name: unit_of(name) for name in cells if unit_of(name)}
    for sink in [name for name in cells if name in units]:
        master, pins = cells[sink]
        stack = [net for pin, net in pins.items() if pin not in outputs[master]]
        while stack:
            source = driver.get(stack.pop())
            if source is None or source in units:
                continue
            units[source] = units[sink]
            source_master, source_pins = cells[source]
            stack += [net for pin, net in source_pins.items() if pin not in outputs[source_master]]
    return {name: units.get(name, "(top)") for name in cells}


def read_ports(interface):
    """The port table of the interface specification, in order."""
    ports = []
    row = re.compile(r"^([a-z][a-z0-9_]*)\s+(in|out)\s+(\d+)\s")
    for line in Path(interface).read_text().splitlines():
        found = row.match(line)
        if found:
            ports.append((found.group(1), found.group(2), int(found.group(3))))
    if len(ports) < 10:
        fail(f"no port table found in {interface}")
    return ports


def bit_names(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def main():
    parser = argparse.ArgumentParser(description="Plan the die, the ingress band and the pins.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--utilization", type=float, default=0.66)
    parser.add_argument("--aspect", type=float, default=1.25)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--strip", type=float, default=4.05)
    parser.add_argument("--halo", type=float, nargs=2, default=(1.08, 0.54))
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not 1.0 <= args.aspect <= 1.25:
        fail(f"aspect {args.aspect} is outside 1.0 to 1.25")
    goals = tomllib.loads(Path(args.limits).read_text()).get("goal", [])
    area_goal = [goal["max"] for goal in goals if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(area_goal) != 1:
        fail(f"{args.limits} gives no single die_area_um2 goal")
    max_die_area = area_goal[0]
    sizes, outputs = read_masters(args.lef)
    if MACRO not in sizes:
        fail(f"no LEF gives {MACRO}")
    macro_width, macro_height = sizes[MACRO]
    macro_area = macro_width * macro_height

    # cell areas with every flop swapped for its scan twin
    cells = read_netlist(args.netlist, sizes)
    units = attribute(cells, outputs)
    unit_area = defaultdict(float)
    unit_count = Counter()
    ingress_area = defaultdict(float)
    masters = Counter()
    threshold = Counter()
    macros = 0
    for name, (master, _) in cells.items():
        if master == MACRO:
            macros += 1
            continue
        twin = SCAN_TWIN.match(master)
        if FLOP.match(master) and not twin and not master.startswith("SDF"):
            fail(f"{name} is a {master}, which has no scan twin")
        if twin:
            master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        width, height = sizes[master]
        area = width * height
        masters[master] += 1
        threshold[master.rsplit("_", 1)[-1]] += 1
        unit = units[name]
        found = re.match(r"g_ingress\[(\d+)\]$", unit)
        if found:
            ingress_area[int(found.group(1))] += area
        unit = re.sub(r"\[\d+\]$", "[*]", unit)
        unit_area[unit] += area
        unit_count[unit] += 1
    if macros != INPUTS:
        fail(f"expected {INPUTS} instances of {MACRO}, found {macros}")
    if sorted(ingress_area) != list(range(INPUTS)):
        fail("the netlist does not name the cells of every g_ingress[i]")
    cell_area = sum(unit_area.values())

    # Core from the utilization rule, wider than high. The supply enters the M7 straps at
    # the north and south edges only, so the lowest core within the aspect limit gives the
    # shortest path from the feed. Its height is eight tile rows.
    core_area = (cell_area + INPUTS * macro_area) / args.utilization
    tile_pitch = snap(math.sqrt(core_area / args.aspect) / TILE_ROWS, ROW_HEIGHT, math.ceil)
    core_height = TILE_ROWS * tile_pitch
    core_width = snap(core_area / core_height, SITE_WIDTH)

    # Trim the width to the outline's area goal
    die_height = core_height + 2 * args.margin
    widest = snap(max_die_area / die_height - 2 * args.margin, SITE_WIDTH, math.floor)
    core_width = min(core_width, widest)
    aspect = max(core_width, core_height) / min(core_width, core_height)
    if not 1.0 <= aspect <= 1.25:
        fail(f"core {core_width:.3f} x {core_height:.3f} um is outside the aspect limit")

    # ingress band: four inputs and their macros in each tile row
    inputs = macro_inputs(args.lef, MACRO)
    hold_area = HOLD_BUFFERS_PER_INPUT * len(inputs) * sizes[HOLD_BUFFER][0] * sizes[HOLD_BUFFER][1]
    row_need = max(sum(ingress_area[4 * row + k] for k in range(4)) + 4 * hold_area
                   for row in range(TILE_ROWS))
    band_width = (row_need / args.utilization + 4 * macro_area) / tile_pitch
    channel = max(MIN_CHANNEL, (band_width - 4 * macro_width) / 2)
    channel = snap(channel, SITE_WIDTH, math.ceil)
    band_width = 4 * macro_width + 2 * channel

    # Memories at the edge of their tile row nearer the feed: south half low, north half high
    macro_offset_south = snap(args.halo[1], ROW_HEIGHT, math.ceil)
    macro_offset_north = snap(tile_pitch - macro_height - args.halo[1], ROW_HEIGHT, math.floor)

    # pins, in port order along each edge
    ports = read_ports(args.interface)
    die_width = core_width + 2 * args.margin
    pins = []
    west = [port for port in ports if port[0].startswith("ig_")]
    east = [port for port in ports if port[0].startswith(("xb_", "eg_"))]
    south = [port for port in ports if port not in west and port not in east]
    for side, group, layer in (("west", west, "M4"), ("east", east, "M4")):
        slot = core_height / INPUTS
        for index in range(INPUTS):
            names = []
            for name, _, width in group:
                per_port = width // INPUTS
                if width % INPUTS:
                    fail(f"{name} is {width} bits wide, not a field per port")
                names += bit_names(name, width)[index * per_port:(index + 1) * per_port]
            offset, pitch = TRACK[layer]
            for position, name in enumerate(names):
                y = args.margin + index * slot + (position + 0.5) * slot / len(names)
                y = offset + round((y - offset) / pitch) * pitch
                x = 0.0 if side == "west" else die_width
                pins.append((name, layer, side, x, y))
    south_names = [bit for name, _, width in south for bit in bit_names(name, width)]
    offset, pitch = TRACK["M5"]
    start = die_width / 2 - SOUTH_PITCH * (len(south_names) - 1) / 2
    for position, name in enumerate(south_names):
        x = start + position * SOUTH_PITCH
        x = offset + round((x - offset) / pitch) * pitch
        pins.append((name, "M5", "south", x, 0.0))
    positions = Counter((pin[2], round(pin[3] if pin[2] == "south" else pin[4], 3)) for pin in pins)
    if max(positions.values()) > 1:
        fail("two pins fall on one track")

    # plan for the layout scripts
    plan = {
        "core_width": core_width, "core_height": core_height, "margin": args.margin,
        "die_width": die_width, "die_height": die_height,
        "tile_pitch": tile_pitch, "strip_width": args.strip, "channel_width": channel,
        "band_width": band_width,
        "macro_offset_south": macro_offset_south, "macro_offset_north": macro_offset_north,
        "macro_width": macro_width, "macro_height": macro_height,
        "halo_x": args.halo[0], "halo_y": args.halo[1],
        "utilization": args.utilization, "cell_area": cell_area,
    }
    with open(args.out, "w") as out:
        out.write("set ::floorplan [dict create \\\n")
        for key, value in plan.items():
            out.write(f"    {key} {value:.4f} \\\n")
        out.write("]\n")
        out.write("set ::floorplan_pins {\n")
        for name, layer, side, x, y in pins:
            out.write(f"    {{{{{name}}} {layer} {side} {x:.3f} {y:.3f}}}\n")
        out.write("}\n")

    # derivation, for the run record
    with open(args.report, "w") as report:
        report.write("Cells by top-level unit, flops as scan flops\n\n")
        report.write(f"{'unit':<24}{'cells':>9}{'area um2':>12}\n")
        for unit in sorted(unit_area):
            report.write(f"{unit:<24}{unit_count[unit]:>9}{unit_area[unit]:>12.1f}\n")
        report.write(f"{'total':<24}{sum(unit_count.values()):>9}{cell_area:>12.1f}\n\n")
        flops = sum(count for master, count in masters.items() if master.startswith("SDF"))
        report.write(f"scan flops: {flops}\n")
        for flavor in ("L", "R", "SL"):
            report.write(f"{flavor}VT cells: {threshold[flavor]} "
                         f"({100.0 * threshold[flavor] / sum(threshold.values()):.1f}%)\n")
        report.write("\n")
        report.write(f"macros: {INPUTS} x {macro_width} x {macro_height} = {INPUTS * macro_area:.1f} um2\n")
        report.write(f"core: ({cell_area:.1f} + {INPUTS * macro_area:.1f}) / {args.utilization} = {core_area:.1f} um2\n")
        report.write(f"die: {die_width:.3f} x {die_height:.3f} um = {die_width * die_height:.1f} um2 "
                     f"(goal at most {max_die_area})\n")
        report.write(f"core: {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.3f}, "
                     f"utilization {(cell_area + INPUTS * macro_area) / (core_width * core_height):.3f}\n")
        report.write(f"tile rows: {TILE_ROWS} x {tile_pitch:.3f} um, memories {macro_offset_south:.2f} um above "
                     f"the row's foot in the south half and {macro_offset_north:.2f} um in the north half\n")
        report.write(f"ingress per tile row: {row_need:.1f} um2 with hold buffers "
                     f"({HOLD_BUFFERS_PER_INPUT} x {len(inputs)} inputs, {hold_area:.1f} um2 a macro)\n")
        report.write(f"channel: {channel:.3f} um (at least {MIN_CHANNEL}), band {band_width:.3f} um\n")
        report.write(f"pins: {len(pins)} ({len([p for p in pins if p[2] == 'west'])} west, "
                     f"{len([p for p in pins if p[2] == 'east'])} east, {len(south_names)} south)\n")
    print(Path(args.report).read_text(), end="")
    print(f"floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()
