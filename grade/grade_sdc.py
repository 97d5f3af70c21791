#!/usr/bin/env python3
"""1.2 GHz constraints from the 1.1 GHz ones"""

import argparse
import re
import sys
from pathlib import Path

PERIOD = "909"
GRADE_PERIOD = "833"
ONE_PERIOD = re.compile(r"^(create_clock -name sched_clk -period |\s*set_max_delay )" + PERIOD + r"( )", re.M)


def grade_text(path):
    text = path.read_text()
    lines = text.splitlines(keepends=True)
    title = lines[0].rstrip("\n")
    if not title.startswith("# BOLAN-SCHED"):
        sys.exit(f"grade_sdc: {path} does not start with its title line")
    body = "".join(lines[1:])
    body, count = ONE_PERIOD.subn(lambda match: match.group(1) + GRADE_PERIOD + match.group(2), body)
    left = re.findall(r"^.*\b" + PERIOD + r"\b.*$", body, re.M)
    if left:
        sys.exit(f"grade_sdc: {path} still holds {PERIOD} after the edit: {left[0].strip()}")
    header = (f"{title}, 1.2 GHz grade\n"
              f"# Written by grade/grade_sdc.py from {path.as_posix()}, every one-period\n"
              f"# sched_clk figure at {GRADE_PERIOD} ps. Edit that file and run make grade-constraints.\n")
    return header + body, count


def main():
    parser = argparse.ArgumentParser(description="Write the grade's constraints.")
    parser.add_argument("--check", action="store_true", help="fail if a written file is out of date")
    args = parser.parse_args()
    stale = 0
    for mode, expected in (("func", 10), ("shift", 6)):
        source = Path(f"constraints/bolan_sched_{mode}.sdc")
        target = Path(f"constraints/bolan_sched_1g2_{mode}.sdc")
        text, count = grade_text(source)
        if count != expected:
            sys.exit(f"grade_sdc: {source} gave {count} one-period figures, expected {expected}")
        if args.check:
            if not target.exists() or target.read_text() != text:
                print(f"grade_sdc: {target} is out of date with {source}")
                stale += 1
            else:
                print(f"grade_sdc: {target} matches {source} ({count} figures at {GRADE_PERIOD} ps)")
        else:
            target.write_text(text)
            print(f"grade_sdc: wrote {target} ({count} figures at {GRADE_PERIOD} ps)")
    sys.exit(1 if stale else 0)


if __name__ == "__main__":
    main()
