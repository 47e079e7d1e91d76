#!/usr/bin/env python3
"""Cubeb-TRK design file of a patched copy"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Write the design file of a patched copy, with every "
                                     "source, bench and model path pointing into the copy.")
    parser.add_argument("copy", help="folder of the patched copy, relative to the repository root")
    parser.add_argument("--flow-config", help="layout settings of the level, if not those of release 1.0")
    parser.add_argument("--flow-sdc", help="layout constraints of the level, if not those of release 1.0")
    parser.add_argument("--core-period", type=float,
                        help="core clock period and target in ns, if not those of release 1.0")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.copy, "design.json")) as handle:
        design = json.load(handle)

    # Point the sources, the bench and the model into the copy
    def moved(path):
        return os.path.join(arguments.copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    if arguments.flow_config:
        design["flow"]["config"] = arguments.flow_config
    if arguments.flow_sdc:
        design["flow"]["sdc"] = [arguments.flow_sdc]
    if arguments.core_period:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(clocks) != 1:
            raise SystemExit("the design file does not name the core clock once")
        clocks[0]["period_ns"] = arguments.core_period
        clocks[0]["target_ns"] = arguments.core_period
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
