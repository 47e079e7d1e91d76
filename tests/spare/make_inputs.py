#!/usr/bin/env python3
"""Bad inputs for the spare-cell and revision checks."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from revision_check import CELL, find_lef, pin_nets, read_def, read_lef, read_verilog
from spare_check import REACH, SKIPPED, SPARE, placed_box

FOLDED_BIT = 1
PICKED_SPARE = "nand2_0"


def load_of(design, bit, revision):
    side = "high" if (revision >> bit) & 1 else "low"
    pin = "L_HI" if side == "high" else "L_LO"
    net = pin_nets(design)[(CELL % (bit, side), pin)]
    masters = read_lef([find_lef("sg13g2_stdcell")])
    loads = [(i, p) for i, p in design["nets"][net]
             if i != CELL % (bit, side) and masters[design["instances"][i]]["pins"][p]["direction"] != "OUTPUT"]
    if len(loads) != 1:
        sys.exit("make_inputs: bit %d of the real design has %d loads, expected 1" % (bit, len(loads)))
    return net, loads[0]


def fold_netlist(source, target, revision):
    """Tie bit 1's load pin to 1'b0, leaving the tie cell's net without loads."""
    design = read_verilog(source)
    net, (inst, pin) = load_of(design, FOLDED_BIT, revision)
    text = open(source).read()
    pattern = re.compile(r"\.%s\(\s*\\?%s\s*\)" % (re.escape(pin), re.escape(net)))
    text, count = pattern.subn(".%s(1'b0)" % pin, text)
    if count != 1:
        sys.exit("make_inputs: found %d connections of %s to %s" % (count, pin, net))
    open(target, "w").write(text)
    print("make_inputs: %s: %s/%s tied to 1'b0, net %s left without a load" % (target, inst, pin, net))


def rewrite_def(source, target, drop=(), edit_net=None, move=None):
    """Copy a DEF without some components, with nets edited and one component moved."""
    out = []
    section = None
    entry = []
    kept = 0
    header = None
    for line in open(source):
        text = line.strip()
        if section is None:
            match = re.match(r"(COMPONENTS|NETS) \d+ ;", text)
            if match:
                section = match.group(1)
                header = len(out)
                kept = 0
            out.append(line)
            continue
        if text.startswith("END " + section):
            out[header] = "%s %d ;\n" % (section, kept)
            section = None
            out.append(line)
            continue
        entry.append(line)
        if not text.endswith(";"):
            continue
        whole = "".join(entry)
        entry = []
        name = re.match(r"\s*-\s+(\S+)", whole).group(1).replace("\\", "")
        if section == "COMPONENTS":
            if name in drop:
                continue
            if move and name == move[0]:
                whole = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "( %d %d )" % move[1], whole, count=1)
        elif edit_net:
            body = re.match(r"(\s*-\s+\S+)(.*)", whole, re.S)
            stop = re.search(r"(^|\s)[+;]", body.group(2))
            pairs = re.findall(r"\(\s*\S+\s+\S+\s*\)", body.group(2)[:stop.start()])
            pairs = edit_net(name, pairs)
            if pairs is None:
                continue
            whole = "%s %s%s" % (body.group(1), " ".join(pairs), body.group(2)[stop.start():])
        kept += 1
        out.append(whole)
    open(target, "w").write("".join(out))


def pair_names(pair):
    inst, pin = pair.strip("() ").split()
    return inst.replace("\\", ""), pin.replace("\\", "")


def move_load_def(source, target, revision):
    """Move bit 1's load pin onto bit 2's net."""
    design = read_def(source)
    net, load = load_of(design, FOLDED_BIT, revision)
    other, _ = load_of(design, FOLDED_BIT + 1, revision)
    moved = []

    def edit(name, pairs):
        if name == net:
            moved.extend(p for p in pairs if pair_names(p) == load)
            return [p for p in pairs if pair_names(p) != load]
        if name == other:
            return pairs + ["( %s %s )" % load]
        return pairs

    rewrite_def(source, target, edit_net=edit)
    if len(moved) != 1:
        sys.exit("make_inputs: load %s/%s not found on %s" % (load[0], load[1], net))
    print("make_inputs: %s: %s/%s moved from %s to %s" % (target, load[0], load[1], net, other))


