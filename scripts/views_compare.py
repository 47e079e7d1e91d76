#!/usr/bin/env python3
"""Cubeb-TRK model against flat port timing."""
import argparse
import csv
import sys
from collections import defaultdict

# Clock periods by mode, from the constraints; --core-period sets the core
# clock of func and capture for a level with another
PERIODS = {
    "func": {"core_clk": 8.146, "host_clk": 20.0},
    "capture": {"core_clk": 8.146, "host_clk": 20.0},
    "shift": {"core_clk": 40.0, "host_clk": 40.0},
}
CHECKS = ["setup", "hold", "output_max", "output_min"]


def read_rows(paths, reference=()):
    rows = defaultdict(dict)
    for path in list(paths) + list(reference):
        with open(path) as handle:
            for fields in csv.reader(handle, delimiter="\t"):
                if len(fields) != 8:
                    sys.exit(f"views_compare: unparsed line in {path}: {fields}")
                side, mode, corner, port, clock, check, kind, value = fields
                if path in reference:
                    side = "flat"
                rows[(mode, corner, port, clock, check)][side] = (kind, float(value))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--share", type=float, default=0.02, help="allowed share of the period")
    parser.add_argument("--reference", nargs="+", default=[],
                        help="model tables of another release, which take the place of the flat side")
    parser.add_argument("--core-period", type=float, help="core clock period of func and capture, ns")
    args = parser.parse_args()
    if args.core_period:
        for mode in ("func", "capture"):
            PERIODS[mode]["core_clk"] = args.core_period

    rows = read_rows(args.tables, args.reference)
    worst = {}
    counts = defaultdict(int)
    over = []
    unmatched = []
    for key, sides in sorted(rows.items()):
        mode, corner, port, clock, check = key
        if set(sides) != {"flat", "model"}:
            unmatched.append((key, sides))
            continue
        flat, model = sides["flat"][1], sides["model"][1]
        difference = model - flat
        limit = args.share * PERIODS[mode][clock]
        group = (mode, corner, check)
        counts[group] += 1
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, clock, flat, model, limit)
        if abs(difference) > limit:
            over.append((key, flat, model, difference, limit))

    # Print the worst difference of each check
    print(f"{'mode':8} {'corner':6} {'check':11} {'ports':>5} {'port':15} {'flat':>8} {'model':>8} {'diff':>8} {'limit':>6}")
    for mode in PERIODS:
        for corner in ("slow", "fast"):
            for check in CHECKS:
                group = (mode, corner, check)
                if group not in worst:
                    print(f"{mode:8} {corner:6} {check:11} {0:5} no port measured")
                    continue
                difference, port, clock, flat, model, limit = worst[group]
                print(f"{mode:8} {corner:6} {check:11} {counts[group]:5} {port:15} {flat:8.3f} {model:8.3f} "
                      f"{difference:+8.3f} {limit:6.3f}")

    # A path delay from a reset pin is an exception of the block, which a model has no arc for
    unexplained = 0
    for key, sides in unmatched:
        kinds = {kind for kind, _ in sides.values()}
        if set(sides) == {"flat"} and kinds == {"path_delay"}:
            print(f"not compared: {' '.join(key)}, a path delay from the pin in the block")
        else:
            print(f"FAIL  only {', '.join(sides)} has {' '.join(key)} ({', '.join(kinds)})")
            unexplained += 1
    for key, flat, model, difference, limit in over:
        print(f"OVER  {' '.join(key)}: flat {flat:.3f}, model {model:.3f}, difference {difference:+.3f} ns, limit {limit:.3f}")
    print(f"views compare: {sum(counts.values())} port checks, {len(over)} over {args.share:.0%} of the period, "
          f"{len(unmatched)} on one side only, {unexplained} of them unexplained")
    return 1 if over or unexplained or not counts else 0


if __name__ == "__main__":
    sys.exit(main())
