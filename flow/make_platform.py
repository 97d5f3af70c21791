#!/usr/bin/env python3
# ASAP7 platform trimmed to M7

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

REMOVED_LAYERS = ["M8", "M9", "V7", "V8"]
# The pad layer and its cut sit on top of M9, so they leave with it.
DEPENDENT_LAYERS = ["V9", "Pad"]
GONE = REMOVED_LAYERS + DEPENDENT_LAYERS
GONE_WORD = re.compile(r"\b(" + "|".join(GONE) + r")\b")
TOP_LAYER = "M7"

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
LINKED = ["lib", "gds", "verilog", "yoSys", "drc", "ram", "fakeram.cfg",
          "liberty_suppressions.tcl", "constraints.sdc", "rcx_patterns.rules",
          "openRoad/tapcell.tcl", "openRoad/pdn"]


def fail(message):
    sys.exit(f"make_platform: ERROR: {message}")


def step(message):
    print(f"make_platform: {message}", flush=True)


def lef_blocks(text):
    """Split a LEF into (kind, name, text) pieces; plain text has kind None."""
    pieces = []
    opener = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)", re.M)
    position = 0
    for match in opener.finditer(text):
        if match.start() < position:
            continue
        kind, name = match.group(1), match.group(2)
        closer = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$", re.M)
        end = closer.search(text, match.end())
        if not end:
            fail(f"{kind} {name} in the technology LEF has no END line")
        pieces.append((None, None, text[position:match.start()]))
        pieces.append((kind, name, text[match.start():end.end()]))
        position = end.end()
    pieces.append((None, None, text[position:]))
    return pieces


def trim_tech_lef(source, target):
    text = source.read_text()
    pieces = lef_blocks(text)
    layers = [name for kind, name, _ in pieces if kind == "LAYER"]

    # refuse a kit whose stack is not the one expected
    for name in GONE + [TOP_LAYER]:
        if name not in layers:
            fail(f"layer {name} not found in {source}")
    if layers.index(TOP_LAYER) > min(layers.index(name) for name in GONE):
        fail(f"{TOP_LAYER} is not below {', '.join(GONE)} in {source}")

    kept, dropped = [], []
    for kind, name, body in pieces:
        if kind == "LAYER" and name in GONE:
            dropped.append(f"LAYER {name}")
        elif kind in ("VIA", "VIARULE") and GONE_WORD.search(body.split("\n", 1)[1]):
            dropped.append(f"{kind} {name}")
        else:
            kept.append(body)
    trimmed = "".join(kept)
    trimmed = re.sub(r"\n{3,}", "\n\n", trimmed)

    leftover = [line for line in trimmed.splitlines()
                if GONE_WORD.search(line.split("#", 1)[0])]
    if leftover:
        fail("the trimmed LEF still names a removed layer: " + leftover[0].strip())
    target.write_text(trimmed)
    step(f"technology LEF: dropped {', '.join(dropped)}")
    return layers


def trim_lines(source, target, pattern):
    """Drop the lines of a Tcl file that name a removed layer; refuse if none did."""
    lines = source.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not pattern.search(line)]
    if len(kept) == len(lines):
        fail(f"no line of {source} names a removed layer; the kit has changed")
    target.write_text("".join(kept))
    step(f"{target.name}: dropped {len(lines) - len(kept)} lines")


