#!/usr/bin/env python3
"""Spare-cell plan of a routed layout: the lattice points of the spare groups.

Reads a DEF and the cell LEFs, finds the registers by name, and sets out two
square lattices over the rows: a base lattice over the whole standard-cell area
and a dense lattice over the region within REACH um of the merge's kept, used,
issue and grant registers and of the register file. A point counts only where
it lies on a row segment, so points over the memories are dropped. Inside the
dense region and one dense pitch beyond it the dense lattice stands, with a base point only where the
dense points leave part of its cell's rows farther than the dense lattice's own worst distance
(dense pitch / sqrt 2); outside it only the base lattice stands.

It writes the points as a Tcl list for the spare stage, and a report with the
group count by region, the cells and their area against the free fill, and the
reach of every register to its nearest point. It exits 1 where the region
within REACH um of the kept and used flags holds fewer groups than --flag-groups,
or where a register lies farther than --register-reach um from every point.

usage: spare_plan.py --def LAYOUT.def --lef LEF... --base-pitch UM --dense-pitch UM
                     --out PLAN.tcl --report PLAN.rpt
"""
import argparse
import bisect
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan_picture import read_def, read_lefs  # noqa: E402

# One spare group: master and count, in the threshold flavour of --vt; the tie cell drives
# every input
GROUP = [("INVx1", 4), ("BUFx2", 2), ("NAND2x1", 2), ("NOR2x1", 2), ("AND2x2", 2), ("OR2x2", 2),
         ("AOI22x1", 1), ("OAI22x1", 1), ("XOR2x1", 1), ("TIELOx1", 1)]
SUFFIX = "_ASAP7_75t_"

# Registers that the dense lattice follows, by instance name without escapes
NAMED = {
    "kept": re.compile(r"^u_merge\.kept\[\d+\]"),
    "used": re.compile(r"^u_merge\.used\[\d+\]"),
    "issue": re.compile(r"^u_merge\.issue_(valid|output)\[\d+\]"),
    "grant": re.compile(r"^u_merge\.ig_gnt_(valid|output)\[\d+\]"),
    "register file": re.compile(r"^u_csr\."),
}
FLAGS = ("kept", "used")


