#!/usr/bin/env python3
"""Cubeb-TRK crosstalk estimate for a shorter period

Reads the stages that lose most to crosstalk on the worst paths of a routed
layout (the .stages files of make crosstalk), the coupling and ground
capacitance of each named net from the sign-off's extraction, and each net's
wire length by layer from the routed DEF. For each endpoint it then estimates
the slack with crosstalk at the new period, as it stands and with the nets that
it names promoted to Metal4 and Metal5, given double spacing, or both.

The model is first-order and stated in the output: a net's crosstalk loss
scales with its coupling capacitance; promotion scales the coupling of the
length that leaves Metal1 to Metal3 by the ratio of the layers' global-route
use (the chance that a neighbouring track is taken); double spacing scales
the same-layer coupling by the spacing factor. The remaining loss of a path,
on nets that the stages file does not name, is carried over unchanged.
"""

import argparse
import re
import sys
from collections import defaultdict


def read_stages(paths):
    """Return [(endpoint, mode, slack_without, slack_with, [(net, loss, step)])]"""
    endpoints = []
    head = re.compile(r"^(\S+): slack (-?[\d.]+) without, (-?[\d.]+) with crosstalk$")
    stage = re.compile(r"^\s+(\S+)\s+loses (-?[\d.]+) ns of (-?[\d.]+) ns, net (\S+)$")
    for path in paths:
        mode = path.rsplit("/", 1)[-1].split("_")[0]
        current = None
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if not line:
                    continue
                match = head.match(line)
                if match:
                    current = (match.group(1), mode, float(match.group(2)), float(match.group(3)), [])
                    endpoints.append(current)
                    continue
                match = stage.match(line)
                if match and current is not None:
                    current[4].append((match.group(4), float(match.group(2)), float(match.group(3))))
                    continue
                if "was not found without crosstalk" in line:
                    current = None
                    continue
                raise SystemExit(f"{path}: cannot read the line: {line}")
    if not endpoints:
        raise SystemExit("no endpoint found in the stages files")
    return endpoints


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Return {net: (ground_pf, coupling_pf, {aggressor: pf})} for the wanted nets"""
    names = {}
    scale = None
    result = {}
    with open(path) as handle:
        in_map = False
        net = None
        in_cap = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                scale = float(parts[1]) * {"PF": 1.0, "FF": 1e-3}[parts[2]]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                    key, name = line.split(None, 1)
                    names[key] = unescape(name.strip())
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, unescape(key))
                net = name if name in wanted else None
                if net is not None:
                    result[net] = [0.0, 0.0, defaultdict(float)]
                in_cap = False
                continue
            if net is None:
                continue
            if line.startswith("*CAP"):
                in_cap = True
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                in_cap = False
                if line.startswith("*END"):
                    net = None
                continue
            if in_cap:
                parts = line.split()
                if len(parts) == 3:
                    result[net][0] += float(parts[2])
                elif len(parts) == 4:
                    other = parts[2].split(":")[0]
                    other = names.get(other, unescape(other))
                    result[net][1] += float(parts[3])
                    result[net][2][other] += float(parts[3])
                else:
                    raise SystemExit(f"{path}: cannot read the capacitance line: {line.strip()}")
    if scale is None:
        raise SystemExit(f"{path}: no C_UNIT line")
    missing = wanted - set(result)
    if missing:
        raise SystemExit(f"{path}: no parasitics for {sorted(missing)[:5]}")
    return {net: (g * scale, c * scale, {k: v * scale for k, v in a.items()}) for net, (g, c, a) in result.items()}


def read_def_lengths(path, wanted):
    """Return {net: {layer: um}} of each wanted net's routed wire, and
    {net: {(instance, pin)}} of its connections"""
    lengths = {}
    connections = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    units = None
    segment = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
    with open(path) as handle:
        in_nets = False
        net = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                net = name if name in wanted else None
                if net is not None:
                    lengths[net] = defaultdict(float)
                    connections[net] = set()
            if net is None:
                continue
            if "ROUTED" not in line and "NEW" not in line:
                for instance, pin in connection.findall(line):
                    connections[net].add((unescape(instance), pin))
            match = segment.search(line)
            if match:
                layer, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                lengths[net][layer] += (abs(float(x2) - float(x1)) + abs(float(y2) - float(y1))) / units
            if stripped.endswith(";"):
                net = None
    if units is None:
        raise SystemExit(f"{path}: no distance units")
    missing = wanted - set(lengths)
    if missing:
        raise SystemExit(f"{path}: no routed wire for {sorted(missing)[:5]}")
    return lengths, connections


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("stages", nargs="+", help=".stages files of make crosstalk (setup, slow corner)")
    parser.add_argument("--spef", required=True, help="sign-off extraction of the slow corner")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--period-change", type=float, required=True, help="period lost, ns")
    parser.add_argument("--uncertainty-change", type=float, required=True, help="setup uncertainty saved, ns")
    parser.add_argument("--use", action="append", default=[], metavar="LAYER=PCT",
                        help="global-route use of a layer, in percent")
    parser.add_argument("--spacing-factor", type=float, default=0.4,
                        help="share of same-layer coupling left at double spacing")
    parser.add_argument("--promote", default="Metal4,Metal5", help="layers that promoted nets take")
    arguments = parser.parse_args()

    use = {}
    for item in arguments.use:
        layer, value = item.split("=")
        use[layer] = float(value) / 100
    promote = arguments.promote.split(",")
    for layer in ["Metal1", "Metal2", "Metal3"] + promote:
        if layer not in use:
            raise SystemExit(f"no use given for {layer}")
    target_use = sum(use[layer] for layer in promote) / len(promote)

    endpoints = read_stages(arguments.stages)
    wanted = {net for endpoint in endpoints for net, _, _ in endpoint[4]}
    parasitics = read_spef(arguments.spef, wanted)
    lengths, connections = read_def_lengths(arguments.def_file, wanted)

    # Each stage's pin must lie on its net in this DEF, or the stages belong
    # to another layout
    for path in arguments.stages:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s+(\S+)/(\S+)\s+loses .* net (\S+)$", line.rstrip("\n"))
                if match and (match.group(1), match.group(2)) not in connections[match.group(3)]:
                    raise SystemExit(f"{path}: {match.group(1)}/{match.group(2)} is not on net {match.group(3)} "
                                     f"in {arguments.def_file}; the stages come from another layout")

    print(f"model: promotion to {', '.join(promote)} (use {100 * target_use:.1f}%) scales the coupling of the "
          f"length on Metal1 to Metal3 by use ratio; double spacing leaves {arguments.spacing_factor:.2f} of it; "
          f"the period loses {arguments.period_change:.3f} ns and the uncertainty gives back "
          f"{arguments.uncertainty_change:.3f} ns")
    print()
    print("net\tlength_um\tlower_share\tcoupling_share\tloss_ns\tpromoted_ns\tspaced_ns\tboth_ns")
    net_rows = {}
    for net in sorted(wanted):
        ground, coupling, _ = parasitics[net]
        by_layer = lengths[net]
        total = sum(by_layer.values())
        lower = sum(by_layer.get(layer, 0.0) for layer in ("Metal1", "Metal2", "Metal3"))
        lower_share = lower / total if total else 0.0
        lower_use = (sum(by_layer.get(layer, 0.0) * use[layer] for layer in ("Metal1", "Metal2", "Metal3")) / lower
                     if lower else target_use)
        ratio = min(1.0, target_use / lower_use) if lower_use else 1.0
        promoted = (1 - lower_share) + lower_share * ratio
        spaced = arguments.spacing_factor
        both = spaced * promoted
        net_rows[net] = (total, lower_share, coupling / (coupling + ground) if coupling + ground else 0.0,
                         promoted, spaced, both)

    seen = set()
    for endpoint, mode, without, with_, stages in endpoints:
        for net, loss, _ in stages:
            if net in seen:
                continue
            seen.add(net)
            total, lower_share, share, promoted, spaced, both = net_rows[net]
            print(f"{net}\t{total:.0f}\t{lower_share:.2f}\t{share:.2f}\t{loss:.3f}\t"
                  f"{loss * promoted:.3f}\t{loss * spaced:.3f}\t{loss * both:.3f}")
    print()
    print("endpoint\tmode\tslack_with\tnamed_loss\tnew_period\tpromoted\tspaced\tboth")
    worst_both = None
    for endpoint, mode, without, with_, stages in endpoints:
        named = sum(loss for _, loss, _ in stages)
        base = with_ - arguments.period_change + arguments.uncertainty_change
        gains = []
        for index in (3, 4, 5):
            gains.append(sum(loss * (1 - net_rows[net][index]) for net, loss, _ in stages))
        print(f"{endpoint}\t{mode}\t{with_:.3f}\t{named:.3f}\t{base:.3f}\t{base + gains[0]:.3f}\t"
              f"{base + gains[1]:.3f}\t{base + gains[2]:.3f}")
        worst_both = base + gains[2] if worst_both is None else min(worst_both, base + gains[2])
    print()
    print(f"ESTIMATE worst slack with crosstalk at the new period, both rules: {worst_both:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
