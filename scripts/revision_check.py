#!/usr/bin/env python3
"""Cubeb-TRK revision field check."""

import argparse
import os
import re
import sys

BITS = 8
CELL = "u_registers.u_revision.g_bit[%d].u_%s"
TIES = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}
PORT = "PIN"

TOKEN = re.compile(r"\\(\S+)|(/\*.*?\*/|//[^\n]*)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)",
                   re.S)


class ReadError(Exception):
    pass


def lef_search_path():
    path = []
    if os.environ.get("FLOW_HOME"):
        path.append(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef"))
    if os.environ.get("PDK_ROOT"):
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        path += [os.path.join(kit, "sg13g2_stdcell", "lef"), os.path.join(kit, "sg13g2_sram", "lef")]
    return path


def find_lef(name):
    for folder in lef_search_path():
        candidate = os.path.join(folder, name + ".lef")
        if os.path.isfile(candidate):
            return candidate
    raise ReadError("no LEF for %s in %s (set FLOW_HOME or PDK_ROOT, or pass --lef)"
                    % (name, " ".join(lef_search_path()) or "an empty search path"))


def read_lef(paths, masters=None):
    """Read the masters of LEF files by name, with their class, size and pins."""
    masters = {} if masters is None else masters
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) >= 2 and words[1] in masters and masters[words[1]] is macro:
                macro = pin = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "END" and len(words) >= 2 and words[1] in macro["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT" and len(words) >= 5:
                pin["rects"].append(tuple(float(v) for v in words[1:5]))
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets_wanted=True):
    """Read the components, pins and net connections of a DEF, with names unescaped."""
    design = {"kind": "DEF", "scale": None, "instances": {}, "places": {}, "ports": {}, "nets": {}}
    section = None
    entry = []
    net = None
    collecting = False
    lines = 0
    for line in open(path):
        lines += 1
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["scale"] = float(text.split()[3])
            elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;", text):
                section = text.split()[0]
                entry = []
            continue
        if text.startswith("END " + section):
            section = None
            continue
        if section == "SPECIALNETS" or (section == "NETS" and not nets_wanted):
            continue
        if section in ("COMPONENTS", "PINS"):
            entry.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(entry)
            entry = []
            if section == "COMPONENTS":
                add_component(design, whole, path, lines)
            else:
                name = re.match(r"-\s+(\S+)", whole)
                if not name:
                    raise ReadError("%s:%d: unparsed pin entry: %s" % (path, lines, whole[:80]))
                direction = re.search(r"\+ DIRECTION (\S+)", whole)
                design["ports"][unescape(name.group(1))] = direction.group(1) if direction else "INPUT"
            continue

        # Nets: connections come before the first + or the closing semicolon
        if text.startswith("- "):
            words = text[2:].split(None, 1)
            net = unescape(words[0])
            design["nets"][net] = []
            collecting = True
            text = words[1] if len(words) > 1 else ""
        if collecting:
            stop = re.search(r"(^|\s)[+;]", text)
            part = text[:stop.start()] if stop else text
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part)
            if len(pairs) != part.count("("):
                raise ReadError("%s:%d: unparsed connection of net %s: %s" % (path, lines, net, part[:80]))
            design["nets"][net].extend((unescape(i), unescape(p)) for i, p in pairs)
            if stop:
                collecting = False
    if design["scale"] is None or section is not None:
        raise ReadError("%s: no UNITS or an unterminated %s section" % (path, section))
    return design


def add_component(design, whole, path, line):
    match = re.match(r"-\s+(\S+)\s+(\S+)", whole)
    if not match:
        raise ReadError("%s:%d: unparsed component: %s" % (path, line, whole[:80]))
    name = unescape(match.group(1))
    design["instances"][name] = match.group(2)
    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", whole)
    if place:
        status, x, y, orient = place.groups()
        design["places"][name] = (float(x) / design["scale"], float(y) / design["scale"], orient, status)


