#!/usr/bin/env python3
"""Cubeb-TRK pin order of a layout"""

import argparse
import hashlib
import re
import sys


def read_pins(def_path):
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("pin_order: no PINS section in " + def_path)
    edges = {"west": [], "east": [], "south": [], "north": []}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            sys.exit("pin_order: pin %s has no placement" % name.group(1))
        x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
        if x - die[0] < 1.0:
            edges["west"].append((y, name.group(1)))
        elif die[2] - x < 1.0:
            edges["east"].append((y, name.group(1)))
        elif y - die[1] < 1.0:
            edges["south"].append((x, name.group(1)))
        elif die[3] - y < 1.0:
            edges["north"].append((x, name.group(1)))
        else:
            sys.exit("pin_order: pin %s is not on an edge" % name.group(1))
    return {edge: [name.replace("\\", "") for _, name in sorted(pins)] for edge, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser(description="Write each signal pin's edge and its place in the order "
                                     "along that edge (south to north, west to east).")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    digest = hashlib.md5(open(arguments.def_file, "rb").read()).hexdigest()
    edges = read_pins(arguments.def_file)
    print("# Pin order of release 1.0, written by scripts/pin_order.py from its final DEF")
    print("# (md5 %s); do not edit by hand" % digest)
    for edge, names in edges.items():
        for index, name in enumerate(names):
            print("%s %d %s" % (edge, index, name))


if __name__ == "__main__":
    main()
