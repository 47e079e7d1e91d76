#!/usr/bin/env python3
"""Cubeb-TRK floorplan check."""

import argparse
import os
import re
import sys

from pin_order import read_pins

BIG = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SMALL = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Memories: master, orientation, row
MACROS = {
    "release": {
        "u_sample_ram0": (BIG, "N", "north"),
        "u_sample_ram1": (BIG, "N", "north"),
        "u_code_ram0": (SMALL, "N", "north"),
        "u_sample_ram2": (BIG, "FS", "second"),
        "u_sample_ram3": (BIG, "FS", "second"),
        "u_code_ram1": (SMALL, "FS", "second"),
        "u_surface_ram0": (BIG, "FS", "south"),
        "u_surface_ram1": (BIG, "FS", "south"),
    },
    "compact": {
        "u_sample_ram0": (BIG, "N", "north"),
        "u_sample_ram1": (BIG, "N", "north"),
        "u_sample_ram2": (BIG, "FS", "second"),
        "u_sample_ram3": (BIG, "FS", "second"),
        "u_code_ram0": (SMALL, "N", "logic"),
        "u_code_ram1": (SMALL, "FS", "logic"),
        "u_surface_ram0": (BIG, "FS", "south"),
        "u_surface_ram1": (BIG, "FS", "south"),
    },
}

# Rows west to east, and the gap allowed between neighbours
ROWS = {
    "release": {
        "north": (["u_sample_ram0", "u_sample_ram1", "u_code_ram0"], "abutted or open"),
        "second": (["u_sample_ram2", "u_sample_ram3", "u_code_ram1"], "abutted or open"),
        "south": (["u_surface_ram0", "u_surface_ram1"], "abutted or open"),
    },
    "compact": {
        "north": (["u_sample_ram0", "u_sample_ram1"], "halo"),
        "second": (["u_sample_ram2", "u_sample_ram3"], "open"),
        "south": (["u_surface_ram0", "u_surface_ram1"], "halo"),
    },
}

# Memories flush with each core edge
FLUSH = {
    "release": {
        "north": ["u_sample_ram0", "u_sample_ram1", "u_code_ram0"],
        "south": ["u_surface_ram0", "u_surface_ram1"],
        "west": ["u_sample_ram0", "u_sample_ram2", "u_surface_ram0"],
        "east": ["u_code_ram0", "u_code_ram1"],
    },
    "compact": {
        "north": ["u_sample_ram0", "u_sample_ram1"],
        "south": ["u_surface_ram0", "u_surface_ram1"],
        "west": ["u_sample_ram0", "u_sample_ram2", "u_surface_ram0"],
        "east": ["u_sample_ram3", "u_code_ram0", "u_code_ram1"],
    },
}

# Sizes and limits
TARGETS = {
    "release": {"core": (2001.6, 1432.62), "core aspect": 1.4, "die area": None, "die aspect": None,
                "least gap": 60.0, "pocket": None, "utilisation": (0.46, 0.60)},
    "compact": {"core": (1738.08, 1232.28), "core aspect": None, "die area": 2206700.0, "die aspect": 1.4,
                "least gap": 120.0, "pocket": 100.0, "utilisation": (0.65, 0.78)},
}

PIN_SIDES = [
    (r"^(core_clk|core_rst_n|smp_.*)$", "west"),
    (r"^(host_clk|host_rst_n|reg_.*|irq_.*)$", "east"),
    (r"^scan_.*$", "south"),
]
EDGES = ["west", "east", "south", "north"]
HALO = 10.0
CHANNEL = (90.0, 110.0)
LAYERS = ("Metal1", "TopMetal1")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TOLERANCE = 0.01

