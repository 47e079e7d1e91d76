#!/usr/bin/env python3
"""Cubeb-TRK power split: the sign-off's per-instance power of a layout, by
group and by unit, with the clock and enable duty of each register group in
the workload.

It reads the power check's instance table and the workload activity that the
check computed it with, both from a sign-off run's folder, and the clock
groups of the same layout (scripts/clock_groups.tcl), and writes the tables as
reStructuredText. A missing file, an instance without a power row, or an
activity line that it can't read fails the script.
"""

import argparse
import collections
import csv
import fnmatch
import json
import re
import sys

CORE_HZ = 1e9 / 7.636

# The RTL's stall gates: enable ~stall of their region, which passes every
# edge of a cycle without stall
STALL_GATES = {
    "u_peak.u_search_gate.u_cell",
    "u_sequencer.u_pass_gate.u_cell",
    "u_interp.u_interp_gate.u_cell",
    "u_surface.u_surface_gate.u_cell",
    "u_surface.u_fft_control_gate.u_cell",
    "u_wipeoff.u_run_gate.u_cell",
    "u_replay.u_run_gate.u_cell",
}

# The gates that the power recovery (release 3.1) adds
RECOVERY_GATES = {
    "u_registers.u_config_gate.u_cell", "u_registers.u_request_gate.u_cell",
    "u_sequencer.u_copy_gate.u_cell", "u_sequencer.u_step_gate.u_cell",
    "u_peak.u_maximum_gate.u_cell", "u_peak.u_cross_gate.u_cell", "u_peak.u_peak_gate.u_cell",
    "u_interp.u_divide_gate.u_cell", "u_interp.u_result_gate.u_cell", "u_surface.u_store_gate.u_cell",
    "u_capture.u_count_gate.u_cell", "u_capture.u_word_gate.u_cell", "u_capture.u_address_gate.u_cell",
    "u_regport.u_hold_gate.u_cell", "u_regport.u_take_gate.u_cell", "u_regport.u_answer_gate.u_cell",
} | {f"u_{kind}_ram{n}.u_read_gate.u_cell" for kind, count in (("sample", 4), ("surface", 2), ("code", 2))
     for n in range(count)}

# Register groups that share an enable, with the signals whose workload duty
# bounds that enable: the group's enable is on at most in the cycles where all
# of them are, so the least duty among them bounds it.
PLANNED_GROUPS = [
    ("u_registers configuration", ["u_registers.arm*", "u_registers.stall_*", "u_registers.carr_*",
                                   "u_registers.rate_base*", "u_registers.rate_step*",
                                   "u_registers.code_chip*", "u_registers.code_frac*",
                                   "u_registers.code_rate*", "u_registers.rate_count*",
                                   "u_registers.group_*", "u_registers.code_bank*"],
     "creq & creq_write", ["u_regport.creq$_DFF_PP0_.Q"]),
    ("u_registers request address and data", ["u_registers.code_addr*", "u_registers.code_wdata*",
                                              "u_registers.host_surf_addr*", "u_registers.code_read_bank*"],
     "creq", ["u_regport.creq$_DFF_PP0_.Q"]),
    ("u_sequencer configuration copy", ["u_sequencer.carr_*", "u_sequencer.rate_base*",
                                        "u_sequencer.rate_step*", "u_sequencer.code_chip*",
                                        "u_sequencer.code_frac*", "u_sequencer.code_rate*",
                                        "u_sequencer.rate_last*", "u_sequencer.group_first*",
                                        "u_sequencer.group_last*", "u_sequencer.code_bank*",
                                        "u_sequencer.half*", "u_sequencer.stall_enable*",
                                        "u_sequencer.stall_density*"],
     "start & ~stall", ["u_registers.start$_DFF_PP0_.Q"]),
    ("u_sequencer pass steps", ["u_sequencer.rate_index*", "u_sequencer.group[*",
                                "u_sequencer.pass_slot*", "u_sequencer.rate_s[*", "u_sequencer.final_pass*"],
     "(start | pass_start) & ~stall", ["u_sequencer.pass_start$_DFF_PP0_.Q"]),
    ("u_peak slot maximum and power sum", ["u_peak.max_*", "u_peak.power_sum*"],
     "(start | power_search) & ~stall", ["u_peak.power_search$_DFF_PP0_.Q"]),
    ("u_peak neighbours", ["u_peak.delay_*", "u_peak.doppler_*", "u_peak.rate_minus[*", "u_peak.rate_plus[*"],
     "power_cross & ~stall", ["u_peak.power_cross$_DFF_PP0_.Q"]),
    ("u_peak update maximum", ["u_peak.peak_power*", "u_peak.peak_lane*", "u_peak.peak_bin*",
                               "u_peak.peak_rate*", "u_peak.peak_group*"], "state == COMPARE & ~stall", ["u_peak.state[0]$_DFFE_PP0P_.Q"]),
    ("u_interp divider", ["u_interp.remainder*", "u_interp.divisor*", "u_interp.quotient*",
                          "u_interp.numerator_negative*", "u_interp.denominator_negative*"],
     "state is SETUP or DIVIDE, & ~stall", ["u_interp.state[1]$_DFFE_PP0P_.Q"]),
    ("u_interp results", ["u_interp.result_*", "u_interp.edge_*"], "start | state == FINISH, & ~stall",
     ["u_interp.state[1]$_DFFE_PP0P_.Q"]),
    ("u_surface write register", ["u_surface.store_lane*", "u_surface.store_sub*", "u_surface.store_slot*",
                                  "u_surface.store_value*"],
     "unload_valid & ~stall", ["u_lane_array.unload_valid$_DFF_PP0_.Q"]),
    ("u_capture word", ["u_capture.wr_data*"], "accept", ["u_capture.strobe_q$_DFF_PP0_.Q"]),
    ("u_capture count", ["u_capture.count_q*", "u_capture.active_q*", "u_capture.fill_half_q*"],
     "strobe_q", ["u_capture.strobe_q$_DFF_PP0_.Q"]),
    ("u_capture write address", ["u_capture.wr_ram*", "u_capture.wr_addr*"], "accept & byte_lane == 7",
     ["u_capture.wr_en$_DFF_PP0_.Q"]),
    ("u_regport request (core)", ["u_regport.creq_write*", "u_regport.creq_addr*", "u_regport.creq_wdata*"],
     "take", ["u_regport.creq$_DFF_PP0_.Q"]),
    ("u_regport answer (core)", ["u_regport.answer_*"], "pending & cack", ["u_regport.pending$_DFFE_PP0P_.Q"]),
    ("u_regport hold (host)", ["u_regport.hold_*"], "accept & ready_seen", ["u_regport.host_req_q$_DFF_PP0_.Q"]),
    ("512x64 read registers", ["u_sample_ram*.rdata*", "u_surface_ram*.rdata*"],
     "first cycle without stall after a read (lever 4)",
     ["u_sample_ram0.u_macro.A_REN", "u_surface_ram0.u_macro.A_REN"]),
    ("code read registers", ["u_code_ram*.rdata*"], "first cycle without stall after a read (lever 4)",
     ["u_code_ram0.u_macro.A_REN"]),
]


