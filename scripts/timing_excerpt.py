#!/usr/bin/env python3
"""Timing excerpt of a sign-off run"""

import argparse
import pathlib
import re
import sys

MEMORY = re.compile(r"u_\w+_ram\d\.u_macro")
STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def paths(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ValueError(f"{report}: no path")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            raise ValueError(f"{report}: no slack for {start} -> {end}")
        arrival = block.split("data arrival time")[0]
        stages = [(float(m.group(1)), m.group(3), m.group(4)) for m in map(STAGE.match, arrival.splitlines()) if m]
        yield group, start, end, float(slack.group(1)), stages, block


def split(block, start):
    """The launch time and the data stages after it"""
    arrival = block.split("data arrival time")[0].splitlines()
    launch, first = 0.0, 0
    for number, line in enumerate(arrival):
        if "input external delay" in line or re.search(re.escape(start) + r"/(CLK|A_CLK) ", line):
            launch = float(re.findall(r"-?\d+\.\d+", line)[-1])
            first = number + 1
    data = [(float(m.group(1)), m.group(3), m.group(4)) for m in map(STAGE.match, arrival[first:]) if m]
    return launch, data


def cause(group, start, end, stages, block):
    cells = " ".join(name for _, name, _ in stages)
    if group == "asynchronous":
        return "reset release into the FFT and replay registers"
    if MEMORY.match(start):
        return "memory read"
    if MEMORY.match(end):
        return "memory input"
    if "/" not in start and not start.startswith("u_"):
        return "port budget (input)"
    if "/" not in end and not end.startswith("u_"):
        return "port budget (output)"
    if "u_regport" in start and "u_regport" in end and re.search(r"sync|hold_|forward|answer", start + end):
        return "crossing"
    if "u_fft_cmul" in cells or "cmul" in start or "cmul" in end:
        return "multiplier"
    if "stall" in start:
        return "stall fan-out"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the sign-off's timing folder")
    parser.add_argument("--modes", default="func,shift,capture")
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()

    folder = pathlib.Path(options.folder)
    for mode in options.modes.split(","):
        for kind, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
            report = folder / mode / corner / f"{kind}.rpt"
            if not report.exists():
                print(f"FAIL  {report} is missing")
                return 1
            print(f"{mode} {kind} at {corner}")
            found = sorted(paths(report), key=lambda path: path[3])
            for group, start, end, slack, stages, block in found[: options.count]:
                launch, data = split(block, start)
                largest = max(data, default=(0.0, "-", "-"))
                print(f"  {slack:+.3f} ns  {group:<12} {start} -> {end}  "
                      f"[{cause(group, start, end, stages, block)}; launch at {launch:.3f} ns, "
                      f"{len(data)} data stages, largest {largest[0]:.3f} ns at {largest[1]}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
