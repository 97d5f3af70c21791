#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import fnmatch
import hashlib
import math
import os
import re
import signal
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

DESIGN = "bolan_sched"
VIEW_FILES = [
    ("GDS", f"{DESIGN}.gds"),
    ("LEF", f"{DESIGN}.lef"),
    ("Liberty, slow", f"{DESIGN}_slow.lib"),
    ("Liberty, fast", f"{DESIGN}_fast.lib"),
    ("Netlist", f"{DESIGN}.v"),
    ("Netlist with supplies", f"{DESIGN}_pg.v"),
    ("SPEF, slow", f"{DESIGN}_slow.spef"),
    ("SPEF, fast", f"{DESIGN}_fast.spef"),
    ("SDC, func", f"{DESIGN}_func.sdc"),
    ("SDC, shift", f"{DESIGN}_shift.sdc"),
]
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
OUTSIDE = "outside_"
EDGE_NAMES = {"W": "west", "E": "east", "S": "south", "N": "north"}


# Count passes and failures
class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def result(self, ok, name, detail=""):
        line = f"{'pass' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else "")
        print(f"views_check: {line}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed.append(line)
        return ok


def step(message):
    print(f"views_check: {message}", flush=True)


# Check the files against the manifest

def file_checks(checks, views):
    present = {}
    manifest = {}
    manifest_file = views / "manifest.txt"
    if manifest_file.is_file():
        for line in manifest_file.read_text().splitlines():
            found = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not found:
                checks.result(False, "manifest", f"unparsed line {line!r}")
                continue
            manifest[found.group(2)] = found.group(1)
    else:
        checks.result(False, "manifest", f"no {manifest_file}")

    for kind, name in VIEW_FILES:
        path = views / name
        if not path.is_file():
            checks.result(False, f"{kind} {name}", "missing")
            continue
        size = path.stat().st_size
        if size == 0:
            checks.result(False, f"{kind} {name}", "empty")
            continue
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 24), b""):
                digest.update(chunk)
        # Read a changed view all the same, so that its content is judged too
        same = not manifest or manifest.get(name) == digest.hexdigest()
        checks.result(same, f"{kind} {name}", f"{size:,} bytes" + ("" if same else ", differs from the manifest"))
        present[name] = size
    return present


# Read the routed DEF

def parse_def(path):
    design = units = die = None
    pins_text = []
    specials = []
    section = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: unparsed outline {line.strip()!r}")
                    die = tuple(numbers)
                elif line.startswith("PINS "):
                    section = "PINS"
                elif line.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                continue
            if line.startswith(f"END {section}"):
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            (pins_text if section == "PINS" else specials).append(line)
    if not (design and units and die and pins_text):
        raise ValueError(f"{path}: no design name, units, outline or pins")
    return {"design": design, "units": units, "die": die,
            "pins": parse_def_pins(" ".join(pins_text)), "stripes": parse_def_stripes(specials)}


def parse_def_pins(text):
    pins = {}
    for entry in text.split(";"):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"unparsed pin entry {entry.strip()[:80]!r}")
        pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
        port = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "+":
                index += 1
                continue
            if word in ("NET", "DIRECTION", "USE"):
                pin[word.lower() if word != "NET" else "net"] = tokens[index + 1]
                index += 2
            elif word == "SPECIAL":
                index += 1
            elif word == "PORT":
                port = []
                index += 1
            elif word == "LAYER":
                layer = tokens[index + 1]
                numbers = [int(tokens[i]) for i in (index + 3, index + 4, index + 7, index + 8)]
                port.append((layer, numbers))
                index += 10
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orient != "N":
                    raise ValueError(f"pin {pin['name']}: orientation {orient} is not handled")
                for layer, (x0, y0, x1, y1) in port:
                    pin["shapes"].append((layer, (x + x0, y + y0, x + x1, y + y1)))
                port = []
                index += 6
            else:
                raise ValueError(f"pin {pin['name']}: unparsed word {word!r}")
        if port or not pin["shapes"]:
            raise ValueError(f"pin {pin['name']}: shapes without a placement")
        pins[pin["name"]] = pin
    return pins


