#!/usr/bin/env python3
"""Withdrawn register accesses in the model"""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Check the model's rule for withdrawn accesses.")
    parser.add_argument("--model", required=True, help="folder that holds bolan_model.py")
    args = parser.parse_args()
    sys.path.insert(0, str(Path(args.model).resolve()))
    import bolan_model as bm

    failures = []

    def check(condition, text):
        print(("model_check: pass: " if condition else "model_check: FAIL: ") + text)
        if not condition:
            failures.append(text)

    # Three writes of threshold 5, each copied in cycle 2 of its own slot
    model = bm.BolanModel(1)
    first_slot = bm.ACTIVE_CYCLE // bm.SLOT + 1
    slots = [first_slot + 2 * k for k in range(3)]
    kept = model.add_access(slots[0] * bm.SLOT + 2, 0x05, 1, 0x5555)
    late = model.add_access(slots[1] * bm.SLOT + 2, 0x05, 1, 0xAAAA)
    early = model.add_access(slots[2] * bm.SLOT + 2, 0x05, 1, 0x1234)

    # Withdraw one in the cycle after its perform, the other before its slot ends
    late_perform = slots[1] * bm.SLOT + 15
    model_end = (slots[2] + 2) * bm.SLOT
    values = {}
    while model.cycle < model_end:
        if model.cycle == late.x + 1:
            model.withdraw_access(late, late_perform + 1)
        if model.cycle == early.x + 1:
            model.withdraw_access(early, early.x + 5)
        model.step(0, [0] * bm.PORTS, 0, [0] * bm.PORTS, 0)
        values[model.cycle] = model.thresholds[5]

    check(kept.performed == slots[0] * bm.SLOT + 15 and kept.acknowledged,
          "an access that is not withdrawn is performed in cycle 15 and acknowledged")
    check(late.performed == late_perform and not late.acknowledged,
          "an access withdrawn after its perform completes without an acknowledge")
    check(values[late_perform + 1] == 0xAAAA,
          "the withdrawn but performed write lands (threshold 5 reads %#x)" % values[late_perform + 1])
    check(early.performed is None and not early.acknowledged,
          "an access withdrawn before its perform is dropped")
    check(values[model_end] == 0xAAAA,
          "the dropped write leaves threshold 5 as it was (reads %#x)" % values[model_end])

    print("model_check: %d failed" % len(failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