failures = []
passes = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    (passes if ok else failures).append(text)


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in open(path):
        # Follow an include of the shared settings, which name their folder
        # through DESIGN_CONFIG, and stop on any other make expression
        include = re.match(r"\s*-?include\s+(.*)$", line)
        if include:
            name = include.group(1).strip().replace("$(dir $(DESIGN_CONFIG))",
                                                    os.path.join(os.path.dirname(path), ""))
            if "$" in name or not os.path.isfile(name):
                sys.exit("floorplan_check: cannot follow %s in %s" % (include.group(1).strip(), path))
            read_settings(name, settings)
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_order(path):
    if path.endswith(".def"):
        return read_pins(path)
    edges = {}
    for line in open(path):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        edge, index, name = line.split()
        edges.setdefault(edge, []).append((int(index), name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def compare_order(edges, reference_edges, reference):
    for edge in EDGES:
        have = edges.get(edge, [])
        want = reference_edges.get(edge, [])
        if not have and not want:
            continue
        if sorted(have) != sorted(want):
            missing = [name for name in want if name not in have]
            extra = [name for name in have if name not in want]
            check(False, "%s edge pins differ from %s:%s%s" % (
                edge, reference, " missing " + " ".join(missing[:5]) if missing else "",
                " extra " + " ".join(extra[:5]) if extra else ""))
            continue
        place = next((i for i, (a, b) in enumerate(zip(have, want)) if a != b), None)
        if place is None:
            check(True, "%s pin order as in %s (%d pins)" % (edge, reference, len(have)))
        else:
            check(False, "%s pin order differs from %s at place %d: %s, expected %s"
                  % (edge, reference, place, have[place], want[place]))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / scale, float(y) / scale, int(n), float(sx) / scale)
            for x, y, n, sx in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient))
        elif entry.strip():
            check(False, "component without a placement: " + entry.split()[1])
    pins = []
    pin_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (pin_section.group(1).split(";") if pin_section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if name:
            pins.append((name.group(1).replace("\\", ""), layer.group(1) if layer else None,
                         (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
                         use.group(1) if use else "SIGNAL"))
    blockages = []
    for soft, box in re.findall(r"- PLACEMENT( \+ SOFT)?.*?RECT (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", text):
        blockages.append((bool(soft), [float(v) / scale for v in re.findall(r"-?\d+", box)]))
    return die, rows, components, pins, blockages, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layout", choices=sorted(TARGETS), default="release",
                        help="floorplan to hold the layout to: release 1.0 or the compact derivative")
    parser.add_argument("--pin-order", metavar="REF",
                        help="pin order to compare with, from flow/pin_order.txt or a DEF")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so keep-outs are not judged")
    args = parser.parse_args()
    macros = MACROS[args.layout]
    targets = TARGETS[args.layout]

    print("Checking " + args.def_file + " against " + args.config
          + ("" if args.layout == "release" else ", " + args.layout + " layout"))
    settings = read_settings(args.config)
    sizes = read_sizes(args.lef)

    # Settings
    core_setting = [float(v) for v in settings["CORE_AREA"].split()]
    width, height = core_setting[2] - core_setting[0], core_setting[3] - core_setting[1]
    check(abs(width - targets["core"][0]) <= 1.0 and abs(height - targets["core"][1]) <= 1.0,
          "core setting %.2f x %.2f um" % (width, height))
    if targets["core aspect"]:
        check(abs(width / height - targets["core aspect"]) <= TOLERANCE, "core aspect %.3f" % (width / height))
    if targets["die area"]:
        die_setting = [float(v) for v in settings["DIE_AREA"].split()]
        die_width, die_height = die_setting[2] - die_setting[0], die_setting[3] - die_setting[1]
        check(die_width * die_height <= targets["die area"], "die setting %.2f x %.2f um, %.0f um2 (at most %.0f)"
              % (die_width, die_height, die_width * die_height, targets["die area"]))
        check(abs(die_width / die_height - targets["die aspect"]) <= TOLERANCE,
              "die aspect %.3f" % (die_width / die_height))
    check((settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == LAYERS,
          "routing layers %s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))

    # Die and core of the layout
    die, rows, components, pins, blockages, text = read_def(args.def_file)
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 3.78]
    check(all(abs(a - b) <= 0.05 for a, b in zip(core, core_setting)),
          "core in the layout %.2f %.2f %.2f %.2f" % tuple(core))
    if targets["die area"]:
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        check(die_area <= targets["die area"], "die in the layout %.2f x %.2f um, %.0f um2"
              % (die[2] - die[0], die[3] - die[1], die_area))

    # Macros: orientation, rows, flush edges, gaps
    boxes = {}
    for name, master, x, y, orient in components:
        if not master.startswith("RM_"):
            continue
        wrapper = re.sub(r"[./]u_macro$", "", name)
        if wrapper not in macros:
            check(False, "unknown macro %s (%s)" % (name, master))
            continue
        expected_master, expected_orient, _ = macros[wrapper]
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[wrapper] = (x, y, x + w, y + h)
        check(master == expected_master, "%s is a %s" % (name, master))
        check(orient == expected_orient, "%s orientation %s, expected %s" % (name, orient, expected_orient))
    check(sorted(boxes) == sorted(macros), "all eight memories placed (%d found)" % len(boxes))
    if sorted(boxes) != sorted(macros):
        return finish()
    left, bottom, right, top = core
    for edge, names in FLUSH[args.layout].items():
        for wrapper in names:
            box = boxes[wrapper]
            offset = {"north": box[3] - top, "south": box[1] - bottom,
                      "west": box[0] - left, "east": box[2] - right}[edge]
            check(abs(offset) <= 0.01, "%s flush with the %s edge" % (wrapper, edge))
    channel = boxes["u_sample_ram0"][1] - boxes["u_sample_ram2"][3]
    check(CHANNEL[0] <= channel <= CHANNEL[1], "sample channel %.1f um" % channel)
    if args.layout == "release":
        check(abs(boxes["u_code_ram1"][3] - boxes["u_sample_ram2"][3]) <= 0.01, "u_code_ram1 faces the channel")
    for row, (names, rule) in ROWS[args.layout].items():
        for west, east in zip(names, names[1:]):
            gap = boxes[east][0] - boxes[west][2]
            row_bottom = min(boxes[west][1], boxes[east][1])
            row_top = max(boxes[west][3], boxes[east][3])
            soft = any(s and b[0] <= boxes[west][2] + HALO + 0.01 and b[2] >= boxes[east][0] - HALO - 0.01
                       and b[1] < row_top and b[3] > row_bottom for s, b in blockages)
            opened = gap >= targets["least gap"] and soft
            ok = {"abutted or open": abs(gap) <= 0.01 or opened,
                  "halo": HALO <= gap <= HALO + 1.0,
                  "open": opened}[rule]
            check(ok, "gap %s to %s %.1f um%s" % (west, east, gap, " with a soft blockage" if soft else ""))

    # Logic region and east pockets of the compact floorplan
    if args.layout == "compact":
        logic = (max(boxes["u_surface_ram0"][3], boxes["u_surface_ram1"][3]),
                 min(boxes["u_sample_ram2"][1], boxes["u_sample_ram3"][1]))
        for wrapper in ("u_code_ram0", "u_code_ram1"):
            check(logic[0] <= boxes[wrapper][1] and boxes[wrapper][3] <= logic[1],
                  "%s in the logic region, %.2f to %.2f um (region %.2f to %.2f um)"
                  % (wrapper, boxes[wrapper][1], boxes[wrapper][3], logic[0], logic[1]))
        check(boxes["u_code_ram0"][1] >= boxes["u_code_ram1"][3], "u_code_ram0 above u_code_ram1")
        for wrapper in ("u_sample_ram1", "u_surface_ram1"):
            pocket = right - boxes[wrapper][2]
            check(pocket >= targets["pocket"], "east pocket beside %s %.1f um" % (wrapper, pocket))

    # Keep-outs: no standard cell within the halo of a memory
    cell_area = 0.0
    macro_area = 0.0
    intruders = []
    for name, master, x, y, orient in components:
        w, h = sizes[master]
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            continue
        if master.startswith("RM_"):
            macro_area += w * h
            continue
        cell_area += w * h
        for wrapper, box in boxes.items():
            if (x < box[2] + HALO - 0.005 and x + w > box[0] - HALO + 0.005
                    and y < box[3] + HALO - 0.005 and y + h > box[1] - HALO + 0.005):
                intruders.append(name)
                break
    if args.global_placement:
        print("skip  keep-outs: cells are not legalized before detailed placement (%d inside)"
              % len(intruders))
    else:
        check(not intruders, "no cell within %.0f um of a memory (%d inside%s)"
              % (HALO, len(intruders), ", such as " + intruders[0] if intruders else ""))

    # Utilisation: cells and macros over the core
    core_area = (right - left) * (top - bottom)
    utilisation = (cell_area + macro_area) / core_area
    limits = targets["utilisation"]
    check(limits[0] <= utilisation <= limits[1],
          "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)"
          % (100 * utilisation, cell_area, macro_area, core_area))

    # Pins by interface and edge, on signal layers
    misplaced = []
    edges = {}
    sides = {}
    for name, layer, place, use in pins:
        if use in ("POWER", "GROUND"):
            continue
        if place is None or layer not in SIGNAL_LAYERS:
            misplaced.append("%s unplaced or on %s" % (name, layer))
            continue
        x, y = place
        side = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else
                "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside")
        expected = next((s for pattern, s in PIN_SIDES if re.match(pattern, name)), None)
        if side != expected:
            misplaced.append("%s on the %s edge, expected %s" % (name, side, expected))
        edges.setdefault(side, []).append((y if side in ("west", "east") else x, name))
        sides.setdefault(expected, []).append((name, x, y))
    check(pins and not misplaced, "%d signal pins on their edges%s"
          % (len(pins), "; " + "; ".join(misplaced[:5]) if misplaced else ""))

    # Pin windows of the compact floorplan
    if args.layout == "compact":
        channel_window = (boxes["u_sample_ram2"][3], boxes["u_sample_ram0"][1])
        outside = [(n, y) for n, x, y in sides.get("west", []) if not channel_window[0] <= y <= channel_window[1]]
        check(sides.get("west") and not outside, "%d west pins beside the sample channel, %.2f to %.2f um%s"
              % (len(sides.get("west", [])), channel_window[0], channel_window[1],
                 "".join("; %s at %.2f" % entry for entry in outside[:5])))
        codes = [(boxes[w][1], boxes[w][3]) for w in ("u_code_ram1", "u_code_ram0")]
        outside = [(n, y) for n, x, y in sides.get("east", []) if not logic[0] <= y <= logic[1]
                   or any(low <= y <= high for low, high in codes)]
        check(sides.get("east") and not outside,
              "%d east pins in the logic region, %.2f to %.2f um, clear of the code memories%s"
              % (len(sides.get("east", [])), logic[0], logic[1],
                 "".join("; %s at %.2f" % entry for entry in outside[:5])))
        pocket = (boxes["u_surface_ram1"][2], right)
        outside = [(n, x) for n, x, y in sides.get("south", []) if not pocket[0] < x <= pocket[1]]
        check(sides.get("south") and not outside, "%d scan pins in the surface row's east pocket, %.2f to %.2f um%s"
              % (len(sides.get("south", [])), pocket[0], pocket[1],
                 "".join("; %s at %.2f" % entry for entry in outside[:5])))

    # Pin order against the reference, edge by edge
    if args.pin_order:
        try:
            reference_edges = read_order(args.pin_order)
        except (OSError, ValueError, AttributeError, SystemExit) as error:
            check(False, "pin order of %s unreadable: %s" % (args.pin_order, error))
        else:
            compare_order({edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()},
                          reference_edges, args.pin_order)

    # Supply grid: its pins on TopMetal1, nothing on TopMetal2
    supply_pins = [p for p in pins if p[3] in ("POWER", "GROUND")]
    check(supply_pins and all(p[1] == "TopMetal1" for p in supply_pins),
          "%d supply pins on TopMetal1" % len(supply_pins))
    check("TopMetal2" not in text.split("END PINS")[-1] and not any(p[1] == "TopMetal2" for p in pins),
          "nothing on TopMetal2")
    return finish()


def finish():
    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
