#!/usr/bin/env python3
"""Cells and cell area of a synthesized netlist by top-level unit.

Registers, clock gates and macros keep their hierarchical names through flat
synthesis, so they name their unit. Every other cell is given to the unit of
the registers that it feeds: a breadth-first walk back from each register,
clock gate, macro and output port through the logic that drives it, one level
at a time for all of them together, so that a cell shared by several units
goes to the one that reaches it first (ties to the unit named first below).
Cell area comes from the Liberty files given.

With --detail N it also lists the N largest groups of cells by the register,
clock gate or macro that they feed, named without bit and loop indices.

usage: unit_cells.py --netlist NET.v --liberty-dir DIR [--label TEXT] [--json OUT]
                     [--detail N]
"""
import argparse, glob, gzip, json, re, sys
from collections import defaultdict

UNITS = [
    ("g_array", "Wavefront arrays"),
    ("g_ingress", "Ingress units (32)"),
    ("u_merge", "Merge"),
    ("u_prepare", "Prepare"),
    ("u_diag_sum", "Diagonal sums"),
    ("u_weights", "Live weights"),
    ("u_csr", "Register file and port"),
]
OTHER = "Top, slot timer, synchronizers"
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def unit_of(name):
    head = re.sub(r"\[\d+\]$", "", name.lstrip("\\").split(".")[0])
    for key, label in UNITS:
        if head == key:
            return label
    if head.startswith("u_csr"):
        return "Register file and port"
    return None


def group_of(name):
    """Instance name without bit or loop indices and the synthesis suffix"""
    base = name.lstrip("\\").split("$")[0]
    base = re.sub(r"\[\d+\]", "", base)
    return re.sub(r"\.u_icg$", "", base)


def cell_areas(lib_dir):
    areas = {}
    files = glob.glob(lib_dir + "/*.lib") + glob.glob(lib_dir + "/*.lib.gz")
    if not files:
        sys.exit("unit_cells: no Liberty files in %s" % lib_dir)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as f:
            cell = None
            for line in f:
                m = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if m:
                    cell = m.group(1)
                    continue
                m = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if m and cell and cell not in areas:
                    areas[cell] = float(m.group(1))
    return areas


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--liberty-dir", required=True)
    ap.add_argument("--label", default="")
    ap.add_argument("--json")
    ap.add_argument("--detail", type=int, default=0)
    args = ap.parse_args()

    text = open(args.netlist).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    outputs = set()
    for m in re.finditer(r"\boutput\s+(\[[^\]]*\]\s*)?([^;]+);", body):
        for n in m.group(2).split(","):
            outputs.add(n.strip())
    inst_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    cells = []
    driver = {}
    for m in inst_re.finditer(body):
        ref, name, pins = m.group(1), m.group(2), m.group(3)
        if ref in ("module", "input", "output", "wire", "assign"):
            continue
        ins, outs = [], []
        for p, net in pin_re.findall(pins):
            if not net:
                continue
            (outs if p in OUTPUT_PINS or ref.startswith("fakeram") and p.startswith("rd_out") else ins).append(net)
        idx = len(cells)
        cells.append((ref, name, ins))
        for net in outs:
            driver[net.split("[")[0] if False else net] = idx
    if not cells:
        sys.exit("unit_cells: no cells read from %s" % args.netlist)

    owner = [None] * len(cells)
    group = [None] * len(cells)
    order = {label: k for k, (_, label) in enumerate(UNITS)}
    frontier = []
    for k, (ref, name, ins) in enumerate(cells):
        seq = ref.startswith(("DFF", "SDF", "ICG", "DLL", "fakeram"))
        u = unit_of(name)
        if seq or u:
            group[k] = group_of(name)
        if seq:
            owner[k] = u or OTHER
            frontier.append(k)
        elif u:
            owner[k] = u
            frontier.append(k)
    # output ports belong to the unit that drives them, found by the walk itself
    while frontier:
        claims = {}
        for k in frontier:
            for net in cells[k][2]:
                d = driver.get(net)
                if d is None or owner[d] is not None:
                    continue
                u = owner[k]
                if d not in claims or order.get(u, 99) < order.get(claims[d][0], 99):
                    claims[d] = (u, group[k])
        for d, (u, g) in claims.items():
            owner[d] = u
            group[d] = g
        frontier = sorted(claims)
    areas = cell_areas(args.liberty_dir)
    count = defaultdict(int)
    area = defaultdict(float)
    regs = defaultdict(int)
    missing = set()
    for k, (ref, name, ins) in enumerate(cells):
        u = owner[k] or OTHER
        count[u] += 1
        if ref not in areas:
            missing.add(ref)
        area[u] += areas.get(ref, 0.0)
        if ref.startswith(("DFF", "SDF")):
            regs[u] += 1
    if missing:
        sys.exit("unit_cells: no Liberty area for %s" % ", ".join(sorted(missing)))
    labels = [l for _, l in UNITS] + [OTHER]
    print("Unit                            Cells    Registers  Area um2   %s" % args.label)
    for l in labels:
        print("%-30s %8d %10d %10.1f" % (l, count[l], regs[l], area[l]))
    print("%-30s %8d %10d %10.1f" % ("Total", sum(count.values()), sum(regs.values()), sum(area.values())))
    if args.detail:
        gcount = defaultdict(int)
        for k in range(len(cells)):
            gcount[group[k] or "(not reached)"] += 1
        print("Largest groups by the register they feed")
        for g, n in sorted(gcount.items(), key=lambda x: -x[1])[:args.detail]:
            print("%-60s %8d" % (g, n))
    if args.json:
        json.dump({l: {"cells": count[l], "registers": regs[l], "area": round(area[l], 1)} for l in labels},
                  open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