def fail(message):
    print(f"spare_plan: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def is_register(master):
    return master.startswith(("SDF", "DFF", "ASYNC_DFF"))


class Points:
    """Points in a grid of buckets, for the nearest-point and within-reach queries"""

    def __init__(self, points, bucket):
        self.bucket = bucket
        self.cells = {}
        for point in points:
            key = (int(point[0] // bucket), int(point[1] // bucket))
            self.cells.setdefault(key, []).append(point)

    def within(self, x, y, reach):
        span = int(math.ceil(reach / self.bucket))
        cx, cy = int(x // self.bucket), int(y // self.bucket)
        for i in range(cx - span, cx + span + 1):
            for j in range(cy - span, cy + span + 1):
                for point in self.cells.get((i, j), ()):
                    if math.hypot(point[0] - x, point[1] - y) <= reach:
                        return True
        return False

    def nearest(self, x, y, limit):
        best = None
        span = int(math.ceil(limit / self.bucket))
        cx, cy = int(x // self.bucket), int(y // self.bucket)
        for i in range(cx - span, cx + span + 1):
            for j in range(cy - span, cy + span + 1):
                for point in self.cells.get((i, j), ()):
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if best is None or distance < best:
                        best = distance
        return best


class Fill:
    """Runs of abutting fill cells by row, in database units, from which cells are cut"""

    def __init__(self, cells, site, row_height):
        self.site = site
        self.row_height = row_height
        self.runs = {}
        for y, pieces in cells.items():
            runs = []
            for x0, x1 in sorted(pieces):
                if runs and runs[-1][1] == x0:
                    runs[-1][1] = x1
                else:
                    runs.append([x0, x1])
            self.runs[y] = [tuple(run) for run in runs]
        self.rows = sorted(self.runs)

    def place(self, ax, ay, cells, reach, overlay):
        """Each cell, widest first, at the nearest fitting place to the anchor; the
        places and the farthest cell centre, or None where a cell finds no room"""
        places, worst = [], 0
        for name, k, width in cells:
            best = None
            low = bisect.bisect_left(self.rows, ay - reach - self.row_height)
            high = bisect.bisect_right(self.rows, ay + reach)
            for y in self.rows[low:high]:
                runs = overlay.get(y, self.runs[y])
                for x0, x1 in runs[bisect.bisect_left(runs, ax - reach, key=lambda run: run[1]):]:
                    if x0 > ax + reach:
                        break
                    if x1 - x0 < width:
                        continue
                    x = min(max(ax - width // 2, x0), x1 - width)
                    x = x0 + (x - x0) // self.site * self.site
                    distance = math.hypot(x + width / 2 - ax, y + self.row_height / 2 - ay)
                    if best is None or distance < best[0]:
                        best = (distance, x, y)
            if best is None:
                return None, None
            distance, x, y = best
            worst = max(worst, distance)
            places.append((name, k, width, x, y))
            runs = overlay.get(y, self.runs[y])
            split = []
            for x0, x1 in runs:
                if x0 <= x and x + width <= x1:
                    split += [piece for piece in ((x0, x), (x + width, x1)) if piece[1] > piece[0]]
                else:
                    split.append((x0, x1))
            overlay[y] = split
        return places, worst

    def best_anchor(self, lx, ly, cells, radius, spread):
        """The nearest anchor to the lattice point, within radius, whose cells all lie
        within spread of it, else the lattice point itself; with the places"""
        step = 4 * self.row_height
        candidates = []
        span = radius // step
        for i in range(-span, span + 1):
            for j in range(-span, span + 1):
                if math.hypot(i * step, j * step) <= radius:
                    candidates.append((math.hypot(i, j), lx + i * step, ly + j * step))
        candidates.sort()
        for _, ax, ay in candidates:
            places, worst = self.place(ax, ay, cells, 2 * spread, {})
            if places is not None and worst <= spread:
                return (ax, ay), places, worst
        # Where no anchor keeps the cells that near, the group stays on its lattice point
        # and its cells go as near to it as the fill allows
        for reach in (4 * spread, 8 * spread, 16 * spread):
            places, worst = self.place(lx, ly, cells, reach, {})
            if places is not None:
                return (lx, ly), places, worst
        return None, None, None

    def commit(self, places):
        for name, k, width, x, y in places:
            split = []
            for x0, x1 in self.runs[y]:
                if x0 <= x and x + width <= x1:
                    split += [piece for piece in ((x0, x), (x + width, x1)) if piece[1] > piece[0]]
                else:
                    split.append((x0, x1))
            self.runs[y] = split


def main():
    parser = argparse.ArgumentParser(description="Lattice points of the spare groups on a routed layout.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--base-pitch", type=float, required=True, help="um, at most 14")
    parser.add_argument("--dense-pitch", type=float, required=True, help="um")
    parser.add_argument("--reach", type=float, default=15.0, help="um around the named registers")
    parser.add_argument("--flag-groups", type=int, default=48, help="groups needed near the kept and used flags")
    parser.add_argument("--register-reach", type=float, default=10.0, help="um from any register to a point")
    parser.add_argument("--anchor-reach", type=float, default=3.0, help="um from a lattice point to its anchor")
    parser.add_argument("--spread", type=float, default=3.0, help="um from a group's anchor to its cells")
    parser.add_argument("--vt", choices=("R", "L", "SL"), default="R", help="threshold flavour of the spares")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()
    if args.base_pitch > 14.0:
        fail(f"base pitch {args.base_pitch} um is above the specification's 14 um")

    sizes, classes = read_lefs(args.lef)
    units, die, rows, components, pins = read_def(args.def_file)

    # Row segments in um: (y0, y1, x0, x1)
    segments = []
    for site, x, y, nx, ny, step_x, step_y in rows:
        if site not in sizes:
            fail(f"no LEF size for site {site}")
        height = sizes[site][1]
        x0, y0 = int(x) / units, int(y) / units
        x1 = x0 + int(nx) * int(step_x) / units
        segments.append((y0, y0 + height * int(ny), x0, x1))
    if not segments:
        fail("the DEF has no rows")
    core = (min(s[2] for s in segments), min(s[0] for s in segments),
            max(s[3] for s in segments), max(s[1] for s in segments))
    row_area = sum((s[1] - s[0]) * (s[3] - s[2]) for s in segments)
    by_row = {}
    for segment in segments:
        by_row.setdefault(round(segment[0], 4), []).append(segment)
    row_height = min(s[1] - s[0] for s in segments)

    def on_rows(x, y):
        key = round(core[1] + math.floor((y - core[1]) / row_height) * row_height, 4)
        return any(s[2] <= x <= s[3] for s in by_row.get(key, ()))

    # Registers, the named ones by group, and the free fill
    registers = []
    named = {group: [] for group in NAMED}
    fill_area = 0.0
    fill_cells = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        if classes.get(master, "") == "CORE SPACER":
            fill_area += width * height
            fill_cells.setdefault(y, []).append((x, x + round(width * units)))
            continue
        if not is_register(master):
            continue
        plain = name.replace("\\", "")
        centre = (x / units + width / 2, y / units + height / 2)
        registers.append(centre)
        for group, pattern in NAMED.items():
            if pattern.match(plain):
                named[group].append(centre)
                break
    for group, places in named.items():
        if not places:
            fail(f"no register of the {group} found in {args.def_file}")
    dense_seeds = Points([p for places in named.values() for p in places], args.reach)
    flag_seeds = Points([p for group in FLAGS for p in named[group]], args.reach)

    def snap(x, y, limit):
        """The nearest place on a row segment within limit um of (x, y), or None"""
        best = None
        for segment in segments:
            sx = min(max(x, segment[2]), segment[3])
            sy = min(max(y, segment[0]), segment[1])
            distance = math.hypot(sx - x, sy - y)
            if distance <= limit and (best is None or distance < best[0]):
                best = (distance, sx, sy)
        return best[1:] if best else None

    # The two lattices, each centred on the core. A point
    # over a memory moves to the nearest row within half a pitch, so that the channels
    # and the port strip keep their groups; it is dropped where another point of the
    # lattice already lies within half a pitch, or no row is that near.
    def lattice(pitch):
        points, moved = [], []
        nx = math.ceil((core[2] - core[0]) / pitch)
        ny = math.ceil((core[3] - core[1]) / pitch)
        x0 = core[0] + (core[2] - core[0] - (nx - 1) * pitch) / 2
        y0 = core[1] + (core[3] - core[1] - (ny - 1) * pitch) / 2
        for j in range(ny):
            for i in range(nx):
                x, y = x0 + pitch * i, y0 + pitch * j
                if on_rows(x, y):
                    points.append((x, y))
                else:
                    place = snap(x, y, pitch / 2)
                    if place:
                        moved.append(place)
        for x, y in moved:
            if all(math.hypot(x - px, y - py) >= pitch / 2 for px, py in points):
                points.append((x, y))
        return points

    # The dense lattice reaches one pitch beyond the region. A base point is left out only
    # where the dense points cover the rows of its whole cell as closely as the dense
    # lattice covers its own region, so that the edge of the region leaves no hole.
    # A dense point within half a base pitch is not enough near the core edge.
    groups = []
    for x, y in lattice(args.dense_pitch):
        if dense_seeds.within(x, y, args.reach):
            region = "flags" if flag_seeds.within(x, y, args.reach) else "merge"
            groups.append((x, y, region))
        elif dense_seeds.within(x, y, args.reach + args.dense_pitch):
            groups.append((x, y, "base"))
    dense_points = Points([(x, y) for x, y, _ in groups], args.base_pitch / 2)
    cover = args.dense_pitch / math.sqrt(2)
    steps = int(math.ceil(args.base_pitch))

    def covered(x, y):
        for i in range(steps + 1):
            for j in range(steps + 1):
                sx = x - args.base_pitch / 2 + args.base_pitch * i / steps
                sy = y - args.base_pitch / 2 + args.base_pitch * j / steps
                if on_rows(sx, sy) and not dense_points.within(sx, sy, cover):
                    return False
        return True

    base_points = [(x, y, "base") for x, y in lattice(args.base_pitch) if not covered(x, y)]
    groups += base_points
    counts = {region: sum(1 for g in groups if g[2] == region) for region in ("flags", "merge", "base")}

    # Each group's cells in the fill around an anchor near its lattice point
    site = round(min(sizes[s_[0]][0] for s_ in rows) * units)
    fill = Fill(fill_cells, site, round(row_height * units))
    cells = []
    for master, count in GROUP:
        name = master + SUFFIX + args.vt
        if name not in sizes:
            fail(f"no LEF size for {name}")
        cells += [(name, k, round(sizes[name][0] * units)) for k in range(count)]
    cells.sort(key=lambda cell: (-cell[2], cell[0], cell[1]))
    placed = []
    spread = []
    for index, (x, y, region) in enumerate(groups):
        anchor, places, worst = fill.best_anchor(round(x * units), round(y * units), cells,
                                                 round(args.anchor_reach * units), round(args.spread * units))
        if anchor is None:
            fail(f"no room in the fill for group {index} near ({x:.2f}, {y:.2f})")
        fill.commit(places)
        placed.append((index, region, round(x * units), round(y * units), anchor, places))
        spread.append((worst / units, math.hypot(anchor[0] - x * units, anchor[1] - y * units) / units))
    groups = [((a[0] + 0.0) / units, (a[1] + 0.0) / units, region) for index, region, lx, ly, a, places in placed]

    # Reach of every register to its nearest point
    points = Points([(g[0], g[1]) for g in groups], 4.0)
    reaches = []
    for x, y in registers:
        nearest = points.nearest(x, y, 3 * args.base_pitch)
        reaches.append(nearest if nearest is not None else float("inf"))
    far = sum(1 for r in reaches if r > args.register_reach)

    cells_per_group = sum(count for _, count in GROUP)
    group_area = 0.0
    for master, count in GROUP:
        name = master + SUFFIX + args.vt
        if name not in sizes:
            fail(f"no LEF size for {name}")
        group_area += count * sizes[name][0] * sizes[name][1]
    total = len(groups)

    lines = [
        f"Spare plan of {args.def_file.name}",
        f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, row area {row_area:.0f} um2,"
        f" free fill {fill_area:.0f} um2",
        "registers: " + ", ".join(f"{group} {len(places)}" for group, places in named.items())
        + f", all {len(registers)}",
        f"base pitch {args.base_pitch} um, dense pitch {args.dense_pitch} um, reach {args.reach} um",
        f"groups: flags {counts['flags']} (needed {args.flag_groups}), merge and register file {counts['merge']},"
        f" base {counts['base']}, total {total}",
        f"cells: {cells_per_group} a group, {total * cells_per_group} in all;"
        f" area {group_area:.4f} um2 a group, {total * group_area:.1f} um2 in all,"
        f" {100 * total * group_area / fill_area:.1f}% of the free fill" if fill_area else "no free fill",
        f"register reach to the nearest point: max {max(reaches):.2f} um,"
        f" {far} registers beyond {args.register_reach} um",
        "group: " + ", ".join(f"{count} {master}" for master, count in GROUP),
        f"anchors: at most {max(a for _, a in spread):.2f} um from their lattice point;"
        f" cell centres at most {max(w for w, _ in spread):.2f} um from their anchor,"
        f" {sum(1 for w, _ in spread if w > args.spread)} groups beyond {args.spread} um",
    ]
    verdict = []
    if counts["flags"] < args.flag_groups:
        verdict.append(f"only {counts['flags']} groups within {args.reach} um of the kept and used flags,"
                       f" {args.flag_groups} needed")
    if far:
        verdict.append(f"{far} registers lie beyond {args.register_reach} um of every point")
    lines.append("result: " + ("; ".join(verdict) if verdict else "passed"))
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    with open(args.out, "w") as f:
        f.write(f"# Spare plan of {args.def_file.name}, written by spares/spare_plan.py\n")
        f.write("# group index, region, lattice point in database units\n")
        f.write("set spare_group_cells {\n")
        for master, count in GROUP:
            f.write(f"  {{{master}{SUFFIX}{args.vt} {count}}}\n")
        f.write("}\nset spare_groups {\n")
        for index, region, lx, ly, anchor, places in placed:
            f.write(f"  {{{index} {region} {lx} {ly} {anchor[0]} {anchor[1]}}}\n")
        f.write("}\n# group index, master, copy, lower left corner of the cell in database units\n")
        f.write("set spare_places {\n")
        for index, region, lx, ly, anchor, places in placed:
            for name, k, width, x, y in places:
                f.write(f"  {{{index} {name} {k} {x} {y}}}\n")
        f.write("}\n")
    sys.exit(1 if verdict else 0)


if __name__ == "__main__":
    main()
