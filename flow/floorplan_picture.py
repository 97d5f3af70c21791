#!/usr/bin/env python3
# Floorplan picture of a routed block

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Top-level units in legend order
UNITS = [
    ("g_ingress", "g_ingress[*]", (31, 119, 180)),
    ("u_prepare", "u_prepare", (255, 127, 14)),
    ("u_weights", "u_weights", (44, 160, 44)),
    ("g_array", "g_array[*]", (214, 39, 40)),
    ("u_diag_sum", "u_diag_sum", (148, 103, 189)),
    ("u_merge", "u_merge", (140, 86, 75)),
    ("u_csr", "u_csr", (227, 119, 194)),
    ("u_csr_port", "u_csr_port", (23, 190, 207)),
]
OTHER = (215, 215, 215)
MEMORY = (64, 64, 72)
INK = (0, 0, 0)
CORE_LINE = (150, 150, 150)
PAPER = (255, 255, 255)

# Fill, decap and tap cells carry no logic
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}

MARGIN = 8
TICK = 5
SWATCH = 10
LINE_HEIGHT = 16
CHAR_WIDTH = 7

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN_POINT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def fail(message):
    sys.exit(f"floorplan_picture: ERROR: {message}")


def read_lefs(paths):
    """Size in microns and class of every macro and site."""
    sizes, classes = {}, {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if (words[0] == "MACRO" or words[0] == "SITE" and not name) and len(words) > 1:
                name, pin = words[1], None
            elif name and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and not pin and words[0] == "CLASS":
                classes[name] = " ".join(words[1:])
            elif name and not pin and words[0] == "SIZE" and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return sizes, classes


def statements(lines):
    """DEF statements of a section, each joined onto one line."""
    parts = []
    for line in lines:
        text = line.strip()
        if text.startswith("END "):
            return
        parts.append(text)
        if text.endswith(";"):
            yield " ".join(parts)
            parts = []
    fail("DEF section has no END")


def read_def(path):
    units = 1000
    die = None
    rows = []
    components = []
    pins = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                break
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"die area is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "ROW":
                match = ROW.match(line.strip())
                if not match:
                    fail(f"unparsed row: {line.strip()}")
                rows.append(match.groups())
            elif words[0] == "COMPONENTS":
                for text in statements(lines):
                    match = COMPONENT.match(text)
                    if not match:
                        fail(f"unparsed or unplaced component: {text[:120]}")
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
            elif words[0] == "PINS":
                for text in statements(lines):
                    if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                        continue
                    point = PIN_POINT.search(text)
                    if not point:
                        fail(f"unplaced pin: {text[:120]}")
                    pins.append((int(point.group(1)), int(point.group(2))))
    if die is None:
        fail(f"{path} has no DIEAREA")
    if not rows:
        fail(f"{path} has no rows")
    if not components:
        fail(f"{path} has no components")
    if not pins:
        fail(f"{path} has no signal pins")
    return units, die, rows, components, pins


def unit_of(name):
    """Index in UNITS of the top-level unit that starts an instance name, or None."""
    first = re.split(r"[./]|\\?\[", name, maxsplit=1)[0]
    for index, (prefix, _, _) in enumerate(UNITS):
        if first == prefix:
            return index
    return None


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(PAPER * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.height, y1)
        if x1 <= x0 or y1 <= y0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(run)] = run

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def ppm(self):
        return f"P6\n{self.width} {self.height}\n255\n".encode() + bytes(self.pixels)