def expand(tokens, widths, path):
    """Return the nets of a connection's bits, most significant first, with None for a constant bit."""
    if tokens and tokens[0][1] == "{" and tokens[-1][1] == "}":
        bits = []
        element = []
        for token in tokens[1:-1] + [("punct", ",")]:
            if token[1] == ",":
                bits += expand(element, widths, path)
                element = []
            else:
                element.append(token)
        return bits
    if len(tokens) == 1 and tokens[0][0] == "number":
        size = re.match(r"(\d+)'", tokens[0][1])
        return [None] * (int(size.group(1)) if size else 32)
    if tokens and tokens[0][0] in ("name", "escaped"):
        name = tokens[0][1]
        if len(tokens) == 1:
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            return [name]
        words = [t[1] for t in tokens[1:]]
        if len(words) == 3 and words[0] == "[" and words[2] == "]" and words[1].isdigit():
            return ["%s[%s]" % (name, words[1])]
        if len(words) == 5 and words[0] == "[" and words[2] == ":" and words[4] == "]":
            high, low = int(words[1]), int(words[3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    raise ReadError("%s: connection not understood: %s" % (path, " ".join(t[1] for t in tokens)))


def read_verilog(path):
    """Read the instances and net connections of a flat gate-level netlist."""
    tokens = []
    for match in TOKEN.finditer(open(path).read()):
        escaped, comment, name, number, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            tokens.append(("escaped", escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("punct", other))

    design = {"kind": "netlist", "instances": {}, "places": {}, "ports": {}, "nets": {}}
    aliases = {}
    widths = {}
    modules = 0
    i = 0
    count = len(tokens)

    def upto(stop, start):
        end = start
        while end < count and tokens[end][1] != stop:
            end += 1
        if end == count:
            raise ReadError("%s: missing '%s' after %s" % (path, stop, tokens[start][1]))
        return end

    while i < count:
        kind, word = tokens[i]
        if kind == "name" and word == "module":
            modules += 1
            i = upto(";", i) + 1
        elif kind == "name" and word == "endmodule":
            i += 1
        elif kind == "name" and word in ("input", "output", "inout", "wire", "reg", "tri"):
            end = upto(";", i)
            body = tokens[i + 1:end]
            bounds = None
            if body and body[0][1] == "[":
                close = next(k for k, t in enumerate(body) if t[1] == "]")
                bounds = [int(t[1]) for t in body[1:close] if t[0] == "number"]
                body = body[close + 1:]
            for _, name in (t for t in body if t[0] in ("name", "escaped")):
                if bounds:
                    widths[name] = (bounds[0], bounds[-1])
                if word in ("input", "output", "inout"):
                    for bit in expand([("name", name)], widths, path):
                        design["ports"][bit] = word.upper()
            i = end + 1
        elif kind == "name" and word in ("supply0", "supply1", "wand", "wor"):
            i = upto(";", i) + 1
        elif kind == "name" and word == "assign":
            end = upto(";", i)
            equal = next(k for k in range(i, end) if tokens[k][1] == "=")
            left = expand(tokens[i + 1:equal], widths, path)
            right = expand(tokens[equal + 1:end], widths, path)
            if len(left) != len(right):
                raise ReadError("%s: assignment of %d bits to %d" % (path, len(right), len(left)))
            for target, source in zip(left, right):
                if target and source:
                    aliases[target] = source
            i = end + 1
        elif kind in ("name", "escaped"):
            master = word
            i += 1
            if tokens[i][1] == "#":
                depth = 0
                i += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[i][1], 0)
                    i += 1
                    if depth == 0:
                        break
            instance = tokens[i][1]
            design["instances"][instance] = master
            if tokens[i + 1][1] != "(":
                raise ReadError("%s: instance %s of %s has no connection list" % (path, instance, master))
            i += 2
            while tokens[i][1] != ")":
                if tokens[i][1] == ",":
                    i += 1
                    continue
                if tokens[i][1] != "." or tokens[i + 2][1] != "(":
                    raise ReadError("%s: instance %s connects by position or is unparsed" % (path, instance))
                pin = tokens[i + 1][1]
                depth = 1
                start = k = i + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[k][1], 0)
                    k += 1
                bits = expand(tokens[start:k - 1], widths, path) if k - 1 > start else []
                for place, net in enumerate(bits):
                    if net is not None:
                        name = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - place)
                        design["nets"].setdefault(net, []).append((instance, name))
                i = k
            if tokens[i + 1][1] != ";":
                raise ReadError("%s: instance %s not closed by ';'" % (path, instance))
            i += 2
        else:
            raise ReadError("%s: unexpected '%s' at token %d" % (path, word, i))
    if modules != 1:
        raise ReadError("%s: %d modules, a flat netlist with one module is needed" % (path, modules))

    # Join nets joined by assignments, and put the ports on their nets
    def root(name):
        seen = set()
        while name in aliases and name not in seen:
            seen.add(name)
            name = aliases[name]
        return name

    for name in list(design["nets"]):
        target = root(name)
        if target != name:
            design["nets"].setdefault(target, []).extend(design["nets"].pop(name))
    for port in design["ports"]:
        design["nets"].setdefault(root(port), []).append((PORT, port))
    return design


def pin_nets(design):
    return {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins}


