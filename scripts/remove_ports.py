#!/usr/bin/env python3
"""Remove output ports from a flat Verilog netlist, keeping their nets as wires."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit("remove_ports: no output %s in %s" % (port, source))
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = [name for name in names if name != port]
        if len(kept) != len(names) - 1:
            sys.exit("remove_ports: %s is not in the port list" % port)
        text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
        print("removed output %s" % port)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