def drop_cluster(source, target):
    """Remove the cluster whose loss leaves cells farthest from the rest."""
    design = read_def(source)
    masters = read_lef([find_lef("sg13g2_stdcell")])
    clusters = {}
    for name in design["instances"]:
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(name)
    if len(clusters) < 3:
        sys.exit("make_inputs: %d clusters in %s" % (len(clusters), source))
    centres = {}
    for index, names in clusters.items():
        boxes = [placed_box(design["places"][n], masters[design["instances"][n]]["size"]) for n in names]
        centres[index] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # Score each cluster by the second-nearest distance of the cells nearest it
    score = {index: 0.0 for index in clusters}
    for name, master in design["instances"].items():
        if SPARE.match(name) or master.startswith(SKIPPED) or master not in masters:
            continue
        if name not in design["places"]:
            continue
        box = placed_box(design["places"][name], masters[master]["size"])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        near = sorted((abs(x - cx) + abs(y - cy), k) for k, (cx, cy) in centres.items())[:2]
        score[near[0][1]] = max(score[near[0][1]], near[1][0])
    inner = [k for k in clusters if 0 < k < max(clusters)]
    index = max(inner, key=lambda k: score[k])
    dropped = set(clusters[index])

    def edit(name, pairs):
        kept = [p for p in pairs if pair_names(p)[0] not in dropped]
        return kept if kept else None

    rewrite_def(source, target, drop=dropped, edit_net=edit)
    print("make_inputs: %s: cluster %d removed (%d cells); its cells' next cluster is %.1f um away (reach %.0f um)"
          % (target, index, len(dropped), score[index], REACH))


def untie_spare(source, target):
    """Move one input of a spare in cluster 3 off its tie net."""
    name = "spare_3_" + PICKED_SPARE
    moved = []

    def edit(net, pairs):
        if net == "spare_3_low":
            moved.extend(p for p in pairs if pair_names(p) == (name, "A"))
            return [p for p in pairs if pair_names(p) != (name, "A")]
        if net == "spare_4_low":
            return pairs + ["( %s A )" % name]
        return pairs

    rewrite_def(source, target, edit_net=edit)
    if len(moved) != 1:
        sys.exit("make_inputs: %s/A not on spare_3_low" % name)
    print("make_inputs: %s: %s/A moved from spare_3_low to spare_4_low" % (target, name))


def spare_in_band(source, target):
    """Move cluster 5's inverter to 20 um under a north memory's pin edge."""
    design = read_def(source, nets_wanted=False)
    north = [p for n, p in design["places"].items()
             if design["instances"][n] == "RM_IHPSG13_1P_512x64_c2_bm_bist" and p[2] == "N"]
    if not north or "spare_5_inv_0" not in design["places"]:
        sys.exit("make_inputs: no north memory or no spare_5_inv_0 in " + source)
    x, bottom = north[0][0] + 100.0, north[0][1]
    place = (round(x * design["scale"]), round((bottom - 20.0) * design["scale"]))
    rewrite_def(source, target, move=("spare_5_inv_0", place))
    print("make_inputs: %s: spare_5_inv_0 moved to %.2f %.2f, 20 um under a pin edge"
          % (target, x, bottom - 20.0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["fold-netlist", "move-load", "drop-cluster", "untie-spare", "band"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--revision", default="0x01")
    args = parser.parse_args()
    revision = int(args.revision, 0)
    if args.kind == "fold-netlist":
        fold_netlist(args.source, args.target, revision)
    elif args.kind == "move-load":
        move_load_def(args.source, args.target, revision)
    elif args.kind == "drop-cluster":
        drop_cluster(args.source, args.target)
    elif args.kind == "untie-spare":
        untie_spare(args.source, args.target)
    else:
        spare_in_band(args.source, args.target)


if __name__ == "__main__":
    main()
