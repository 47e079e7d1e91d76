#!/usr/bin/env python3
# Scan shift simulation

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
CLOCK_GATE = os.path.join(HERE, "sg13g2_slgcp_1.v")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name + ".v") for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist")]
TESTBENCH = os.path.join(HERE, "scan_shift_tb.sv")

CHAINS = 8
SHIFT_PERIOD_NS = 40
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def log(text):
    print(text, flush=True)


# read the netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|"
                   r"([A-Za-z_][\w$]*)|(\d+)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, mark = match.groups()
        if escaped:
            yield escaped[1:]
        elif constant or name or number or mark:
            yield constant or name or number or mark


def port_directions(paths):
    """Read the pin directions of every module in the model files."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(module.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", module.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", declaration.group(2))
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        pins[name] = declaration.group(1)
    return directions


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        position = 0
        modules = []
        while position < len(stream):
            if stream[position] == "module":
                end = stream.index("endmodule", position)
                modules.append((stream[position + 1], stream[position:end]))
                position = end
            position += 1
        found = [body for name, body in modules if name == top]
        if not found:
            raise ValueError("no module %s in %s" % (top, path))
        if len(modules) > 1:
            raise ValueError("%s holds %d modules, a flat netlist is needed" % (path, len(modules)))
        self.parse(found[0])

    def parse(self, stream):
        statements = []
        current = []
        for token in stream[stream.index(";") + 1:]:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for words in statements:
            if words[0] in ("input", "output", "inout", "wire"):
                names, bounds = self.declared(words[1:])
                for name in names:
                    self.ranges[name] = bounds
                    if words[0] != "wire":
                        self.ports[name] = words[0]
            elif words[0] == "assign":
                equal = words.index("=")
                for left, right in zip(self.bits(words[1:equal]), self.bits(words[equal + 1:])):
                    self.aliases[left] = right
            else:
                self.instance(words)

    @staticmethod
    def declared(words):
        bounds = None
        if words and words[0] == "[":
            bounds = (int(words[1]), int(words[3]))
            words = words[5:]
        return [word for word in words if word != ","], bounds

    def bits(self, words):
        """Expand a connection into single-bit nets, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            result = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                part.append(word)
            return result + self.bits(part)
        if "'" in words[0]:
            width, value = words[0].split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
            return ["1'b%d" % (number >> bit & 1) for bit in reversed(range(int(width)))]
        name = words[0]
        bounds = self.ranges.get(name)
        if len(words) >= 4 and words[1] == "[":
            if words[3] == ":":
                bounds = (int(words[2]), int(words[4]))
            else:
                return ["%s[%s]" % (name, words[2])]
        if bounds is None:
            return [name]
        step = -1 if bounds[0] >= bounds[1] else 1
        return ["%s[%d]" % (name, bit) for bit in range(bounds[0], bounds[1] + step, step)]

    def instance(self, words):
        cell, name = words[0], words[1]
        pins = {}
        position = words.index("(", 2) + 1
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                position = start
                while depth > 0 or words[position] != ")":
                    depth += words[position] == "("
                    depth -= words[position] == ")"
                    position += 1
                pins[pin] = self.bits(words[start:position])
            position += 1
        self.instances[name] = (cell, pins)

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


# trace the chains

