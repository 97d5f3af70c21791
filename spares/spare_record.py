#!/usr/bin/env python3
"""Count and draw the spare groups of a spared layout.

Reads the spared DEF, the cell LEFs and the spare plan. Spare cells are those
named spare_gNNN_*. It gives the spares by type and by region, each group's
centre against its lattice point, the groups and their AND2, OR2 and inverter
cells whose centre lies within REACH um of the merge's kept and used flags,
and the reach of every register to the nearest group centre, and draws the
layout with the groups marked by region. It exits 1 where fewer than
--flag-groups groups lie near the flags, or where a planned group has no cell.

usage: spare_record.py --def SPARED.def --lef LEF... --plan PLAN.tcl --report OUT.rpt --picture OUT.png
"""
import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan_picture import Canvas, read_def, read_lefs  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_plan import FLAGS, NAMED, Points, is_register  # noqa: E402

PAPER = (255, 255, 255)
INK = (0, 0, 0)
CELLS = (215, 215, 215)
MEMORY = (64, 64, 72)
REGION_COLOURS = {"flags": (230, 0, 0), "merge": (230, 140, 0), "base": (0, 90, 220)}
MARGIN = 8
MARK = 2
SWATCH = 10
LINE_HEIGHT = 16
SPARE = re.compile(r"^spare_g(\d+)_")


