#!/usr/bin/env python3
"""Cubeb-TRK power of two layouts side by side, by group and by the units of
their registers, from the files that scripts/power_split.py writes with --json
for each. Both should come from the same sign-off version and workload."""

import argparse
import json


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), line]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(line)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before = json.load(open(arguments.before))
    after = json.load(open(arguments.after))
    a, b = before["label"], after["label"]

    rows = []
    for group in before["groups"]:
        n0, mw0 = before["groups"][group]
        n1, mw1 = after["groups"].get(group, (0, 0.0))
        rows.append([group, n0, f"{mw0:.3f}", n1, f"{mw1:.3f}", f"{mw1 - mw0:+.3f}"])
    rows.append(["total", "", f"{before['total_mw']:.3f}", "", f"{after['total_mw']:.3f}",
                 f"{after['total_mw'] - before['total_mw']:+.3f}"])
    print("By group\n")
    print(table(["group", f"{a} instances", f"{a} mW", f"{b} instances", f"{b} mW", "change mW"], rows))

    rows = []
    units = sorted(set(before["register_units"]) | set(after["register_units"]),
                   key=lambda u: -before["register_units"].get(u, 0.0))
    for unit in units:
        mw0 = before["register_units"].get(unit, 0.0)
        mw1 = after["register_units"].get(unit, 0.0)
        rows.append([unit, f"{mw0:.3f}", f"{mw1:.3f}", f"{mw1 - mw0:+.3f}"])
    print("Registers by unit\n")
    print(table(["unit", f"{a} mW", f"{b} mW", "change mW"], rows))


if __name__ == "__main__":
    main()
