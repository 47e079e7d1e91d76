#!/usr/bin/env python3
# Feed points of the static drop check

import re
import sys

# The chip's TopMetal2 straps of each rail are taken as 300 um apart, the two
# rails offset by half of that, so the block is fed only where they would cross.
CHIP_PITCH = 300.0
FIRST_CROSSING = {"VDD": 150.0, "VSS": 300.0}


def read_straps(def_path):
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net in straps:
                x, y_low, _, y_high = (int(value) / 1000 for value in match.groups())
                straps[net].append((x, y_low, y_high))
    return straps


def main():
    def_path, out_path = sys.argv[1], sys.argv[2]
    straps = read_straps(def_path)

    # Place the points along each strap
    lines = ["# Feed points of the static drop check, written by scripts/power_sources.py",
             "# from the routed DEF; do not edit by hand",
             "",
             "[power.sources]"]
    for net in ("VDD", "VSS"):
        if not straps[net]:
            sys.exit("no TopMetal1 straps of %s in %s" % (net, def_path))
        points = []
        for x, y_low, y_high in sorted(straps[net]):
            y = y_low + FIRST_CROSSING[net]
            while y < y_high:
                points.append('["TopMetal1", %.2f, %.2f]' % (x, y))
                y += CHIP_PITCH
        lines.append("%s = [" % net)
        lines += ["  %s," % point for point in points]
        lines.append("]")
        print("%s: %d straps, %d feed points" % (net, len(straps[net]), len(points)))
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