class Chains:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        self.scan_flops = set()
        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                raise ValueError("no model for cell %s of %s" % (cell, name))
            if "SCD" in pins and ("Q" in pins or "Q_N" in pins):
                self.scan_flops.add(name)
            for pin, nets in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise ValueError("cell %s has no pin %s (instance %s)" % (cell, pin, name))
                for net in nets:
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(netlist.net(net), []).append((name, pin))
        for name, direction in netlist.ports.items():
            for net in netlist.bits([name]):
                table = self.drivers if direction == "input" else self.loads
                table.setdefault(netlist.net(net), []).append((None, net))

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        return self.netlist.net(nets[0]) if nets else None

    def backward(self, index):
        """Walk from scan_out back through buffers and flops, stopping where the chain is cut."""
        start = self.netlist.net("scan_in[%d]" % index)
        net = self.netlist.net("scan_out[%d]" % index)
        flops = []
        inversions = 0
        while net != start:
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return flops, inversions, "%d drivers on net %s" % (len(drivers), net)
            instance, pin = drivers[0]
            cell = self.netlist.instances[instance][0] if instance else "port"
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = self.pin_net(instance, "A")
            elif instance in self.scan_flops and pin in ("Q", "Q_N"):
                if instance in flops:
                    return flops, inversions, "loop through %s" % instance
                flops.append(instance)
                inversions += pin == "Q_N"
                net = self.pin_net(instance, "SCD")
            else:
                return flops, inversions, "%s (%s) drives net %s" % (instance, cell, net)
            if net is None:
                return flops, inversions, "%s has nothing on its input" % instance
        flops.reverse()
        return flops, inversions, None

    def scan_loads(self, net):
        """Find the scan inputs that a net reaches through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    continue
                cell = self.netlist.instances[instance][0]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    for output in ("X", "Y"):
                        following = self.pin_net(instance, output)
                        if following:
                            queue.append((following, inversions + bool(INVERTER.match(cell))))
                elif pin == "SCD" and instance in self.scan_flops:
                    found.append((instance, inversions))
        return found

    def forward(self, index, stop):
        """Walk from scan_in to the last flop before a cut."""
        net = self.netlist.net("scan_in[%d]" % index)
        flops = []
        while True:
            following = self.scan_loads(net)
            if len(following) != 1 or following[0][0] in stop or following[0][0] in flops:
                return flops
            flop = following[0][0]
            flops.append(flop)
            net = self.pin_net(flop, "Q") or self.pin_net(flop, "Q_N")
            if net is None:
                return flops

    def trace(self, index):
        flops, inversions, cut = self.backward(index)
        if cut is None:
            return {"flops": flops, "inversions": inversions, "cut": None}
        upstream = self.forward(index, set(flops))
        where = "after %s" % upstream[-1] if upstream else "at scan_in[%d]" % index
        return {"flops": upstream + flops, "inversions": inversions,
                "cut": "cut %s: %s" % (where, cut)}


# simulate

def cell_models(folder):
    """Write the cell models from the Liberty, which leaves out the clock gate."""
    missing = [path for path in [CELL_LIBERTY, CLOCK_GATE] + SRAM_MODELS + [TESTBENCH]
               if not os.path.exists(path)]
    if missing:
        raise RuntimeError("missing %s" % missing[0])
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise RuntimeError("%s is not on PATH" % tool)
    os.makedirs(folder, exist_ok=True)
    models = os.path.join(folder, "sg13g2_cells.v")
    with open(os.path.join(folder, "cells.log"), "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; "
                                 "write_verilog -noattr %s" % (CELL_LIBERTY, models)],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        raise RuntimeError("cell models not written, see %s/cells.log" % folder)
    return [models, CLOCK_GATE] + SRAM_MODELS


def build(netlist, models, folder):
    """Compile the testbench with the netlist, or reuse the binary of the same sources."""
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--top-module", "scan_shift_tb", "-CFLAGS", "-O1", "-Mdir", folder,
               TESTBENCH, netlist] + models
    digest = hashlib.sha1(" ".join(command).encode())
    for path in [TESTBENCH, netlist] + models:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    binary = os.path.join(folder, "Vscan_shift_tb")
    stamp = os.path.join(folder, "stamp")
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                log("reusing the build in %s" % folder)
                return binary

    log("building the simulation in %s" % folder)
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        raise RuntimeError("build failed, see %s/build.log" % folder)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def patterns(cycles, seed):
    """Draw a pseudo-random bit stream for each chain from a seed of its own."""
    streams = []
    for index in range(CHAINS):
        generator = random.Random(seed * 100 + index)
        streams.append([generator.getrandbits(1) for _ in range(cycles)])
    return streams


def simulate(binary, streams, folder, seed):
    pattern_file = os.path.join(folder, "pattern.hex")
    capture_file = os.path.join(folder, "capture.hex")
    with open(pattern_file, "w") as handle:
        for cycle in range(len(streams[0])):
            word = sum(streams[index][cycle] << index for index in range(CHAINS))
            handle.write("%02x\n" % word)
    command = [binary, "+pattern=" + pattern_file, "+capture=" + capture_file,
               "+period_ns=%d" % SHIFT_PERIOD_NS,
               "+verilator+rand+reset+2", "+verilator+seed+%d" % seed]
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("shift"):
                log("  " + line.rstrip())
        status = process.wait(timeout=3600)
    if status != 0:
        raise RuntimeError("simulation exited with %d, see %s/sim.log" % (status, folder))
    captured = [[] for _ in range(CHAINS)]
    with open(capture_file) as handle:
        for line in handle:
            value = line.strip()
            for index in range(CHAINS):
                if "x" in value.lower() or "z" in value.lower():
                    captured[index].append(None)
                else:
                    captured[index].append(int(value, 16) >> index & 1)
    if len(captured[0]) != len(streams[0]):
        raise RuntimeError("captured %d cycles of %d" % (len(captured[0]), len(streams[0])))
    return captured


def judge(sent, seen, length, inversions):
    """Compare scan_out with scan_in delayed by the chain length, and describe a mismatch."""
    invert = inversions % 2
    wrong = sum(seen[cycle] != sent[cycle - length] ^ invert for cycle in range(length, len(sent)))
    if wrong == 0:
        return None
    tail = [bit for bit in seen[length:] if bit is not None]
    if len(set(tail)) == 1 and len(tail) == len(seen) - length:
        return "stuck at %d" % tail[0]
    for delay in range(len(sent) - 32):
        for flip, text in ((invert, ""), (1 - invert, "inverted, ")):
            if all(seen[cycle] == sent[cycle - delay] ^ flip for cycle in range(delay, len(sent))):
                return "%sreturned after %d shifts" % (text, delay)
    return "%d of %d bits wrong" % (wrong, len(sent) - length)


def run_case(netlist_path, models, folder, seed):
    """Trace and shift every chain, and add the simulation's finding to each trace."""
    log("reading %s" % netlist_path)
    netlist = Netlist(netlist_path, "cubeb_trk")
    for port in ("scan_in", "scan_out"):
        if netlist.ranges.get(port) != (CHAINS - 1, 0):
            raise ValueError("%s is not [%d:0] in %s" % (port, CHAINS - 1, netlist_path))
    chains = Chains(netlist, port_directions(models))
    traces = [chains.trace(index) for index in range(CHAINS)]
    on_chains = set()
    for trace in traces:
        on_chains.update(trace["flops"])
    orphans = len(chains.scan_flops - on_chains)
    log("traced %d chains, %d flops of %d scan flops" % (
        CHAINS, len(on_chains), len(chains.scan_flops)))

    # Shift twice the longest chain, so that every chain returns at least its own length
    cycles = 2 * max(len(trace["flops"]) for trace in traces) + 64
    started = time.time()
    binary = build(netlist_path, models, os.path.join(folder, "obj"))
    log("ready in %.0f s, shifting %d cycles at %d ns" % (time.time() - started, cycles,
                                                          SHIFT_PERIOD_NS))
    started = time.time()
    streams = patterns(cycles, seed)
    captured = simulate(binary, streams, folder, seed)
    log("simulated in %.0f s" % (time.time() - started))

    for index, trace in enumerate(traces):
        trace["simulated"] = judge(streams[index], captured[index], len(trace["flops"]),
                                   trace["inversions"])
        trace["problems"] = [text for text in (trace["cut"], trace["simulated"]) if text]
    return traces, orphans


