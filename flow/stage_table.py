#!/usr/bin/env python3
# Figures of each flow stage

import argparse
import re
import sys
from pathlib import Path

# Stage, its summary, and the logs that make up its run time
STAGES = [
    ("place", "3_place", ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized",
                          "3_5_place_dp"]),
    ("cts", "4_cts", ["4_1_cts"]),
    ("global route", "5_1_grt", ["5_1_grt"]),
    ("detailed route", "5_2_route", ["5_2_route"]),
    ("fill", None, ["5_3_fillcell"]),
    ("final", "6_final", ["6_1_fill", "6_report"]),
    ("eco", "7_eco", ["7_eco"]),
]
COLUMNS = [
    ("setup WNS (slow)", "setup WNS ss"), ("setup TNS (slow)", "setup TNS ss"),
    ("hold WNS (slow)", "hold WNS ss"), ("hold WNS (fast)", "hold WNS ff"), ("hold TNS (fast)", "hold TNS ff"),
    ("hold WNS (shift)", "hold WNS shift"),
]


def fail(message):
    sys.exit(f"stage_table: ERROR: {message}")


def read_summary(path):
    if not path.is_file():
        fail(f"no summary {path}")
    figures = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^((?:setup|hold) (?:WNS|TNS) \((?:slow|fast)(?:_shift)?\)) (-?[\d.]+) ps$", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
        found = re.match(r"^standard cells (\d+)(?:, area ([\d.]+) um2)?$", line)
        if found:
            figures["cells"] = int(found.group(1))
            if found.group(2):
                figures["area"] = float(found.group(2))
        found = re.match(r"^cell area ([\d.]+) um2$", line)
        if found:
            figures["area"] = float(found.group(1))
        found = re.match(r"^utilization ([\d.]+) %$", line)
        if found:
            figures["utilization"] = float(found.group(1))
        found = re.match(r"^limit violations: slew (\d+), capacitance (\d+), fanout (\d+)$", line)
        if found:
            figures["limits"] = sum(int(count) for count in found.groups())
    if "setup WNS (slow)" not in figures or "cells" not in figures:
        fail(f"{path} gives no setup slack or cell count")
    shift = [figures[key] for key in ("hold WNS (slow_shift)", "hold WNS (fast_shift)") if key in figures]
    if shift:
        figures["hold WNS (shift)"] = min(shift)
    return figures


def elapsed(path):
    """Seconds of the run recorded at the end of a stage log, or by the ECO script."""
    if not path.is_file():
        fail(f"no log {path}")
    text = path.read_text()
    times = re.findall(r"^Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec", text, re.M)
    if times:
        hours, minutes, seconds = times[-1]
        return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    done = re.findall(r"^eco: done in (\d+) s$", text, re.M)
    if done:
        return float(done[-1])
    fail(f"{path} records no elapsed time")


def overflow(log):
    """Overflow in tracks of the first and the last full global route of the stage.

    Only a full route prints the congestion table, so no repair may follow the last one.
    """
    text = log.read_text()
    table = re.compile(r"GRT-0096\] Final congestion report:.*?^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)",
                       re.M | re.S)
    found = list(table.finditer(text))
    if not found:
        fail(f"{log} has no congestion table of a full global route")
    after = text[found[-1].end():]
    if re.search(r"^(repair_design|repair_timing|detailed_placement)\b", after, re.M):
        fail(f"{log} changes cells after its last full global route, whose overflow then no longer holds")
    return int(found[0].group(1)), int(found[-1].group(1))


def router_violations(path):
    if not path.is_file():
        fail(f"no router violation report {path}")
    return len(re.findall(r"^violation type:", path.read_text(), re.M))


def minutes(seconds):
    return f"{seconds / 60:.1f}"


# The global router can end with a few single edges one track over the capacity left
# after the detailed router's reserve, where the raw tracks are still free. Detailed
# routing cleared every such case, so that much may pass; more, or two tracks on one
# edge, stops the flow.
MAX_OVERFLOW = 5