def read_activity(path):
    """Pin activity as the power check set it: density per second and duty."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("foreach {objects setter}"):
                # the check's own lines that set these values on the pins
                break
            match = pattern.match(line)
            if not match:
                raise SystemExit(f"{path}:{number}: unread activity line: {line[:80]}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_of(name):
    if re.match(r"u_(sample|surface)_ram\d", name):
        return "512x64 read registers"
    if re.match(r"u_code_ram\d", name):
        return "code read registers"
    if "." not in name:
        return "top"
    return name.split(".", 1)[0]


def base_name(name):
    """The register's RTL name, without the synthesis suffix."""
    return name.split("$", 1)[0]


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("=" * width for width in widths)
    out = [title, "", line, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), line]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out += [line, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run", help="folder of a sign-off run with its power check")
    parser.add_argument("groups", help="clock groups of the same layout")
    parser.add_argument("--label", default="", help="name of the run, for the titles")
    parser.add_argument("--json", help="also write the groups and units into this file, for "
                        "scripts/power_compare.py")
    arguments = parser.parse_args()

    power = {}
    with open(f"{arguments.run}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    activity = read_activity(f"{arguments.run}/activity/activity.tcl")
    kinds = {}
    with open(arguments.groups) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            kinds[name] = (row["kind"], row["group"].replace("\\", ""))
    missing = [name for name in kinds if name not in power]
    if missing:
        raise SystemExit(f"{len(missing)} clock instances have no power row, first {missing[0]}")

    total = sum(mw for _, mw in power.values())

    def clock_rate(name):
        """Clocks per core cycle at the register's clock pin."""
        pin = activity.get(f"{name}.CLK")
        if pin is None:
            raise SystemExit(f"no activity at {name}.CLK")
        return pin[0] / 2 / CORE_HZ

    def gate_kind(group):
        if group in ("core_clk", "host_clk"):
            return f"clock port {group}"
        if group in STALL_GATES:
            return "RTL stall gate"
        if group in RECOVERY_GATES:
            return "power recovery gate"
        return "RTL gate with an enable"

    # by group
    groups = collections.OrderedDict()
    for key in ["registers with an enable, clock in most cycles", "registers without an enable, clock in most cycles",
                "registers with an enable, clock gated most cycles", "registers without an enable, clock gated most cycles",
                "clock tree buffers under the ports", "clock tree buffers under the RTL stall gates",
                "clock tree buffers under the other RTL gates", "clock tree buffers under the power recovery gates",
                "clock gates", "memories", "logic and other cells"]:
        groups[key] = [0, 0.0]
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    gates = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    registers = {}
    for name, (cell, mw) in power.items():
        kind, group = kinds.get(name, (None, None))
        if kind == "register":
            rate = clock_rate(name)
            enabled = "$_DFFE" in name or "$_SDFFE" in name
            busy = rate > 0.5
            key = "registers {} an enable, clock {}".format("with" if enabled else "without",
                                                            "in most cycles" if busy else "gated most cycles")
            registers[name] = (group, enabled, rate, mw)
            gates[group][0] += 1
            gates[group][1] += mw
            if busy:
                entry = units[unit_of(name)]
                if enabled:
                    entry[0] += 1
                    entry[1] += mw
                else:
                    entry[2] += 1
                    entry[3] += mw
        elif kind == "buffer":
            gates[group][2] += 1
            gates[group][3] += mw
            key = {"RTL stall gate": "clock tree buffers under the RTL stall gates",
                   "RTL gate with an enable": "clock tree buffers under the other RTL gates",
                   "power recovery gate": "clock tree buffers under the power recovery gates"}.get(
                       gate_kind(group), "clock tree buffers under the ports")
        elif kind == "gate":
            key = "clock gates"
        elif kind == "macro" or cell.startswith("RM_IHPSG13"):
            key = "memories"
        else:
            key = "logic and other cells"
        groups[key][0] += 1
        groups[key][1] += mw

    if arguments.json:
        unit_power = collections.defaultdict(float)
        for name, (cell, mw) in power.items():
            kind = kinds.get(name, (None, None))[0]
            if kind == "register":
                unit_power[unit_of(name)] += mw
        with open(arguments.json, "w") as handle:
            json.dump({"label": arguments.label, "total_mw": total,
                       "groups": {k: v for k, v in groups.items()},
                       "register_units": dict(unit_power),
                       "gates": len([n for n, (k, g) in kinds.items() if k == "gate"])}, handle, indent=1)

    label = f" ({arguments.label})" if arguments.label else ""
    print(table(f"Power by group{label}, {total:.3f} mW", ["group", "instances", "mW", "share"],
                [[k, v[0], f"{v[1]:.3f}", f"{100 * v[1] / total:.1f}%"] for k, v in groups.items()]))

    rows = []
    for unit in sorted(units, key=lambda u: -(units[u][1] + units[u][3])):
        e = units[unit]
        rows.append([unit, e[0], f"{e[1]:.3f}", e[2], f"{e[3]:.3f}"])
    print(table(f"Registers clocked in most cycles, by unit{label}",
                ["unit", "with an enable", "mW", "without", "mW"], rows))

    rows = []
    for group in sorted(gates, key=lambda g: -(gates[g][1] + gates[g][3])):
        g = gates[group]
        if group in ("core_clk", "host_clk"):
            duty = "1"
        else:
            pin = activity.get(f"{group}.GCLK")
            clk = activity.get(f"{group}.CLK")
            if pin is None or clk is None:
                raise SystemExit(f"no activity at the gate {group}")
            duty = f"{pin[0] / clk[0]:.4f}" if clk[0] else "0"
        rows.append([group.replace(".u_cell", ""), gate_kind(group), duty, g[0], f"{g[1]:.3f}", g[2], f"{g[3]:.3f}"])
    print(table(f"Registers and tree buffers by clock gate{label}",
                ["gate", "kind", "clocks passed", "registers", "mW", "tree buffers", "mW"], rows))

    rows = []
    for title, patterns, enable, pins in PLANNED_GROUPS:
        members = [n for n in registers if any(fnmatch.fnmatchcase(base_name(n), p) for p in patterns)]
        if not members:
            raise SystemExit(f"the group {title} matches no register")
        mw = sum(registers[n][3] for n in members)
        rate = sum(registers[n][2] for n in members) / len(members)
        clocks = collections.Counter(gate_kind(registers[n][0]) for n in members)
        duties = []
        for pin in pins:
            if pin not in activity:
                raise SystemExit(f"no activity at {pin}")
            duties.append(activity[pin][1])
        duty = f"{min(duties):.5f}" if duties else "not measured"
        rows.append([title, len(members), f"{mw:.3f}", f"{rate:.3f}", ", ".join(sorted(clocks)), enable, duty])
    print(table(f"Register groups to gate{label}",
                ["group", "registers", "mW", "clocks per cycle", "clock from", "enable", "enable duty at most"], rows))


if __name__ == "__main__":
    sys.exit(main())
