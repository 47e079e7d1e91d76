#!/usr/bin/env python3
"""Cubeb-TRK sign-off figures."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()

    # Print each figure, and fail on one that the run did not give
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    print(f"{args.report}: {report.get('verdict', 'no verdict')}")
    missing = 0
    for name in args.figures:
        if name in figures:
            print(f"{name} {figures[name]}")
        else:
            print(f"FAIL  {name} is not in the report")
            missing += 1
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