def parse_def_stripes(lines):
    stripes = []
    net = None
    wire = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for line in lines:
        named = re.match(r"\s*- (\S+)", line)
        if named:
            net = named.group(1)
        found = wire.search(line)
        if not found or int(found.group(2)) == 0:
            continue
        layer, width = found.group(1), int(found.group(2))
        x, y = int(found.group(3)), int(found.group(4))
        x1 = x if found.group(5) == "*" else int(found.group(5))
        y1 = y if found.group(6) == "*" else int(found.group(6))
        half = width // 2
        if x == x1:
            stripes.append((net, layer, x - half, min(y, y1), x + half, max(y, y1)))
        elif y == y1:
            stripes.append((net, layer, min(x, x1), y - half, max(x, x1), y + half))
    return stripes


def edge_of(rect, die):
    x0, y0, x1, y1 = rect
    sides = []
    if x0 == die[0]:
        sides.append("W")
    if x1 == die[2]:
        sides.append("E")
    if y0 == die[1]:
        sides.append("S")
    if y1 == die[3]:
        sides.append("N")
    return sides


# Read the netlist and the models

def netlist_ports(path):
    ports = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("//") or words[0] == "module" or words[0].endswith(","):
                continue
            if words[0].endswith(");") and len(words) == 1:
                continue
            if words[0] in ("input", "output", "inout"):
                found = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line.strip())
                if not found:
                    raise ValueError(f"{path}: unparsed declaration {line.strip()!r}")
                direction, high, low, name = found.groups()
                if high is None:
                    ports.append((name, direction, None))
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports.append((f"{name}[{bit}]", direction, (name, int(high), int(low))))
                continue
            break
    if not ports:
        raise ValueError(f"{path}: no port declaration found")
    return ports


