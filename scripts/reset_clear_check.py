#!/usr/bin/env python3
"""Reset clear check on a gate-level netlist of cubeb_trk."""

import argparse
import re
import sys
from collections import defaultdict

CODE_MEMORY = "RM_IHPSG13_1P_256x16_c2_bm_bist"
CODE_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
HOLD_REGISTERS = re.compile(r"^u_regport\.hold_(write|addr|wdata)\b")
SCAN_PINS = {"SCD", "SCE"}
CLEAR_PINS = ("RESET_B", "SET_B")
TIE_HIGH = {("sg13g2_tiehi", "L_HI")}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT", "A_BIST_DOUT", "COUT", "SUM"}

# Registers in front of a code SRAM that may keep their clear: the replay
# side drives only reads of the bank that an update owns, whose write enable
# is then held at 0, and the fall of running only hands that bank back to the
# host side, whose enables are 0 for it
READ_SIDE = (
    (re.compile(r"^u_replay\."), "replay's read address and enable"),
    (re.compile(r"^u_sequencer\.stall_replay$"), "the stall, which holds replay's reads"),
    (re.compile(r"^u_sequencer\.running$"), "running, which hands the bank back to the host side"),
)

# Registers in front of the hold registers that may keep their clear: they
# form the load condition, accept and ready, which a reset drives to no load
LOAD_SIDE = (
    (re.compile(r"^u_regport\.(host_req_q|forward_q|reg_ack|host_wait_count)$"), "the request and port state"),
    (re.compile(r"^u_regport\.u_(ack|ready)_sync\."), "the acknowledge and ready synchronisers"),
)

# Register groups that must be found and must have no clear
REQUIRED = (
    "u_registers.code_addr",
    "u_registers.code_wdata",
    "u_registers.code_write",
    "u_registers.code_read",
    "u_sequencer.code_bank",
    "u_regport.host_write_q",
    "u_regport.host_addr_q",
    "u_regport.host_wdata_q",
)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_name(instance):
    """Netlist name of a register without the synthesis suffix and bit."""
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [clean(part) for part in re.findall(r"\\\S+\s|[^,\s]+", inner + " ") if part.strip()]
    return [clean(expression)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+cubeb_trk\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module cubeb_trk")
    body = module.group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path}: assign statements are not read by this check")
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(body):
        master, instance, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "reg", "module"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            if expression.strip():
                pins[pin] = split_nets(expression)
        cells[clean(instance)] = (master, pins)
    if not cells:
        fail(f"{path}: no cells read")
    return cells


def is_register(master, pins):
    return "CLK" in pins and any(pin in pins for pin in ("D", "Q")) and master.startswith("sg13g2_") and "lgcp" not in master


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    print(f"reset clear: reading {args.netlist}")
    cells = read_netlist(args.netlist)
    drivers = {}
    for instance, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (instance, pin)

    def has_clear(instance):
        master, pins = cells[instance]
        for pin in CLEAR_PINS:
            if pin not in pins:
                continue
            net = pins[pin][0]
            if re.fullmatch(r"1'[bh]1", net):
                continue
            driver = drivers.get(net)
            if driver and (cells[driver[0]][0], driver[1]) in TIE_HIGH:
                continue
            return True
        return False

    def cone(nets):
        found = set()
        seen = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen or re.fullmatch(r"\d+'[bh][01]+", net):
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            instance = driver[0]
            master, pins = cells[instance]
            if is_register(master, pins):
                found.add(instance)
                continue
            if master.startswith("RM_IHPSG13") or master.startswith("sg13g2_tie"):
                continue
            for pin, inputs in pins.items():
                if pin not in OUTPUT_PINS:
                    queue.extend(inputs)
        return found

    failures = []
    checked = defaultdict(set)

    # Registers in front of the code SRAMs' enable, address and data pins
    memories = sorted(name for name, (master, _) in cells.items() if master == CODE_MEMORY)
    if len(memories) != 2:
        fail(f"{len(memories)} code SRAMs found, not 2")
    for memory in memories:
        pins = cells[memory][1]
        missing = [pin for pin in CODE_PINS if pin not in pins]
        if missing:
            fail(f"{memory}: pins {', '.join(missing)} not connected")
        registers = cone(net for pin in CODE_PINS for net in pins[pin])
        kept = defaultdict(int)
        for register in sorted(registers):
            group = register_name(register)
            reason = next((why for pattern, why in READ_SIDE if pattern.search(group)), None)
            if reason:
                kept[reason] += 1
                continue
            checked[group].add(register)
            if has_clear(register):
                failures.append(f"{register} drives {memory} and has an asynchronous clear")
        print(f"reset clear: {memory}: {len(registers)} registers in front of its enable, address and data pins")
        for reason, count in sorted(kept.items()):
            print(f"reset clear:   {count} keep their clear: {reason}")

    # Registers in front of the register port's hold registers
    holds = sorted(name for name, (master, pins) in cells.items()
                   if is_register(master, pins) and HOLD_REGISTERS.search(register_name(name)))
    if len(holds) != 49:
        fail(f"{len(holds)} hold registers found, not 49")
    registers = cone(net for hold in holds for pin, nets in cells[hold][1].items()
                     if pin == "D" for net in nets)
    kept = defaultdict(int)
    for register in sorted(registers):
        group = register_name(register)
        reason = next((why for pattern, why in LOAD_SIDE if pattern.search(group)), None)
        if reason:
            kept[reason] += 1
            continue
        checked[group].add(register)
        if has_clear(register):
            failures.append(f"{register} feeds the hold registers and has an asynchronous clear")
    print(f"reset clear: {len(holds)} hold registers, {len(registers)} registers in front of their data pins")
    for reason, count in sorted(kept.items()):
        print(f"reset clear:   {count} keep their clear: {reason}")

    for group in REQUIRED:
        if not checked.get(group):
            failures.append(f"no register {group} found in front of a code SRAM or a hold register")
    for group, registers in sorted(checked.items()):
        print(f"reset clear:   {group}: {len(registers)} registers without a clear required")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"reset clear: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("reset clear: PASS")


if __name__ == "__main__":
    main()
