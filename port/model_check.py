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

    # A read raised at once after a write withdrawn in the cycle after its perform
    model = bm.BolanModel(1)
    slot = bm.ACTIVE_CYCLE // bm.SLOT + 1
    written = model.add_access(slot * bm.SLOT + 14, 0x05, 1, 0x1100)
    seen = slot * bm.SLOT + 19
    while model.cycle < written.x + 1:
        model.step(0, [0] * bm.PORTS, 0, [0] * bm.PORTS, 0)
    model.withdraw_access(written, seen)
    try:
        model.add_access(seen + 6, 0x05, 0, 0)
        early = None
    except bm.ModelError as error:
        early = str(error)
    check(early is not None, "a read copied 6 cycles after the withdrawal is refused (%s)" % early)
    let_go = getattr(bm, "LET_GO_CYCLES", None)
    check(let_go is not None, "the model gives the fewest cycles from a withdrawal to the next copy")
    if let_go is None:
        print("model_check: %d failed" % len(failures))
        sys.exit(1)
    # The port waits three cfg_clk periods, 16.5 cycles at 1.1 GHz
    fewest = int(3 * 5.0 / 0.909)
    check(let_go == fewest, "the fewest cycles are %d (model gives %d)" % (fewest, let_go))
    try:
        model.add_access(seen + fewest - 1, 0x05, 0, 0)
        late_refused = None
    except bm.ModelError as error:
        late_refused = str(error)
    check(late_refused is not None,
          "a read copied %d cycles after the withdrawal is refused (%s)" % (fewest - 1, late_refused))
    follower = model.add_access(seen + let_go, 0x05, 0, 0)
    while model.cycle < (slot + 3) * bm.SLOT:
        model.step(0, [0] * bm.PORTS, 0, [0] * bm.PORTS, 0)
    check(written.performed == slot * bm.SLOT + 15 and not written.acknowledged,
          "the write withdrawn in the cycle after its perform lands without an acknowledge")
    check(follower.acknowledged and follower.rdata == 0x1100,
          "the read copied %d cycles after the withdrawal gets its own data (%s)"
          % (let_go, None if follower.rdata is None else "%#x" % follower.rdata))

    print("model_check: %d failed" % len(failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
