#!/usr/bin/env python3
"""Cubeb-TRK outline."""

import argparse
import math
import re
import sys

# Scan twins, as the floorplan swaps them
TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
ASPECT = 1.4
UTILISATION = 0.53
SITE = (0.48, 3.78)
MARGIN = (10.08, 11.34)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_instances(path):
    masters = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(path).read(), re.M):
        master = match.group(1)
        if master != "module":
            masters[master] = masters.get(master, 0) + 1
    return masters


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    # Sum the cells with scan flops, and the macros
    sizes = read_sizes(args.lef)
    print(f"Reading {args.netlist}")
    cells = 0
    cell_area = 0.0
    flops = 0
    macro_area = 0.0
    macros = 0
    for master, count in read_instances(args.netlist).items():
        if master not in sizes:
            sys.exit(f"FAIL  no LEF size for {master}")
        if master in TWINS:
            flops += count
            master = TWINS[master]
        width, height = sizes[master]
        if master.startswith("RM_"):
            macros += count
            macro_area += count * width * height
        else:
            cells += count
            cell_area += count * width * height
    if macros != 8:
        sys.exit(f"FAIL  expected eight macros, found {macros}")

    # Size the core for the starting utilisation, then snap it to sites and rows
    needed = (cell_area + macro_area) / UTILISATION
    core_width = up(math.sqrt(needed * ASPECT), SITE[0])
    core_height = up(core_width / ASPECT, SITE[1])
    die_width = core_width + 2 * MARGIN[0]
    die_height = core_height + 2 * MARGIN[1]
    utilisation = (cell_area + macro_area) / (core_width * core_height)

    print(f"cells {cells} ({flops} scan flops), area {cell_area:,.1f} um2")
    print(f"macros {macros}, area {macro_area:,.1f} um2")
    print(f"core area needed at {UTILISATION:.0%}: {needed:,.0f} um2")
    print(f"core {core_width:.2f} x {core_height:.2f} um, {core_width * core_height:,.0f} um2, "
          f"aspect {core_width / core_height:.3f}, utilisation {utilisation:.2%}")
    print(f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:,.0f} um2")
    print(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"export CORE_AREA = {MARGIN[0]:.2f} {MARGIN[1]:.2f} "
          f"{MARGIN[0] + core_width:.2f} {MARGIN[1] + core_height:.2f}")


if __name__ == "__main__":
    main()
