#!/usr/bin/env python3
"""Cubeb-TRK ECO netlist import"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w, ]+);", re.M)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Write a synthesized ECO netlist as a Tcl list of cells, "
                                     "with nets named as in the netlist and port bits as NAME[BIT].")
    parser.add_argument("netlist")
    parser.add_argument("--registers", nargs=2, action="append", default=[], metavar=("NETLIST", "NAME"),
                        help="list the flops of register NAME in a whole netlist, with their masters")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Refuse what the import can't place: constants, assigns and submodules
    body = text[text.index(");") + 2:]
    problems = []
    if "1'b" in body:
        problems.append("a constant")
    if re.search(r"^\s*assign\b", body, re.M):
        problems.append("an assign")
    if problems:
        sys.exit("eco import: the netlist holds %s, which the import can't place" % " and ".join(problems))

    # List the ports, bit by bit
    ports = []
    for direction, high, low, names in PORT.findall(text):
        for name in (part.strip() for part in names.split(",")):
            if high:
                bits = range(int(low), int(high) + 1)
                ports += [(direction, "%s[%d]" % (name, bit)) for bit in bits]
            else:
                ports.append((direction, name))

    # List the cells with their connections
    cells = []
    for master, name, connections in INSTANCE.findall(body):
        pins = CONNECTION.findall(connections)
        if not pins:
            sys.exit("eco import: cell %s has no connection that the import can read" % name)
        cells.append((master, name.strip().lstrip("\\"), [(pin, net.strip().lstrip("\\")) for pin, net in pins]))
    instances = len(re.findall(r"^\s*sg13g2_\w+\s", body, re.M))
    if instances != len(cells):
        sys.exit("eco import: read %d of %d cells" % (len(cells), instances))

    print("# Cells of %s, written by scripts/eco_import.py" % arguments.netlist)
    print("set eco_ports {")
    for direction, name in ports:
        print("    %s %s" % (direction, tcl_word(name)))
    print("}")
    print("set eco_cells {")
    for master, name, pins in cells:
        print("    {%s %s {%s}}" % (master, tcl_word(name), " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in pins)))
    print("}")

    # List the flops of the named registers in the whole netlist
    print("set eco_flops {")
    flops = 0
    for netlist, register in arguments.registers:
        with open(netlist) as handle:
            whole = handle.read()
        found = [(name, master) for master, name, _ in INSTANCE.findall(whole)
                 if name.lstrip("\\").startswith(register + "[") or name.lstrip("\\").startswith(register + "$")]
        if not found:
            sys.exit("eco import: no flop of %s in %s" % (register, netlist))
        for name, master in found:
            name = name.strip().lstrip("\\")
            rtl_name = re.sub(r"\$.*$", "", name)
            print("    %s %s %s" % (tcl_word(rtl_name), tcl_word(name.replace("[", "\\[").replace("]", "\\]")), master))
            flops += 1
    print("}")
    print("eco import: %d cells, %d port bits, %d flops" % (len(cells), len(ports), flops), file=sys.stderr)


if __name__ == "__main__":
    main()