def fail(message):
    print(f"spare_record: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_plan(path):
    groups = {}
    text = Path(path).read_text()
    body = re.search(r"set spare_groups \{(.*?)\n\}", text, re.S)
    if not body:
        fail(f"no spare_groups in {path}")
    for index, region, x, y, ax, ay in re.findall(r"\{(\d+) (\w+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)\}", body.group(1)):
        groups[int(index)] = (region, int(ax), int(ay))
    if not groups:
        fail(f"no group in {path}")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Spares by type and region, and a picture, of a spared DEF.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--plan", type=Path, required=True)
    parser.add_argument("--reach", type=float, default=15.0)
    parser.add_argument("--flag-groups", type=int, default=48)
    parser.add_argument("--register-reach", type=float, default=10.0)
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--font", default="DejaVu-Sans")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--picture", type=Path, required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    sizes, classes = read_lefs(args.lef)
    units, die, rows, components, pins = read_def(args.def_file)

    members = {}
    registers, flags, memories, others = [], [], [], []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        box = (x / units, y / units, x / units + width, y / units + height)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        plain = name.replace("\\", "")
        cell_class = classes.get(master, "")
        match = SPARE.match(plain)
        if match:
            members.setdefault(int(match.group(1)), []).append((master, centre, box))
            continue
        if cell_class.startswith("BLOCK"):
            memories.append(box)
        elif cell_class not in ("CORE SPACER", "CORE WELLTAP"):
            others.append(box)
        if is_register(master):
            registers.append(centre)
            if any(NAMED[group].match(plain) for group in FLAGS):
                flags.append(centre)
    if not members:
        fail(f"no spare cell in {args.def_file}")
    missing = sorted(set(plan) - set(members))
    extra = sorted(set(members) - set(plan))
    if not flags:
        fail("no kept or used register found")

    # Groups: centre, offset from the lattice point, region
    flag_points = Points(flags, args.reach)
    by_type, by_region, near = {}, {}, {}
    centres, worst_cell, beyond, worst_group = [], 0.0, 0, 0.0
    near_groups = 0
    for index, cells in sorted(members.items()):
        region, px_, py_ = plan[index] if index in plan else ("unplanned", 0, 0)
        lx, ly = px_ / units, py_ / units
        cx = sum(c[1][0] for c in cells) / len(cells)
        cy = sum(c[1][1] for c in cells) / len(cells)
        centres.append((cx, cy, region))
        worst_group = max(worst_group, math.hypot(cx - lx, cy - ly))
        for master, centre, box in cells:
            offset = math.hypot(centre[0] - lx, centre[1] - ly)
            worst_cell = max(worst_cell, offset)
            beyond += offset > 3.0
            by_type[master] = by_type.get(master, 0) + 1
            by_region.setdefault(region, {}).setdefault(master, 0)
            by_region[region][master] += 1
        if flag_points.within(cx, cy, args.reach):
            near_groups += 1
            for master, centre, box in cells:
                kind = master.split("_")[0]
                near[kind] = near.get(kind, 0) + 1

    points = Points([(c[0], c[1]) for c in centres], 4.0)
    reaches = [points.nearest(x, y, 60.0) or float("inf") for x, y in registers]
    far = sum(1 for r in reaches if r > args.register_reach)

    total = sum(by_type.values())
    lines = [f"Spares of {args.def_file.name}, plan {args.plan.name}",
             f"groups: {len(members)} placed of {len(plan)} planned; {total} cells"]
    for region in ("flags", "merge", "base", "unplanned"):
        if region in by_region:
            groups = sum(1 for c in centres if c[2] == region)
            lines.append(f"region {region}: {groups} groups, {sum(by_region[region].values())} cells")
    lines.append("by type: " + ", ".join(f"{master} {count}" for master, count in sorted(by_type.items())))
    lines.append(f"within {args.reach} um of the kept and used flags: {near_groups} groups (bar {args.flag_groups}),"
                 f" AND2x2 {near.get('AND2x2', 0)} (3 x 32 = 96), OR2x2 {near.get('OR2x2', 0)} (96),"
                 f" INVx1 {near.get('INVx1', 0)} (3 x 17 = 51)")
    lines.append(f"cell centres from their group's anchor: max {worst_cell:.2f} um, {beyond} cells beyond 3 um;"
                 f" group centres max {worst_group:.2f} um")
    lines.append(f"register reach to the nearest group centre: max {max(reaches):.2f} um,"
                 f" {far} of {len(registers)} registers beyond {args.register_reach} um")
    verdict = []
    if missing:
        verdict.append(f"{len(missing)} planned groups have no cell, first {missing[:5]}")
    if extra:
        verdict.append(f"{len(extra)} groups are not in the plan, first {extra[:5]}")
    if near_groups < args.flag_groups:
        verdict.append(f"{near_groups} groups near the kept and used flags, {args.flag_groups} needed")
    lines.append("result: " + ("; ".join(verdict) if verdict else "passed"))
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Picture: cells, memories, and each group's cells marked in its region's colour
    die_x0, die_x1 = sorted((die[0] / units, die[2] / units))
    die_y0, die_y1 = sorted((die[1] / units, die[3] / units))
    scale = (args.width - 2 * MARGIN) / (die_x1 - die_x0)
    die_height = round((die_y1 - die_y0) * scale)

    def px(x):
        return MARGIN + round((x - die_x0) * scale)

    def py(y):
        return MARGIN + round((die_y1 - y) * scale)

    legend_top = 2 * MARGIN + die_height + 4
    canvas = Canvas(args.width, legend_top + LINE_HEIGHT + MARGIN)
    for x0, y0, x1, y1 in others:
        canvas.fill(px(x0), py(y1), max(px(x1), px(x0) + 1), max(py(y0), py(y1) + 1), CELLS)
    for x0, y0, x1, y1 in memories:
        canvas.fill(px(x0), py(y1), px(x1), py(y0), MEMORY)
        canvas.frame(px(x0), py(y1), px(x1), py(y0), PAPER)
    canvas.frame(px(die_x0) - 1, py(die_y1) - 1, px(die_x1) + 1, py(die_y0) + 1, INK)
    for index, cells in members.items():
        colour = REGION_COLOURS.get(plan.get(index, ("unplanned",))[0], INK)
        for master, centre, box in cells:
            cx, cy = px(centre[0]), py(centre[1])
            canvas.fill(cx - 1, cy - 1, cx + 2, cy + 2, colour)
    for cx, cy, region in centres:
        x, y = px(cx), py(cy)
        canvas.frame(x - MARK - 2, y - MARK - 2, x + MARK + 3, y + MARK + 3, INK)

    labels = []
    counts = {region: sum(1 for c in centres if c[2] == region) for region in REGION_COLOURS}
    entries = [("memory", MEMORY), (f"near the flags ({counts['flags']})", REGION_COLOURS["flags"]),
               (f"merge, register file ({counts['merge']})", REGION_COLOURS["merge"]),
               (f"base ({counts['base']})", REGION_COLOURS["base"])]
    column = (args.width - 2 * MARGIN) // len(entries)
    for number, (label, colour) in enumerate(entries):
        x = MARGIN + number * column
        canvas.fill(x, legend_top, x + SWATCH, legend_top + SWATCH, colour)
        labels += ["-annotate", f"+{x + SWATCH + 5}+{legend_top + SWATCH}", label]
    args.picture.parent.mkdir(parents=True, exist_ok=True)
    partial = args.picture.with_name(args.picture.name + ".partial")
    command = ["convert", "ppm:-", "-font", args.font, "-pointsize", "11", "-fill", "black", *labels,
               "-define", "png:exclude-chunk=date,time", f"png:{partial}"]
    result = subprocess.run(command, input=canvas.ppm(), capture_output=True)
    if result.returncode != 0 or result.stderr:
        partial.unlink(missing_ok=True)
        fail(f"convert failed: {result.stderr.decode().strip()[:200]}")
    partial.replace(args.picture)
    print(f"spare_record: wrote {args.picture}")
    sys.exit(1 if verdict else 0)


if __name__ == "__main__":
    main()