def pin_role(design, masters, inst, pin):
    """Tell whether a pin is a load, a driver, a diode or unknown to the LEF."""
    if inst == PORT:
        direction = design["ports"].get(pin, "INPUT")
        return "load" if direction in ("OUTPUT", "INOUT") else "driver"
    master = masters.get(design["instances"].get(inst))
    if master is None or pin not in master["pins"]:
        return "unknown"
    if master["class"].endswith("ANTENNACELL"):
        return "diode"
    return "driver" if master["pins"][pin]["direction"] == "OUTPUT" else "load"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="gate-level netlist (.v) or layout (.def)")
    parser.add_argument("--revision", required=True, help="expected REVISION, such as 0x01")
    parser.add_argument("--lef", action="append", default=[],
                        help="standard-cell LEF (default: the kit's, found through FLOW_HOME or PDK_ROOT)")
    args = parser.parse_args()
    revision = int(args.revision, 0)

    faults = []

    def fail(bit, text):
        print("FAIL  bit %s: %s" % (bit, text))
        faults.append((bit, text))

    # Read the design and the cell directions
    try:
        lefs = args.lef or [find_lef("sg13g2_stdcell")]
        print("revision check: reading %s" % " ".join(lefs))
        masters = read_lef(lefs)
        print("revision check: reading %s" % args.design)
        if args.design.endswith(".def"):
            design = read_def(args.design)
        elif args.design.endswith((".v", ".vg", ".sv")):
            design = read_verilog(args.design)
        else:
            raise ReadError("%s is neither a .v netlist nor a .def layout" % args.design)
    except (OSError, ReadError) as error:
        print("FAIL  %s" % error)
        print("revision check: not run, 0 bits passed")
        return 1
    except (IndexError, StopIteration):
        print("FAIL  %s ends inside a statement" % args.design)
        print("revision check: not run, 0 bits passed")
        return 1
    print("revision check: %s with %d instances and %d nets, REVISION 0x%02X expected"
          % (design["kind"], len(design["instances"]), len(design["nets"]), revision))
    on_net = pin_nets(design)

    # Collect every net of every bit's two cells
    bit_nets = {}
    for bit in range(BITS):
        bit_nets[bit] = set()
        for side, (master, pin) in TIES.items():
            net = on_net.get((CELL % (bit, side), pin))
            if net is not None:
                bit_nets[bit].add(net)

    def reached_by(bit):
        cells, pins = {}, {}
        for other in range(BITS):
            if other == bit:
                continue
            for net in bit_nets[other]:
                for inst, pin in design["nets"][net]:
                    cells.setdefault(inst, other)
                    pins.setdefault((inst, pin), other)
        return cells, pins

    passed = 0
    for bit in range(BITS):
        value = (revision >> bit) & 1
        used, idle = ("high", "low") if value else ("low", "high")
        before = len(faults)

        # Check both cells and their masters
        for side, (master, pin) in TIES.items():
            name = CELL % (bit, side)
            if name not in design["instances"]:
                fail(bit, "cell %s is missing" % name)
            elif design["instances"][name] != master:
                fail(bit, "cell %s is a %s, not a %s" % (name, design["instances"][name], master))
        if len(faults) > before:
            continue

        # The unused cell drives nothing
        idle_name = CELL % (bit, idle)
        idle_net = on_net.get((idle_name, TIES[idle][1]))
        idle_loads = [p for p in design["nets"].get(idle_net, []) if pin_role(design, masters, *p) == "load"]
        if idle_loads:
            fail(bit, "%s (not selected by value %d) drives %s on net %s"
                 % (idle_name, value, ", ".join("%s/%s" % p for p in idle_loads[:4]), idle_net))

        # The selected cell drives exactly one load, on a net of its own
        used_name = CELL % (bit, used)
        used_pin = TIES[used][1]
        used_net = on_net.get((used_name, used_pin))
        if used_net is None:
            fail(bit, "%s/%s is on no net, so the bit is folded" % (used_name, used_pin))
            continue
        roles = [(p, pin_role(design, masters, *p)) for p in design["nets"][used_net]]
        unknown = [p for p, role in roles if role == "unknown"]
        if unknown:
            fail(bit, "net %s reaches %s, whose master or pin is not in the LEF"
                 % (used_net, ", ".join("%s/%s" % p for p in unknown[:4])))
            continue
        drivers = [p for p, role in roles if role == "driver" and p != (used_name, used_pin)]
        loads = [p for p, role in roles if role == "load"]
        diodes = [p for p, role in roles if role == "diode"]
        if drivers:
            fail(bit, "net %s is also driven by %s" % (used_net, ", ".join("%s/%s" % p for p in drivers)))
        if len(loads) != 1:
            fail(bit, "%s drives %d loads on net %s%s" % (
                used_name, len(loads), used_net,
                ": " + ", ".join("%s/%s" % p for p in loads[:6]) if loads else ", so the bit is folded"))
            continue

        # The load pin and its cell belong to this bit alone
        load = loads[0]
        cells, pins = reached_by(bit)
        if load in pins:
            fail(bit, "load pin %s/%s is also reached by bit %d" % (load[0], load[1], pins[load]))
        elif load[0] in cells:
            fail(bit, "load cell %s is also reached by bit %d" % (load[0], cells[load[0]]))
        load_master = "port" if load[0] == PORT else design["instances"][load[0]]
        if len(faults) == before:
            passed += 1
            print("pass  bit %d = %d: %s/%s drives %s/%s (%s) on net %s%s; %s idle"
                  % (bit, value, used_name.split(".")[-1], used_pin, load[0], load[1], load_master, used_net,
                     ", diode " + ", ".join("%s/%s" % p for p in diodes) if diodes else "",
                     idle_name.split(".")[-1]))

    failed_bits = len(set(bit for bit, _ in faults))
    if faults:
        print("revision check: %d bits passed, %d failed" % (passed, failed_bits))
        return 1
    print("revision check: %d bits passed" % passed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