def describe(index, trace):
    text = "chain %d: %d flops, " % (index, len(trace["flops"]))
    if trace["inversions"]:
        text += "%d inversions%s, " % (trace["inversions"],
                                      " (inverting)" if trace["inversions"] % 2 else "")
    if trace["problems"]:
        return text + "; ".join(trace["problems"])
    return text + "scan_out[%d] gave the pattern back after %d shifts" % (
        index, len(trace["flops"]))


# make a netlist with one chain cut

def cut_netlist(source, target, flop):
    """Copy the netlist with the scan input of one flop left open."""
    with open(source) as handle:
        text = handle.read()
    start = re.search(r"\s\\?%s\s*\(" % re.escape(flop), text)
    if start is None:
        raise RuntimeError("found no instance %s to cut" % flop)
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD()", text[start.start():end])
    if count != 1:
        raise RuntimeError("found no scan input on %s to cut" % flop)
    with open(target, "w") as handle:
        handle.write(text[:start.start()] + statement + text[end:])


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of "
                                     "a gate-level netlist of cubeb_trk.")
    parser.add_argument("netlist", help="stitched netlist written from the layout")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-chain", type=int, default=3, help="chain cut in the second case")
    arguments = parser.parse_args()
    arguments.netlist = os.path.abspath(arguments.netlist)
    arguments.build = os.path.abspath(arguments.build)

    passed = 0
    failed = 0
    started = time.time()

    def count(ok, text):
        nonlocal passed, failed
        log("%s %s" % ("PASS" if ok else "FAIL", text))
        passed += ok
        failed += not ok

    if not os.path.isfile(arguments.netlist):
        count(False, "no netlist at %s" % arguments.netlist)
        log("%d passed, %d failed" % (passed, failed))
        return 1

    # shift the netlist under test
    log("case 1: %s" % arguments.netlist)
    try:
        models = cell_models(arguments.build)
        traces, orphans = run_case(arguments.netlist, models,
                                   os.path.join(arguments.build, "netlist"), arguments.seed)
    except Exception as error:
        count(False, "case 1 did not run: %s" % error)
        log("%d passed, %d failed" % (passed, failed))
        return 1
    for index, trace in enumerate(traces):
        count(not trace["problems"], describe(index, trace))
    count(orphans == 0, "every scan flop on a chain (%d left out)" % orphans)

    # cut one link in a copy, which the simulation must refuse
    cut = arguments.cut_chain
    log("case 2: the same netlist with chain %d cut, which must fail" % cut)
    try:
        flops = traces[cut]["flops"]
        if len(flops) < 2:
            raise RuntimeError("chain %d has too few flops to cut" % cut)
        victim = flops[len(flops) // 2]
        copy = os.path.join(arguments.build, "cut", "cut.v")
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        cut_netlist(arguments.netlist, copy, victim)
        log("left the scan input of %s open in %s" % (victim, copy))
        cut_traces, _ = run_case(copy, models, os.path.join(arguments.build, "cut"),
                                 arguments.seed)
        for index, trace in enumerate(cut_traces):
            log("  %s %s" % ("fails" if trace["problems"] else "passes", describe(index, trace)))
        others = [index for index, trace in enumerate(cut_traces)
                  if trace["problems"] and not traces[index]["problems"] and index != cut]
        if cut_traces[cut]["simulated"] and not others:
            count(True, "cut case: the simulation fails on the cut chain %d, as it must" % cut)
        elif cut_traces[cut]["simulated"]:
            count(False, "cut case: chain %d fails, but so do chains %s, which passed uncut"
                  % (cut, others))
        else:
            count(False, "cut case: the simulation passed the cut chain %d" % cut)
    except Exception as error:
        count(False, "cut case did not run: %s" % error)

    log("ran in %.0f s" % (time.time() - started))
    log("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
