#!/usr/bin/env python3
"""Scan chains of a placed or routed netlist"""

import argparse
import re
import sys

CHAINS = 16
FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
HIGH_LATCH = re.compile(r"^DHL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^ICG")

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def parse_models(paths):
    """Output pins of every cell, from the cell models' port declarations"""
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for module in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b(?:\s+reg)?(?:\s*\[[^\]]*\])?\s*([^;]*);", module.group(2)):
                pins.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[module.group(1)] = pins
    return outputs


def parse_netlist(path, top, outputs):
    with open(path) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        sys.exit(f"scan_chains: no module {top} in {path}")
    body = module.group(2)

    drivers = {}
    loads = {}
    cells = {}
    for statement in STATEMENT.finditer(body):
        cell, name, pins = statement.group(1), statement.group(2).strip(), statement.group(3)
        if cell in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        if cell not in outputs:
            sys.exit(f"scan_chains: cell {cell} of {name} has no model")
        connections = {}
        for pin in PIN.finditer(pins):
            net = pin.group(2).strip()
            if not net:
                continue
            connections[pin.group(1)] = net
            if pin.group(1) in outputs[cell]:
                if net in drivers:
                    sys.exit(f"scan_chains: net {net} has two drivers")
                drivers[net] = (name, pin.group(1))
            else:
                loads.setdefault(net, []).append((name, pin.group(1)))
        cells[name] = (cell, connections)

    # An assign of one net to another counts as a buffer
    for index, assign in enumerate(re.finditer(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", body, re.M)):
        name = f"assign {index}"
        target, source = assign.group(1).strip(), assign.group(2).strip()
        if target in drivers:
            sys.exit(f"scan_chains: net {target} has two drivers")
        drivers[target] = (name, "Y")
        loads.setdefault(source, []).append((name, "A"))
        cells[name] = ("BUF_ASSIGN", {"A": source, "Y": target})
    return cells, drivers, loads


def read_report(path):
    lengths = {}
    latches = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "length", "latches"]:
        sys.exit(f"scan_chains: {path} has no header line")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]):
            sys.exit(f"scan_chains: cannot read the line '{line}' of {path}")
        lengths[int(fields[0])] = int(fields[1])
        latches[int(fields[0])] = int(fields[2])
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths, latches


class Tracer:
    def __init__(self, cells, drivers, loads):
        self.cells = cells
        self.drivers = drivers
        self.loads = loads

    def clock_root(self, net):
        """Port and inversions behind a clock pin, through buffers, inverters and clock gates"""
        inversions = 0
        for _ in range(64):
            if net in ("sched_clk", "cfg_clk"):
                return net, inversions
            if net not in self.drivers:
                return None, inversions
            name, _pin = self.drivers[net]
            cell, connections = self.cells[name]
            if BUFFER.match(cell):
                net = connections["A"]
            elif INVERTER.match(cell):
                net = connections["A"]
                inversions += 1
            elif GATE.match(cell):
                net = connections["CLK"]
            else:
                return None, inversions
        return None, inversions

    def next_stage(self, net, chain):
        """The scan input, latch or scan output that a net reaches through buffers and inverters"""
        found = []
        pending = [(net, 0, [])]
        while pending:
            current, inversions, path = pending.pop()
            if current is not None and current.startswith("scan_out["):
                found.append(("port", current, inversions, path))
            for name, pin in self.loads.get(current, []):
                cell, connections = self.cells[name]
                if FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions, path))
                elif (LATCH.match(cell) or HIGH_LATCH.match(cell)) and pin == "D":
                    found.append(("latch", name, inversions, path))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((connections.get("Y"), inversions, path + [name]))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((connections.get("Y"), inversions + 1, path + [name]))
        return found

    def chain(self, index):
        flops = []
        latches = []
        inversions = 0
        clocks = {}
        net = f"scan_in[{index}]"
        seen = set()
        while True:
            found = self.next_stage(net, index)
            if len(found) != 1:
                where = "scan_in" if not flops else flops[-1]
                targets = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
                return None, f"chain {index}: after {where} the scan path reaches {targets}"
            kind, name, path_inversions, _ = found[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return None, f"chain {index}: ends at {name} after {len(flops)} flops"
                break
            if name in seen:
                return None, f"chain {index}: loops at {name}"
            seen.add(name)
            cell, connections = self.cells[name]
            root, clock_inversions = self.clock_root(connections.get("CLK"))
            if root is None:
                return None, f"chain {index}: the clock of {name} reaches no clock port"
            if kind == "flop":
                if clock_inversions % 2:
                    return None, f"chain {index}: {name} takes the falling edge of {root}"
                flops.append(name)
                clocks[root] = clocks.get(root, 0) + 1
                inversions += 1
                net = connections.get("QN")
            else:
                # A latch open in the low phase passes the last flop's bit before the next rising edge
                open_low = bool(LATCH.match(cell)) != bool(clock_inversions % 2)
                latches.append((name, cell, root, open_low))
                net = connections.get("Q")
        return {"flops": flops, "latches": latches, "inversions": inversions % 2, "clocks": clocks}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="bolan_sched")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    outputs = parse_models(args.models)
    print(f"scan_chains: {len(outputs)} cell models")
    cells, drivers, loads = parse_netlist(args.netlist, args.top, outputs)
    print(f"scan_chains: {len(cells)} instances in {args.netlist}")
    report_lengths, report_latches = read_report(args.report)

    tracer = Tracer(cells, drivers, loads)
    errors = []
    inverting = []
    stitched = set()
    for index in range(CHAINS):
        chain, error = tracer.chain(index)
        if error:
            errors.append(error)
            inverting.append(report_lengths[index] % 2)
            continue
        length = len(chain["flops"])
        stitched.update(chain["flops"])
        inverting.append(chain["inversions"])
        clocks = ", ".join(f"{count} on {root}" for root, count in sorted(chain["clocks"].items()))
        latch_text = "".join(
            f", latch {name} ({cell} on {root}, open while it is {'low' if low else 'high'})"
            for name, cell, root, low in chain["latches"])
        print(f"scan_chains: chain {index}: {length} flops ({clocks}), "
              f"{'inverting' if chain['inversions'] else 'not inverting'}{latch_text}")
        if length != report_lengths[index]:
            errors.append(f"chain {index}: {length} flops in the netlist, {report_lengths[index]} in the report")
        if len(chain["latches"]) != report_latches[index]:
            errors.append(f"chain {index}: {len(chain['latches'])} latches in the netlist, "
                          f"{report_latches[index]} in the report")
        for name, _cell, _root, low in chain["latches"]:
            if not low:
                errors.append(f"chain {index}: {name} is open while its clock is high, so it gives the next flop no hold margin")

    scan_flops = {name for name, (cell, _) in cells.items() if FLOP.match(cell)}
    missing = scan_flops - stitched
    if not errors and missing:
        errors.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(stitched)} in the traced chains")

    # Lengths from the report, inversions from the netlist
    with open(args.header, "w") as header:
        header.write("localparam int CHAINS = %d;\n" % CHAINS)
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n"
                     % ", ".join(str(report_lengths[index]) for index in range(CHAINS)))
        header.write("localparam bit CHAIN_INVERT [CHAINS] = '{%s};\n"
                     % ", ".join(str(value) for value in inverting))
    print(f"scan_chains: wrote {args.header}")

    for error in errors:
        print(f"scan_chains: {error}")
    if errors:
        print("SCAN CHAINS FAIL")
        sys.exit(1)
    print("SCAN CHAINS PASS")


if __name__ == "__main__":
    main()