def write_top(ports, path):
    buses = {}
    singles = []
    for name, direction, bus in ports:
        if bus:
            buses[bus[0]] = (direction, bus[1], bus[2])
        else:
            singles.append((name, direction))
    names = [name for name, _ in singles] + list(buses)
    lines = [f"module {DESIGN}_top ({', '.join(names)});"]
    lines += [f"  {direction} {name};" for name, direction in singles]
    lines += [f"  {direction} [{high}:{low}] {name};" for name, (direction, high, low) in buses.items()]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {DESIGN} u_block (\n    {connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def parse_liberty(path):
    text = path.read_text()
    units = {}
    for key in ("time_unit", "capacitive_load_unit"):
        found = re.search(rf"{key}\s*[:(]\s*([^;]+?)\)?\s*;", text)
        if not found:
            raise ValueError(f"{path}: no {key}")
        units[key] = found.group(1).replace('"', "").replace(" ", "")
    starts = [(found.start(), found.group(1)) for found in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text)]
    pins = {}
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", body)
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", body)
        if not direction or not capacitance:
            raise ValueError(f"{path}: pin {name} has no direction or capacitance")
        arcs = re.findall(r'timing\(\)\s*\{\s*(?:related_pin\s*:\s*"([^"]*)"\s*;\s*)?'
                          r'(?:timing_sense\s*:\s*\w+\s*;\s*)?timing_type\s*:\s*(\w+)\s*;', body)
        if body.count("timing()") != len(arcs):
            raise ValueError(f"{path}: pin {name} has timing groups that were not parsed")
        pins[name] = {"direction": direction.group(1), "capacitance": float(capacitance.group(1)),
                      "clock": re.search(r"\bclock\s*:\s*true\s*;", body) is not None, "arcs": arcs}
    if not pins:
        raise ValueError(f"{path}: no pin found")
    return units, pins


def unit_scale(unit, base):
    scales = {"time": {"1ps": 1000.0, "1ns": 1.0}, "cap": {"1,ff": 1.0, "1,pf": 1e-3}}[base]
    if unit.lower() not in scales:
        raise ValueError(f"unit {unit} is not handled")
    return scales[unit.lower()]


# Read the specification's budgets

def load_config(path):
    config = tomllib.loads(path.read_text())
    clocks, ports, loads = [], [], []
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        first = load_config(Path(name))
        clocks += first[0]
        ports += first[1]
        loads += first[2]
    for clock in config.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", ["func"]):
            clocks.append(clock)
    for port in config.get("timing", {}).get("port", []):
        if "func" not in port.get("modes", ["func"]):
            continue
        if "input_ns" in port or "output_ns" in port:
            ports.append(port)
        if "load_ff" in port:
            loads.append(port)
    return clocks, ports, loads


def budgets_for(ports, entries, clock_names):
    # Bind each port to the first entry that matches its name and direction
    bound = {}
    for name, direction, _ in ports:
        if name in clock_names:
            continue
        key = {"input": "input_ns", "output": "output_ns"}.get(direction)
        for entry in entries:
            if key in entry and fnmatch.fnmatchcase(name, entry["name"]):
                bound[name] = (entry["name"], direction, entry[key])
                break
    return bound


def sdc_ports(path, command):
    pattern = re.compile(rf"^{command} .*\[get_ports (?:\{{([^}}]+)\}}|([^\s\]]+))\]\s*$", re.M)
    return {brace or plain for brace, plain in pattern.findall(path.read_text())}


def write_budgets(path, clocks, bound, model_pins, load_ff, scales):
    # Create each clock and a virtual copy for the delays outside the block
    # Moving the block's own clock earlier then leaves the outside edge where it is.
    lines = []
    groups = []
    for clock in clocks:
        hold, setup = clock["uncertainty_ns"]
        period = clock["period_ns"] * scales["time"]
        lines.append(f"create_clock -name {clock['name']} -period {period:g} [get_ports {{{clock['name']}}}]")
        lines.append(f"create_clock -name {OUTSIDE}{clock['name']} -period {period:g}")
        for name in (clock["name"], f"{OUTSIDE}{clock['name']}"):
            lines.append(f"set_clock_uncertainty -setup {setup * scales['time']:g} [get_clocks {name}]")
            lines.append(f"set_clock_uncertainty -hold {hold * scales['time']:g} [get_clocks {name}]")
        groups.append(f"-group {{{clock['name']} {OUTSIDE}{clock['name']}}}")
    if len(groups) > 1:
        lines.append("set_clock_groups -asynchronous " + " ".join(groups))
    if load_ff is not None:
        lines.append(f"set_load {load_ff * scales['cap']:g} [all_outputs]")

    # Delay each port on every clock of its arcs
    clock_names = [clock["name"] for clock in clocks]
    related = {}
    for name, (_, direction, (least, most)) in bound.items():
        wanted = {"input": ("setup_rising", "setup_falling"), "output": ("rising_edge", "falling_edge")}[direction]
        found = sorted({pin for pin, kind in model_pins.get(name, {}).get("arcs", []) if kind in wanted})
        related[name] = [clock for clock in found if clock in clock_names]
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for number, clock in enumerate(related[name]):
            add = " -add_delay" if number else ""
            lines.append(f"{command} -clock {OUTSIDE}{clock}{add} -max {most * scales['time']:g} "
                         f"[get_ports {{{name}}}]")
            lines.append(f"{command} -clock {OUTSIDE}{clock} -add_delay -min {least * scales['time']:g} "
                         f"[get_ports {{{name}}}]")
    path.write_text("\n".join(lines) + "\n")
    return related


# Run the read-back sessions

def run_steps(steps, orfs, threads, timeout, out):
    results = {}
    script = Path(__file__).with_name("views_check.tcl").resolve()

    def start(name, env, cores):
        env = {**os.environ, **env,
               "VIEWS_CHECK_OUT": str((out / f"{name}.txt").resolve())}
        command = f"{orfs} NUM_CORES={cores} run RUN_SCRIPT={script} RUN_LOG_NAME_STEM=views_check_{name}"
        log = open(out / f"{name}.log", "w")
        step(f"{name}: started")
        process = subprocess.Popen(command, shell=True, env=env, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        return process, log, time.time()

    def wait_for(name, process, log, started):
        try:
            code = process.wait(timeout=max(1, timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = "time-out"
        log.close()
        results[name] = code
        step(f"{name}: ended with {code} after {time.time() - started:.0f} s")

    side_by_side = [(name, env) for name, env, parallel in steps if parallel]
    for name, env, parallel in steps:
        if not parallel:
            wait_for(name, *start(name, env, threads))
    running = []
    for name, env in side_by_side:
        running.append((name, *start(name, env, 1)))
        if len(running) == threads:
            wait_for(*running.pop(0))
    for job in running:
        wait_for(*job)
    return results


def read_result(checks, out, name, code, keys):
    path = out / f"{name}.txt"
    if code != 0 or not path.is_file():
        checks.result(False, f"{name} session", f"exit {code}, see {out / (name + '.log')}")
        return None
    lines = defaultdict(list)
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] not in keys | {"seconds"}:
            checks.result(False, f"{name} session", f"unparsed line {line!r}")
            return None
        lines[words[0]].append(words[1:])
    if "seconds" not in lines:
        checks.result(False, f"{name} session", "the result file ends early")
        return None
    return lines


def warnings_between(log, first, last):
    inside = False
    found = []
    for line in log.read_text(errors="replace").splitlines():
        if first in line:
            inside = True
        elif last in line:
            return found
        elif inside and re.search(r"\[(WARNING|ERROR)", line):
            found.append(line.strip())
    return found + ["the log never reached the end of the constraints"]


# Judge each view

def judge_physical(checks, lines, layout, netlist):
    die = layout["die"]
    scale = int(lines["dbu"][0][0]) / layout["units"]
    width, height = (die[2] - die[0]) * scale, (die[3] - die[1]) * scale
    master = lines["master"][0] if lines["master"] else ["none", "none", 0, 0]

    def microns(value):
        return value / scale / layout["units"]

    checks.result(master[1] == "BLOCK" and int(master[2]) == width and int(master[3]) == height, "LEF outline",
                  f"class {master[1]}, {microns(int(master[2])):.3f} x {microns(int(master[3])):.3f} um, "
                  f"routed die {microns(width):.3f} x {microns(height):.3f} um")

    # Compare the pins with the routed DEF
    lef = defaultdict(lambda: {"direction": None, "use": None, "shapes": Counter()})
    for name, direction, use, layer, *box in lines["pin"]:
        lef[name]["direction"] = direction
        lef[name]["use"] = use
        lef[name]["shapes"][(layer, tuple(int(value) for value in box))] += 1
    placed = {}
    for name, pin in layout["pins"].items():
        placed[name] = Counter((layer, tuple(int((value - die[index % 2]) * scale) for index, value in enumerate(box)))
                               for layer, box in pin["shapes"])
    missing = sorted(set(placed) - set(lef))
    extra = sorted(set(lef) - set(placed))
    moved = sorted(name for name in set(placed) & set(lef) if placed[name] != lef[name]["shapes"])
    turned = sorted(name for name in set(placed) & set(lef)
                    if (layout["pins"][name].get("direction") or "INOUT") != lef[name]["direction"])
    checks.result(not (missing or extra or moved or turned), "LEF pins against the routed DEF",
                  f"{len(lef)} pins; missing {missing[:5]}, extra {extra[:5]}, other shapes {moved[:5]}, "
                  f"other direction {turned[:5]}" if missing or extra or moved or turned else
                  f"{len(lef)} pins, every shape and direction as placed")

    # Count signal pins by edge and layer
    sides = Counter()
    inside = []
    for name, pin in lef.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        touched = {side for (layer, box) in pin["shapes"] for side in edge_of(box, (0, 0, width, height))}
        layers = {layer for layer, _ in pin["shapes"]}
        if len(touched) != 1:
            inside.append(name)
            continue
        sides[(touched.pop(), "/".join(sorted(layers)))] += 1
    summary = ", ".join(f"{EDGE_NAMES[side]} {layer} {count}" for (side, layer), count in sorted(sides.items()))
    checks.result(not inside, "LEF signal pins on one edge each",
                  f"not on exactly one edge: {inside[:5]}" if inside else summary)

    # Find a supply pin at both ends of every strap
    supplies = {name: pin for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {layer for pin in supplies.values() for layer, _ in pin["shapes"]}
    ends = []
    unfed = []
    for net, layer, *box in layout["stripes"]:
        if net not in supplies or layer not in supply_layers:
            continue
        x0, y0, x1, y1 = (int((value - die[index % 2]) * scale) for index, value in enumerate(box))
        if (y0, y1) != (0, height):
            continue
        south = any(shape == (layer, (x0, 0, x1, shape[1][3])) for shape in supplies[net]["shapes"])
        north = any(shape == (layer, (x0, shape[1][1], x1, height)) for shape in supplies[net]["shapes"])
        ends.append(net)
        if not (south and north):
            unfed.append(f"{net} at x {microns(x0):.3f}")
    straps = Counter(ends)
    detail = (f"{', '.join(f'{net} {count} straps' for net, count in sorted(straps.items()))} "
              f"on {'/'.join(sorted(supply_layers))}" if straps else "no supply pin or strap")
    checks.result(bool(straps) and not unfed, "LEF supply pins at the strap ends",
                  detail + (f"; without a pin at both ends: {unfed[:5]}" if unfed else ", each with a pin at both ends"))

    # Check the obstructions up to the top pin layer
    routing = [words[0] for words in lines["routing_layer"]]
    blocked = {words[0] for words in lines["obstruction"]}
    pin_layers = {layer for pin in lef.values() for layer, _ in pin["shapes"]}
    top = max((routing.index(layer) for layer in pin_layers if layer in routing), default=-1)
    open_layers = [layer for layer in routing[:top + 1] if layer not in blocked]
    above = sorted((blocked | pin_layers) & set(routing[top + 1:]))
    checks.result(top >= 0 and not open_layers and not above, "LEF obstructions",
                  f"{routing[0]} to {routing[top]} blocked" if top >= 0 and not open_layers and not above else
                  f"open below the top pin layer: {open_layers}; shapes above it: {above}")

    # Compare the netlist's ports with the abstract
    ports = {words[0]: words[1] for words in lines["port"]}
    signal = {name: pin["direction"] for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    declared = {name: direction.upper() for name, direction, _ in netlist}
    differ = sorted(name for name in set(ports) | set(signal) | set(declared)
                    if not (ports.get(name) == signal.get(name) == declared.get(name)))
    instances = int(lines["instances"][0][0])
    checks.result(not differ, "netlist against the LEF",
                  f"ports that differ: {differ[:5]}" if differ else
                  f"{len(ports)} ports as in the LEF, {instances:,} instances linked to the kit")
    return {"instances": instances, "supplies": sorted(supplies), "edges": sides}


def judge_supply(checks, lines, physical, netlist):
    ports = {words[0]: words[1] for words in lines["port"]}
    expected = {name: direction.upper() for name, direction, _ in netlist}
    expected.update({name: "INOUT" for name in physical["supplies"]})
    instances, unsupplied = int(lines["instances"][0][0]), int(lines["instances"][0][2])
    ok = ports == expected and instances == physical["instances"] and unsupplied == 0
    checks.result(ok, "netlist with supplies",
                  f"{len(ports)} ports with {', '.join(physical['supplies'])}, {instances:,} instances, "
                  f"{unsupplied} with a supply pin open")


def judge_model(checks, corner, units, pins, netlist, case_ports, clock_ports):
    declared = {name: direction for name, direction, _ in netlist}
    differ = sorted(name for name in set(declared) | set(pins)
                    if declared.get(name) != pins.get(name, {}).get("direction"))
    checks.result(not differ, f"{corner} model pins", f"differ from the netlist: {differ[:5]}" if differ else
                  f"{len(pins)} pins as in the netlist, times in {units['time_unit']}")
    no_load = sorted(name for name, pin in pins.items() if pin["direction"] == "input" and pin["capacitance"] <= 0)
    held = sorted(name for name, pin in pins.items() if not pin["arcs"])
    unexplained = sorted(set(held) - case_ports)
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    checks.result(not no_load and not unexplained and set(clocks) == clock_ports,
                  f"{corner} model arcs and capacitances",
                  f"inputs without capacitance {no_load[:5]}, pins without arcs {unexplained[:5]}, "
                  f"clock pins {clocks}" if no_load or unexplained or set(clocks) != clock_ports else
                  f"{sum(len(pin['arcs']) for pin in pins.values()):,} timing groups, every input loaded, "
                  f"clock pins {', '.join(clocks)}, no arcs only on {', '.join(held) or 'none'} "
                  f"(held by the mode's case analysis)")


def write_latency(path, latencies, scales):
    lines = [f"set_clock_latency -source {-value * scales['time']:g} [get_clocks {{{clock}}}]"
             for clock, value in sorted(latencies.items())]
    path.write_text("\n".join(lines) + "\n")


def judge_ports(checks, corner, lines, bound, related, clocks, scales, unit):
    # Judge each budget from the mean clock arrival, and show it from the clock pin too
    # A port's setup time or clock to output is what the budget and the slack leave of the period.
    slack = defaultdict(lambda: math.inf)
    for reference, delay, name, clock, value in lines["slack"]:
        clock = clock.removeprefix(OUTSIDE)
        slack[(reference, delay, name, clock)] = min(slack[(reference, delay, name, clock)], float(value))
    periods = {clock["name"]: clock["period_ns"] - clock["uncertainty_ns"][1] for clock in clocks}
    rows = {}
    unchecked = []
    for name, (entry, direction, (least, most)) in bound.items():
        if not related.get(name):
            unchecked.append(name)
        for clock in related.get(name, []):
            row = rows.setdefault((entry, direction, clock), {"budget": most, "ports": set()})
            row["ports"].add(name)
            for reference in ("mean", "pin"):
                value = slack[(reference, "max", name, clock)]
                if not math.isfinite(value):
                    unchecked.append(f"{name} from the {reference}")
                    continue
                figure = (periods[clock] - most) * scales["time"] - value
                if reference not in row or value < row[reference][0]:
                    row[reference] = (value, figure, name)
                hold = slack[(reference, "min", name, clock)]
                if math.isfinite(hold) and hold < row.get(f"{reference} hold", (math.inf,))[0]:
                    row[f"{reference} hold"] = (hold, name)
    for (entry, direction, clock), row in sorted(rows.items()):
        kind = "setup" if direction == "input" else "clock to output"
        if "mean" not in row or "pin" not in row:
            checks.result(False, f"{corner} {entry} {direction}s on {clock}", "not timed")
            continue
        value, figure, name = row["mean"]
        pin_value, pin_figure, pin_name = row["pin"]
        hold = row.get("mean hold", (math.nan, "no port"))
        checks.result(value >= 0, f"{corner} {entry} {direction}s on {clock}",
                      f"{len(row['ports'])} ports, budget {row['budget'] * scales['time']:g}, worst {kind} "
                      f"{figure:.1f} at {name}, slack {value:+.1f}; from the clock pin {pin_figure:.1f}, "
                      f"slack {pin_value:+.1f} at {pin_name}; hold slack {hold[0]:+.1f} at {hold[1]}, "
                      f"not judged ({unit})")
    checks.result(not unchecked, f"{corner} ports with a budget timed",
                  f"no arc or no slack at {unchecked[:5]}" if unchecked else f"{len(bound)} ports")
    return rows


def gds_checks(checks, path, lyt, layout):
    found = re.search(r"<layer-map>layer_map\(('[^<]*')\)</layer-map>", lyt.read_text())
    if not found:
        checks.result(False, "GDS", f"{lyt} has no layer map")
        return
    numbers = {}
    for entry in re.findall(r"'([^']*)'", found.group(1)):
        name, number = (part.strip() for part in entry.split(":"))
        numbers[name] = tuple(int(part) for part in number.split("/"))
    gds = db.Layout()
    gds.read(str(path))
    tops = gds.top_cells()
    if len(tops) != 1:
        checks.result(False, "GDS top cell", f"{len(tops)} top cells")
        return
    top = tops[0]
    die = [value / layout["units"] for value in layout["die"]]
    box = top.dbbox()
    outline = [round(value, 6) for value in (box.left, box.bottom, box.right, box.top)]
    checks.result(top.name == layout["design"] and outline == [round(value, 6) for value in die], "GDS outline",
                  f"top cell {top.name}, {outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um "
                  f"from ({outline[0]:g}, {outline[1]:g})")

    # Find each pin's label inside its shapes
    labels = defaultdict(list)
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            point = shape.text_dpos
            labels[shape.text_string].append(((info.layer, info.datatype), point.x, point.y))
    unlabelled = []
    for name, pin in layout["pins"].items():
        hit = False
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            number = numbers.get(f"{layer}.LABEL")
            for label_layer, x, y in labels.get(name, []):
                if label_layer == number and x0 <= x * layout["units"] <= x1 and y0 <= y * layout["units"] <= y1:
                    hit = True
        if not hit:
            unlabelled.append(name)
    checks.result(not unlabelled, "GDS pin labels",
                  f"without a label on their pin: {unlabelled[:5]}" if unlabelled else
                  f"{len(layout['pins'])} pins labelled in place")
    empty = Counter(inst.cell.name for inst in top.each_inst() if inst.cell.is_empty())
    step("GDS cells without shapes (black boxes): " +
         (", ".join(f"{name} x{count}" for name, count in sorted(empty.items())) or "none"))


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back and time the ports from the models.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lyt", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()
    orfs = os.environ.get("VIEWS_ORFS")
    if not orfs:
        sys.exit("views_check: ERROR: VIEWS_ORFS gives no command for the read-back sessions")
    started = time.time()
    checks = Checks()
    args.out.mkdir(parents=True, exist_ok=True)

    step(f"views in {args.views}")
    present = file_checks(checks, args.views)
    if not args.def_file.is_file():
        checks.result(False, "routed DEF", f"no {args.def_file}")
        return finish(checks, started)
    layout = parse_def(args.def_file)
    step(f"routed DEF: {len(layout['pins'])} pins, {len(layout['stripes'])} special wires")

    def have(*endings):
        return all(f"{DESIGN}{ending}" in present for ending in endings)

    netlist = netlist_ports(args.views / f"{DESIGN}.v") if have(".v") else None
    if have(".gds"):
        gds_checks(checks, args.views / f"{DESIGN}.gds", args.lyt, layout)

    # Bind the functional mode's budgets
    clocks, entries, loads = load_config(args.config)
    clock_names = {clock["name"] for clock in clocks}
    models = {}
    if netlist and have("_func.sdc"):
        write_top(netlist, args.out / "top.v")
        bound = budgets_for(netlist, entries, clock_names)
        delayed = sdc_ports(args.views / f"{DESIGN}_func.sdc", "set_(?:input|output)_delay")
        entries_matched = {entry for entry, _, _ in bound.values()}
        undelayed = sorted(set(bound) - delayed)
        for name in undelayed:
            del bound[name]
        if undelayed:
            step(f"not timed, since the functional constraints give them no delay: {', '.join(undelayed)}")
        emptied = sorted(entries_matched - {entry for entry, _, _ in bound.values()})
        checks.result(bool(bound) and not emptied, "port budgets",
                      f"{len(bound)} ports to time against {len(entries_matched)} entries of {args.config}" +
                      (f"; entries left without a timed port: {emptied}" if emptied else ""))
        load_ff = next((entry["load_ff"] for entry in loads if entry["name"] == "*"), None)
        for corner in CORNERS:
            if have(f"_{corner}.lib"):
                units, pins = parse_liberty(args.views / f"{DESIGN}_{corner}.lib")
                scales = {"time": unit_scale(units["time_unit"], "time"),
                          "cap": unit_scale(units["capacitive_load_unit"], "cap")}
                related = write_budgets(args.out / f"budgets_{corner}.tcl", clocks, bound, pins, load_ff, scales)
                models[corner] = (units, pins, scales, related)

    # Run the physical and flat timing sessions on the views that are there
    # The models count from the mean clock arrival that the flat timing finds, so they come last.
    views_env = {"VIEWS_DIR": str(args.views.resolve())}
    steps = []
    if have(".lef", ".v"):
        steps.append(("physical", {**views_env, "VIEWS_CHECK_STEP": "physical"}, False))
    if have("_pg.v"):
        steps.append(("supply", {**views_env, "VIEWS_CHECK_STEP": "supply"}, False))
    for mode in MODES:
        for corner in CORNERS:
            if have(".v", f"_{mode}.sdc", f"_{corner}.spef"):
                steps.append((f"timing_{mode}_{corner}", {**views_env, "VIEWS_CHECK_STEP": "timing",
                                                          "VIEWS_CHECK_MODE": mode, "VIEWS_CHECK_CORNER": corner},
                              True))
    codes = run_steps(steps, orfs, args.threads, args.timeout, args.out)

    flat = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"timing_{mode}_{corner}"
            if name not in codes:
                continue
            lines = read_result(checks, args.out, name, codes[name],
                                {"unannotated_loaded", "ns", "setup", "hold", "latency"})
            if not lines:
                continue
            warnings = warnings_between(args.out / f"{name}.log", "views_check: reading constraints",
                                        "views_check: constraints read")
            unannotated = int(lines["unannotated_loaded"][0][0])
            per_ns = float(lines["ns"][0][0])
            setup, hold = (float(lines[key][0][0]) / per_ns * 1000 for key in ("setup", "hold"))
            checks.result(not warnings and unannotated == 0, f"{mode} constraints and {corner} parasitics",
                          f"{len(warnings)} warnings on the constraints ({warnings[:2]}), "
                          f"{unannotated} loaded nets without parasitics" if warnings or unannotated else
                          f"read clean, every loaded net annotated, flat worst setup slack {setup:+.1f} ps, "
                          f"hold {hold:+.1f} ps")
            if mode == "func":
                flat[corner] = {clock: float(value) / per_ns for clock, value in lines["latency"]}
                step(f"{corner} mean clock arrival at the registers: " +
                     ", ".join(f"{clock} {value * 1000:.1f} ps" for clock, value in sorted(flat[corner].items())))

    steps = []
    for corner in models:
        if corner not in flat:
            checks.result(False, f"{corner} model timing", "no mean clock arrival from the flat timing")
            continue
        if have(".lef"):
            write_latency(args.out / f"latency_{corner}.tcl", flat[corner], models[corner][2])
            steps.append((f"model_{corner}", {
                **views_env, "VIEWS_CHECK_STEP": "model", "VIEWS_CHECK_CORNER": corner,
                "VIEWS_CHECK_TOP": str((args.out / "top.v").resolve()),
                "VIEWS_CHECK_BUDGETS": str((args.out / f"budgets_{corner}.tcl").resolve()),
                "VIEWS_CHECK_LATENCY": str((args.out / f"latency_{corner}.tcl").resolve())}, False))
    codes.update(run_steps(steps, orfs, args.threads, args.timeout, args.out))

    physical = None
    if "physical" in codes:
        lines = read_result(checks, args.out, "physical", codes["physical"],
                            {"dbu", "port", "instances", "routing_layer", "master", "pin", "obstruction"})
        if lines:
            physical = judge_physical(checks, lines, layout, netlist)
    if "supply" in codes and physical:
        lines = read_result(checks, args.out, "supply", codes["supply"], {"dbu", "port", "instances"})
        if lines:
            judge_supply(checks, lines, physical, netlist)

    port_rows = {}
    if models:
        case_ports = sdc_ports(args.views / f"{DESIGN}_func.sdc", "set_case_analysis")
        clock_ports = sdc_ports(args.views / f"{DESIGN}_func.sdc", "create_clock")
        for corner, (units, pins, scales, related) in models.items():
            judge_model(checks, corner, units, pins, netlist, case_ports, clock_ports)
            name = f"model_{corner}"
            lines = read_result(checks, args.out, name, codes[name], {"slack"}) if name in codes else None
            if lines:
                port_rows[corner] = judge_ports(checks, corner, lines, bound, related, clocks, scales,
                                               units["time_unit"])

    # Compare the two models' clock to output
    # A fast model with the slow corner's figures would hide hold misses at the top.
    if set(port_rows) == set(CORNERS):
        slow, fast = port_rows["slow"], port_rows["fast"]
        slower = [key for key, row in fast.items() if key[1] == "output" and key in slow
                  and "pin" in row and "pin" in slow[key] and row["pin"][1] >= slow[key]["pin"][1]]
        checks.result(not slower, "fast model faster than slow",
                      f"clock to output not below the slow model's: {slower}" if slower else
                      "worst clock to output from the clock pin below the slow model's for every output budget")
    return finish(checks, started)


def finish(checks, started):
    step(f"{checks.passed} passed, {len(checks.failed)} failed in {time.time() - started:.0f} s")
    if checks.failed:
        for line in checks.failed:
            step(f"failed: {line}")
        step("FAIL")
        return 1
    step("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"views_check: ERROR: {error!r}\nviews_check: FAIL")