def edge_overflows(report):
    if not report.is_file():
        fail(f"no congestion report {report}")
    text = report.read_text()
    found = [int(value) for value in re.findall(r"^\s*comment: capacity:\d+ usage:\d+ congestion:(\d+)$", text, re.M)]
    if len(found) != len(re.findall(r"^violation type:", text, re.M)):
        fail(f"{report} has a violation without a congestion figure")
    return found


def check_overflow(log, report):
    first, last = overflow(log)
    print(f"stage_table: global routing overflow {first} tracks after the first route, {last} after the last")
    if not last:
        print("stage_table: pass, no overflow")
        return
    edges = edge_overflows(report)
    if sum(edges) != last:
        fail(f"the congestion report gives {sum(edges)} tracks over, the log {last}")
    print(f"stage_table: {len(edges)} edges over, by at most {max(edges)} tracks")
    if last > MAX_OVERFLOW or max(edges) > 1:
        sys.exit(f"stage_table: FAIL, global routing left an overflow of {last} tracks")
    print(f"stage_table: pass, {last} single-track edges over, at most {MAX_OVERFLOW} allowed")


def main():
    parser = argparse.ArgumentParser(description="Collect the figures of each stage into one table.")
    parser.add_argument("--reports", type=Path)
    parser.add_argument("--logs", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--overflow", type=Path, help="only check the overflow in this global routing log")
    parser.add_argument("--congestion", type=Path, help="the congestion report of that route")
    args = parser.parse_args()

    if args.overflow:
        if not args.congestion:
            parser.error("--overflow needs --congestion")
        check_overflow(args.overflow, args.congestion)
        return
    if not (args.reports and args.logs and args.out):
        parser.error("--reports, --logs and --out are needed for the table")

    header = ["stage"] + [label for _, label in COLUMNS] + ["limits", "cells", "area um2", "util %", "overflow",
                                                          "DRC", "minutes"]
    rows = []
    total = 0.0
    for name, summary, logs in STAGES:
        seconds = sum(elapsed(args.logs / f"{log}.log") for log in logs)
        total += seconds
        row = {"stage": name, "minutes": minutes(seconds)}
        if summary:
            figures = read_summary(args.reports / f"{summary}_summary.rpt")
            for key, label in COLUMNS:
                row[label] = f"{figures[key]:.1f}" if key in figures else "-"
            row["limits"] = str(figures["limits"]) if "limits" in figures else "-"
            row["cells"] = str(figures["cells"])
            row["area um2"] = f"{figures['area']:.0f}" if "area" in figures else "-"
            row["util %"] = f"{figures['utilization']:.1f}" if "utilization" in figures else "-"
        if summary == "5_1_grt":
            first, last = overflow(args.logs / "5_1_grt.log")
            row["overflow"] = f"{first} / {last}"
        if summary == "5_2_route":
            row["DRC"] = str(router_violations(args.reports / "5_route_drc.rpt"))
        if summary == "7_eco" and "nothing to fix" not in (args.logs / "7_eco.log").read_text():
            row["DRC"] = str(router_violations(args.reports / "7_eco_drc.rpt"))
        rows.append(row)
    rows.append({"stage": "total", "minutes": minutes(total)})

    widths = [max(len(column), *(len(row.get(column, "-")) for row in rows)) for column in header]
    lines = ["  ".join(column.rjust(width) for column, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(row.get(column, "-").rjust(width) for column, width in zip(header, widths)))
    text = "\n".join(lines) + "\n"
    text += ("\nSlacks in ps, in the functional mode; hold WNS shift is the worst of the shift mode.\n"
             "Limits: slew, capacitance and fanout violations. Overflow in tracks, after the first and the\n"
             "last full global route of the stage.\n")
    args.out.write_text(text)
    print(text, end="")
    print(f"stage_table: wrote {args.out}")


if __name__ == "__main__":
    main()
