#!/usr/bin/env python3
"""Cubeb-TRK spare-cell check."""

import argparse
import os
import re
import sys

from revision_check import ReadError, find_lef, pin_nets, read_def, read_lef

ROLES = {
    "flop_0": "sg13g2_sdfrbpq_1",
    "flop_1": "sg13g2_sdfrbpq_1",
    "mux2": "sg13g2_mux2_1",
    "nand2_0": "sg13g2_nand2_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1",
    "nor2_1": "sg13g2_nor2_1",
    "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1",
    "xor2": "sg13g2_xor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "inv_0": "sg13g2_inv_1",
    "inv_1": "sg13g2_inv_1",
    "buf": "sg13g2_buf_4",
    "diode": "sg13g2_antennanp",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
GATE_ROLE = ("clock_gate", "sg13g2_slgcp_1")
TIES = {"tielo": ("L_LO", "low"), "tiehi": ("L_HI", "high")}
HIGH_INPUTS = ("RESET_B",)
SPARE = re.compile(r"spare_(\d+)_(\w+)$")

BAND_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BAND = 40.0
REACH = 150.0
SKIPPED = ("sg13g2_fill", "sg13g2_decap")
SKIPPED_CLASSES = ("BLOCK", "CORE SPACER", "CORE WELLTAP", "ENDCAP")
TOLERANCE = 0.005

failures = []
passes = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    (passes if ok else failures).append(text)


def finish():
    print("spare check: %d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


def placed_box(place, size):
    x, y, orient, _ = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_point(place, size, point):
    """A point of a master in die coordinates, for a DEF orientation."""
    x, y, orient, _ = place
    width, height = size
    px, py = point
    local = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
             "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}[orient]
    return (x + local[0], y + local[1])


def overlaps(a, b):
    return (a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE
            and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE)


def pin_edge(place, master):
    """Edge of a placed macro that most of its signal pins lie on, and its band."""
    size = master["size"]
    box = placed_box(place, size)
    votes = {}
    for pin in master["pins"].values():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        for rect in pin["rects"]:
            x, y = placed_point(place, size, ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
            distances = {"south": y - box[1], "north": box[3] - y, "west": x - box[0], "east": box[2] - x}
            edge = min(distances, key=distances.get)
            votes[edge] = votes.get(edge, 0) + 1
    if not votes:
        return None, None
    edge = max(votes, key=votes.get)
    band = {"south": (box[0], box[1] - BAND, box[2], box[1]),
            "north": (box[0], box[3], box[2], box[3] + BAND),
            "west": (box[0] - BAND, box[1], box[0], box[3]),
            "east": (box[2], box[1], box[2] + BAND, box[3])}[edge]
    return edge, band


def parse_box(text):
    name, _, numbers = text.partition("=")
    values = [float(v) for v in numbers.split(",")]
    if not name or len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise argparse.ArgumentTypeError("expected NAME=x0,y0,x1,y1 in um, got " + text)
    return name, tuple(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files (default: the kit's standard cells and the DEF's memories)")
    parser.add_argument("--min-clusters", type=int, default=45)
    parser.add_argument("--used", nargs="+", default=[], metavar="NAME",
                        help="spares that an ECO connected, whose pins may leave the tie nets")
    parser.add_argument("--eco", action="store_true",
                        help="report every spare whose pins left the tie nets as used, rather than fail")
    parser.add_argument("--exempt", action="append", default=[], type=parse_box, metavar="NAME=x0,y0,x1,y1",
                        help="area whose cells the spread rule leaves out")
    parser.add_argument("--floorplan", action="store_true",
                        help="the design's cells are not placed yet, so the spread is not judged")
    parser.add_argument("--map", metavar="OUT.csv", help="write the spare map")
    args = parser.parse_args()

    # Read the layout and the masters it uses
    print("spare check: reading " + args.def_file)
    try:
        design = read_def(args.def_file)
        lefs = args.lef or [find_lef("sg13g2_stdcell")] + [
            find_lef(m) for m in sorted(set(design["instances"].values())) if m.startswith("RM_")]
        print("spare check: reading " + " ".join(lefs))
        masters = {}
        for path in lefs:
            read_lef([path], masters)
    except (OSError, ReadError) as error:
        check(False, "inputs unreadable: %s" % error)
        return finish()
    instances = design["instances"]
    places = design["places"]
    unknown = sorted(set(m for m in instances.values() if m not in masters or not masters[m]["size"]))
    check(not unknown, "every master in the LEF%s" % (": missing " + " ".join(unknown[:5]) if unknown else ""))
    if unknown:
        return finish()
    print("spare check: %d instances, %d nets" % (len(instances), len(design["nets"])))

    # Clusters by index, cells by role
    clusters = {}
    strangers = []
    for name, master in instances.items():
        match = SPARE.match(name)
        if not match:
            if name.startswith("spare_"):
                strangers.append(name)
            continue
        index, role = int(match.group(1)), match.group(2)
        if role not in ROLES and role != GATE_ROLE[0]:
            strangers.append(name)
            continue
        clusters.setdefault(index, {})[role] = name
    check(not strangers, "no spare outside the cluster roles%s"
          % (" (found %s)" % " ".join(strangers[:5]) if strangers else ""))
    count = max(clusters) + 1 if clusters else 0
    missing = [k for k in range(count) if k not in clusters]
    check(count >= args.min_clusters and not missing, "%d clusters, indices 0 to %d%s (at least %d)"
          % (len(clusters), count - 1, ", missing " + " ".join(map(str, missing[:10])) if missing else "",
             args.min_clusters))
    if not clusters:
        return finish()

    # Roles and masters in every cluster, a clock gate in the even ones
    wrong = []
    gates = 0
    for index in sorted(clusters):
        expected = dict(ROLES)
        if index % 2 == 0:
            expected[GATE_ROLE[0]] = GATE_ROLE[1]
        cells = clusters[index]
        for role, master in expected.items():
            if role not in cells:
                wrong.append("spare_%d_%s missing" % (index, role))
            elif instances[cells[role]] != master:
                wrong.append("%s is a %s, not a %s" % (cells[role], instances[cells[role]], master))
        for role in cells:
            if role not in expected:
                wrong.append("%s in an odd cluster" % cells[role])
        gates += GATE_ROLE[0] in cells
    spares = [name for cells in clusters.values() for name in cells.values()]
    check(not wrong, "%d spares, %d per cluster and a clock gate in each of the %d even clusters%s"
          % (len(spares), len(ROLES), gates, "; " + "; ".join(wrong[:8]) if wrong else ""))

    # Spares apart from the design's cells
    spare_set = set(spares)
    spare_area = sum(masters[instances[n]]["size"][0] * masters[instances[n]]["size"][1] for n in spares)
    design_cells = [n for n, m in instances.items() if n not in spare_set and not m.startswith(SKIPPED)
                    and masters[m]["class"] not in SKIPPED_CLASSES]
    design_area = sum(masters[instances[n]]["size"][0] * masters[instances[n]]["size"][1] for n in design_cells)
    print("info  spares: %d cells, %.1f um2 (%.2f%% of the standard cells, %.2f%% of their area)"
          % (len(spares), spare_area, 100.0 * len(spares) / (len(spares) + len(design_cells)),
             100.0 * spare_area / (spare_area + design_area)))
    print("info  design cells apart from the spares: %d cells, %.1f um2" % (len(design_cells), design_area))

    # Placement status
    loose = [n for n in spares if places.get(n, (0, 0, "N", "UNPLACED"))[3] != "FIXED"]
    check(not loose, "every spare FIXED%s" % (" (%d not, such as %s)" % (len(loose), loose[0]) if loose else ""))

    # Tie connections: inputs on the cluster's tie nets, outputs open
    on_net = pin_nets(design)
    deviations = {}
    for index, cells in sorted(clusters.items()):
        tie_nets = {"low": "spare_%d_low" % index, "high": "spare_%d_high" % index}
        members = set(cells.values())
        for side, net in tie_nets.items():
            tie = "tielo" if side == "low" else "tiehi"
            if net not in design["nets"]:
                deviations.setdefault(cells.get(tie, net), []).append("net %s is missing" % net)
                continue
            for inst, pin in design["nets"][net]:
                if inst not in members:
                    deviations.setdefault(cells.get(tie, net), []).append("%s/%s on %s" % (inst, pin, net))
        for role, name in cells.items():
            master = masters[instances[name]]
            for pin, shape in sorted(master["pins"].items()):
                if shape["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                if role in TIES:
                    expected = tie_nets[TIES[role][1]] if pin == TIES[role][0] else None
                elif shape["direction"] == "OUTPUT":
                    expected = None
                else:
                    expected = tie_nets["high" if pin in HIGH_INPUTS else "low"]
                actual = on_net.get((name, pin))
                if actual != expected:
                    deviations.setdefault(name, []).append("%s on %s, not %s" % (
                        pin, actual or "no net", expected or "open"))
    allowed = set(args.used)
    unexpected = {n: d for n, d in deviations.items() if not args.eco and n not in allowed}
    unused = sorted(n for n in allowed if n not in deviations)
    for name, details in sorted(deviations.items()):
        if name not in unexpected:
            print("info  used %s: %s" % (name, "; ".join(details)))
    for name, details in sorted(unexpected.items()):
        print("FAIL  %s leaves its ties: %s" % (name, "; ".join(details[:6])))
    check(not unexpected, "tie connections of %d clusters: inputs on the cluster's low net, RESET_B on its high "
          "net, outputs open%s" % (len(clusters), "; %d spares used" % len(deviations) if deviations else ""))
    if allowed:
        check(not unused, "every spare named as used is connected%s"
              % (" (still tied: %s)" % " ".join(unused) if unused else ""))

    # Pin-access bands of the 512x64 memories
    bands = []
    for name, master in sorted(instances.items()):
        if master != BAND_MASTER:
            continue
        if name not in places:
            check(False, "memory %s is not placed" % name)
            continue
        edge, band = pin_edge(places[name], masters[master])
        if band is None:
            check(False, "memory %s: no signal pin shapes in its LEF" % name)
            continue
        bands.append((name, band))
        print("info  band of %s, pins on its %s edge: x %.2f to %.2f, y %.2f to %.2f"
              % (name, edge, band[0], band[2], band[1], band[3]))
    check(bool(bands), "%d pin-access bands of %s" % (len(bands), BAND_MASTER))
    boxes = {n: placed_box(places[n], masters[instances[n]]["size"]) for n in spares if n in places}
    intruders = ["%s in the band of %s" % (n, m) for n, box in sorted(boxes.items())
                 for m, band in bands if overlaps(box, band)]
    check(not intruders, "no spare within %.0f um of a 512x64 memory's pin edge%s"
          % (BAND, " (%d inside, such as %s)" % (len(intruders), intruders[0]) if intruders else ""))

    # Cluster outlines and centres
    centres = {}
    outlines = {}
    for index, cells in sorted(clusters.items()):
        placed = [boxes[n] for n in cells.values() if n in boxes]
        if not placed:
            continue
        outlines[index] = (min(b[0] for b in placed), min(b[1] for b in placed),
                           max(b[2] for b in placed), max(b[3] for b in placed))
        centres[index] = ((outlines[index][0] + outlines[index][2]) / 2,
                          (outlines[index][1] + outlines[index][3]) / 2)
    check(len(centres) == len(clusters), "%d of %d clusters placed" % (len(centres), len(clusters)))

    # Spread: every design cell within reach of a cluster's nearest edge
    def reach(x, y, outline):
        return (max(0.0, outline[0] - x, x - outline[2]) + max(0.0, outline[1] - y, y - outline[3]))

    for name, box in args.exempt:
        print("info  exempt %s: x %.2f to %.2f, y %.2f to %.2f" % (name, box[0], box[2], box[1], box[3]))
    unplaced = [n for n in design_cells if n not in places]
    if unplaced and args.floorplan:
        print("skip  spread: the design's cells are not placed before global placement (%d unplaced)"
              % len(unplaced))
    elif unplaced:
        check(False, "spread not judged: %d design cells unplaced, such as %s" % (len(unplaced), unplaced[0]))
    elif centres:
        exempted = {name: 0 for name, _ in args.exempt}
        worst = (-1.0, None, None)
        over = []
        judged = 0
        centre_list = list(centres.items())
        for name in design_cells:
            x0, y0, x1, y1 = placed_box(places[name], masters[instances[name]]["size"])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            area = next((n for n, b in args.exempt if b[0] <= x <= b[2] and b[1] <= y <= b[3]), None)
            if area:
                exempted[area] += 1
                continue
            judged += 1
            distance, index = min((reach(x, y, outlines[k]), k) for k, _ in centre_list)
            if distance > worst[0]:
                worst = (distance, name, (x, y, index))
            if distance > REACH:
                over.append((distance, name, x, y, index))
        for name, cells in exempted.items():
            print("info  exempt %s: %d cells left out" % (name, cells))
        distance, name, (x, y, index) = worst
        print("info  worst spread %.1f um: %s (%s) at %.2f %.2f, nearest cluster %d at %.2f %.2f"
              % (distance, name, instances[name], x, y, index, centres[index][0], centres[index][1]))
        for distance, name, x, y, index in sorted(over, reverse=True)[:5]:
            print("info  %.1f um: %s at %.2f %.2f, nearest cluster %d" % (distance, name, x, y, index))
        check(not over, "%d design cells within %.0f um of a cluster, %d farther (worst %.1f um)"
              % (judged, REACH, len(over), worst[0]))

    # Spare map
    if args.map:
        with open(args.map, "w") as out:
            # name the DEF as make does, through the build link, on any machine
            source = os.path.relpath(os.path.abspath(args.def_file), os.getcwd())
            out.write("# generated by scripts/spare_check.py from %s; do not edit\n" % source)
            out.write("cluster,name,master,role,x,y,centre_x,centre_y,orientation,used\n")
            for index, cells in sorted(clusters.items()):
                for role, name in sorted(cells.items()):
                    box = boxes.get(name)
                    if box is None:
                        out.write("%d,%s,%s,%s,,,,,,%s\n" % (index, name, instances[name], role,
                                                             "yes" if name in deviations else "no"))
                        continue
                    out.write("%d,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%s,%s\n" % (
                        index, name, instances[name], role, box[0], box[1], (box[0] + box[2]) / 2,
                        (box[1] + box[3]) / 2, places[name][2], "yes" if name in deviations else "no"))
        print("info  spare map written to %s (%d spares)" % (args.map, len(spares)))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