def trim_lyt(source, target, tech_lef):
    text = source.read_text()

    # layer map of the LEF/DEF reader
    def drop_entries(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        kept = [entry for entry in entries
                if not GONE_WORD.search(entry.split(":")[0])]
        if len(kept) == len(entries):
            fail("the KLayout layer map names no removed layer")
        return "<layer-map>layer_map(" + ";".join(kept) + ")</layer-map>"
    text, count = re.subn(r"<layer-map>layer_map\(('[^<]*')\)</layer-map>", drop_entries, text)
    if count != 1:
        fail(f"expected one LEF/DEF layer map in {source}, found {count}")

    # connectivity and symbols
    before = text.count("\n")
    text = "\n".join(line for line in text.split("\n")
                     if not (("<connection>" in line or "<symbols>" in line)
                             and GONE_WORD.search(line)))
    if text.count("\n") == before:
        fail(f"no connection in {source} names a removed layer")

    # LEF files, absolute so that any run folder finds them
    text, count = re.subn(r"<lef-files>[^<]*</lef-files>",
                          f"<lef-files>{tech_lef}</lef-files>", text)
    if count != 1:
        fail(f"expected one lef-files entry in {source}, found {count}")
    text = re.sub(r"<base-path>[^<]*</base-path>",
                  f"<base-path>{target.parent}</base-path>", text)
    if GONE_WORD.search(text):
        fail(f"{target.name} still names a removed layer")
    target.write_text(text)
    step(f"{target.name}: layer map, connectivity and LEF path rewritten")


def trim_lyp(source, target, numbers):
    text = source.read_text()
    blocks = re.split(r"(?= <properties>)", text)
    kept = []
    dropped = 0
    for block in blocks:
        found = re.search(r"<source>(\d+)/\d+@", block)
        if found and int(found.group(1)) in numbers:
            dropped += 1
            block = block[block.index("</properties>") + len("</properties>\n"):]
        kept.append(block)
    if not dropped:
        fail(f"no layer of {source} is a removed one")
    target.write_text("".join(kept))
    step(f"{target.name}: dropped {dropped} layer views")


def write_config(source, target):
    text = source.read_text()
    if GONE_WORD.search(text):
        fail(f"{source} names a removed layer")
    found = re.search(r"^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
    if not found:
        fail(f"{source} sets no MAX_ROUTING_LAYER")
    text = text.replace(found.group(0), f"export MAX_ROUTING_LAYER       = {TOP_LAYER}")
    target.write_text(text)
    step(f"config.mk: MAX_ROUTING_LAYER = {TOP_LAYER}")


def check_tree(root):
    for path in sorted(root.rglob("*")):
        if path.is_symlink() or path.is_dir():
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if GONE_WORD.search(line.split("#", 1)[0]):
                fail(f"{path}:{number} names a removed layer: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 platform without M8 and M9.")
    parser.add_argument("--kit", default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    kit = args.kit.resolve()
    out = args.out.resolve()
    if not (kit / TECH_LEF).is_file():
        fail(f"no technology LEF at {kit / TECH_LEF}")

    # start from an empty folder
    if out.exists():
        shutil.rmtree(out)
    (out / "lef").mkdir(parents=True)
    (out / "openRoad").mkdir()
    (out / "KLayout").mkdir()
    step(f"writing {out} from {kit}")

    # unchanged parts of the kit
    for name in LINKED:
        if not (kit / name).exists():
            fail(f"{kit / name} is missing")
        (out / name).symlink_to(kit / name)
    for lef in sorted((kit / "lef").glob("*.lef")):
        if lef.name != Path(TECH_LEF).name:
            if GONE_WORD.search(lef.read_text()):
                fail(f"{lef} names a removed layer")
            (out / "lef" / lef.name).symlink_to(lef)

    # trimmed parts
    trim_tech_lef(kit / TECH_LEF, out / TECH_LEF)
    layer_line = re.compile(r"^\s*(make_tracks|set_layer_rc)\b.*\b(" + "|".join(GONE) + r")\b")
    trim_lines(kit / "openRoad/make_tracks.tcl", out / "openRoad/make_tracks.tcl", layer_line)
    trim_lines(kit / "setRC.tcl", out / "setRC.tcl", layer_line)
    shutil.copy(kit / "fastroute.tcl", out / "fastroute.tcl")
    trim_lyt(kit / "KLayout/asap7.lyt", out / "KLayout/asap7.lyt", out / TECH_LEF)
    trim_lyp(kit / "KLayout/asap7.lyp", out / "KLayout/asap7.lyp", {75, 80, 85, 90, 95, 96})
    write_config(kit / "config.mk", out / "config.mk")

    # nothing written may name a removed layer
    check_tree(out)
    step("done")


if __name__ == "__main__":
    main()