def main():
    parser = argparse.ArgumentParser(description="Draw the memories, the cells by top-level unit and the pins of a DEF.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--width", type=int, default=480, help="picture width in pixels")
    parser.add_argument("--font", default="DejaVu-Sans")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not path.is_file():
            fail(f"no file {path}")

    # Read the views
    sizes, classes = read_lefs(args.lef)
    print(f"floorplan_picture: {len(sizes)} macros and sites from {len(args.lef)} LEFs", flush=True)
    print(f"floorplan_picture: reading {args.def_file}", flush=True)
    units, die, rows, components, pins = read_def(args.def_file)
    die_x0, die_x1 = sorted((die[0], die[2]))
    die_y0, die_y1 = sorted((die[1], die[3]))

    # Sort the cells into memories, units and the rest
    memories = []
    cells = [[] for _ in UNITS]
    others = []
    skipped = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        cell_class = classes.get(master, "")
        if cell_class in SKIPPED_CLASSES:
            skipped += 1
        elif cell_class.startswith("BLOCK"):
            memories.append(box)
        else:
            unit = unit_of(name)
            (others if unit is None else cells[unit]).append(box)
    if not memories:
        fail("no block macro in the DEF")
    for (_, label, _), boxes in zip(UNITS, cells):
        print(f"floorplan_picture: {label:<13} {len(boxes):>7} cells")
    print(f"floorplan_picture: {'no unit name':<13} {len(others):>7} cells")
    print(f"floorplan_picture: {skipped} fill and tap cells left out, {len(memories)} memories, "
          f"{len(pins)} signal pins", flush=True)

    # Scale the die into the width
    scale = (args.width - 2 * MARGIN) / (die_x1 - die_x0)
    die_height = round((die_y1 - die_y0) * scale)

    def px(x):
        return MARGIN + round((x - die_x0) * scale)

    def py(y):
        return MARGIN + round((die_y1 - y) * scale)

    # Lay out the legend below the die
    entries = [(label, colour) for _, label, colour in UNITS]
    entries += [("no unit name", OTHER), ("memory", MEMORY), ("signal pins", INK)]
    column = SWATCH + 6 + CHAR_WIDTH * max(len(label) for label, _ in entries)
    columns = max(1, (args.width - 2 * MARGIN) // column)
    column = (args.width - 2 * MARGIN) // columns
    legend_top = 2 * MARGIN + die_height + 4
    legend_rows = -(-len(entries) // columns)
    canvas = Canvas(args.width, legend_top + legend_rows * LINE_HEIGHT + MARGIN)

    # Draw the core outline from the rows
    core = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sizes:
            fail(f"no LEF size for site {site}")
        x, y = int(x), int(y)
        width = max(int(step_x) * int(count_x), round(sizes[site][0] * units))
        height = max(int(step_y) * int(count_y), round(sizes[site][1] * units))
        box = (x, y, x + width, y + height)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                         max(core[2], box[2]), max(core[3], box[3]))
    canvas.frame(px(core[0]), py(core[3]), px(core[2]) + 1, py(core[1]) + 1, CORE_LINE)

    # Draw the cells without a unit first, so that they hide no unit's cells
    layers = [(others, OTHER)] + [(boxes, colour) for (_, _, colour), boxes in zip(UNITS, cells)]
    for boxes, colour in layers:
        for x0, y0, x1, y1 in boxes:
            canvas.fill(px(x0), py(y1), max(px(x1), px(x0) + 1), max(py(y0), py(y1) + 1), colour)

    # Frame each memory so that back-to-back pairs stay apart
    for x0, y0, x1, y1 in memories:
        canvas.fill(px(x0), py(y1), px(x1), py(y0), MEMORY)
        canvas.frame(px(x0), py(y1), px(x1), py(y0), PAPER)

    # Draw the die outline and the pin ticks outside it
    left, top, right, bottom = px(die_x0), py(die_y1), px(die_x1), py(die_y0)
    canvas.frame(left - 1, top - 1, right + 1, bottom + 1, INK)
    for x, y in pins:
        side = min((x - die_x0, "west"), (die_x1 - x, "east"), (y - die_y0, "south"), (die_y1 - y, "north"))[1]
        if side == "west":
            canvas.fill(left - 1 - TICK, py(y), left - 1, py(y) + 1, INK)
        elif side == "east":
            canvas.fill(right + 1, py(y), right + 1 + TICK, py(y) + 1, INK)
        elif side == "south":
            canvas.fill(px(x), bottom + 1, px(x) + 1, bottom + 1 + TICK, INK)
        else:
            canvas.fill(px(x), top - 1 - TICK, px(x) + 1, top - 1, INK)

    # Draw the legend swatches, leaving the labels to the conversion
    labels = []
    for number, (label, colour) in enumerate(entries):
        x = MARGIN + (number % columns) * column
        y = legend_top + (number // columns) * LINE_HEIGHT
        if colour == INK:
            canvas.fill(x, y + SWATCH // 2, x + SWATCH, y + SWATCH // 2 + 1, INK)
        else:
            canvas.fill(x, y, x + SWATCH, y + SWATCH, colour)
        labels += ["-annotate", f"+{x + SWATCH + 5}+{y + SWATCH}", label]

    # Convert to PNG with the labels. Convert still writes a picture when the font is missing,
    # so rename it into place only after a clean run.
    args.out.parent.mkdir(parents=True, exist_ok=True)
    partial = args.out.with_name(args.out.name + ".partial")
    command = ["convert", "ppm:-", "-font", args.font, "-pointsize", "11", "-fill", "black", *labels,
               "-define", "png:exclude-chunk=date,time", f"png:{partial}"]
    result = subprocess.run(command, input=canvas.ppm(), capture_output=True)
    if result.returncode != 0 or result.stderr:
        partial.unlink(missing_ok=True)
        message = result.stderr.decode().strip().splitlines() or [f"exit status {result.returncode}"]
        fail(f"convert failed: {message[0]}")
    partial.replace(args.out)
    print(f"floorplan_picture: wrote {args.out}, {canvas.width} x {canvas.height} pixels")


if __name__ == "__main__":
    main()
