#!/usr/bin/env python3
"""Merge choices of the reference model in each bench case at a given array count

For every slot with pass results it counts the slots in which the arrays'
matchings differ, in which an array other than the first is issued, and in
which the weights tie while the matchings differ.

usage: choice_stats.py --arrays N [NAME...]
"""
import argparse, collections, os, sys, tempfile

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "tests", "cases"))
sys.path.insert(0, os.path.join(root, "model"))
import generate
import bolan_model

stats = collections.Counter()
model_choose = bolan_model.BolanModel.choose


# Count each choice, then make it as the model does
def counting_choose(self):
    if self.merge_results:
        weights = self.merge_weight
        results = [set(r) for r in self.merge_results]
        stats["slots"] += 1
        if any(r != results[0] for r in results):
            stats["matchings differ"] += 1
            if all(w == weights[0] for w in weights):
                stats["equal weights"] += 1
        if max(weights) > weights[0]:
            stats["another array issued"] += 1
    return model_choose(self)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--arrays", type=int, required=True)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    if args.arrays < 2:
        sys.exit("choice_stats.py: the merge chooses only with two arrays or more")
    bolan_model.BolanModel.choose = counting_choose
    names = args.names or [r[0] for r in generate.RUNS]
    print("%-14s %6s %16s %20s %14s" % ("case", "slots", "matchings differ",
                                       "another array issued", "equal weights"))
    with tempfile.TemporaryDirectory() as out:
        for name, seed, _ in generate.RUNS:
            if name not in names:
                continue
            stats.clear()
            ok, lines = generate.generate(name, seed, out, args.arrays)
            if not ok:
                sys.exit("\n".join(lines))
            print("%-14s %6d %16d %20d %14d" % (
                "%s_%d" % (name, seed) if name == "random" else name, stats["slots"],
                stats["matchings differ"], stats["another array issued"], stats["equal weights"]))


if __name__ == "__main__":
    main()
