#!/usr/bin/env python3
"""Cubeb-TRK floorplan check."""

import argparse
import re
import sys

MACROS = {
    # instance: (master, orientation, row)
    "u_sample_ram0": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "N", "north"),
    "u_sample_ram1": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "N", "north"),
    "u_code_ram0": ("RM_IHPSG13_1P_256x16_c2_bm_bist", "N", "north"),
    "u_sample_ram2": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "FS", "second"),
    "u_sample_ram3": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "FS", "second"),
    "u_code_ram1": ("RM_IHPSG13_1P_256x16_c2_bm_bist", "FS", "second"),
    "u_surface_ram0": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "FS", "south"),
    "u_surface_ram1": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "FS", "south"),
}
ROWS = {
    "north": ["u_sample_ram0", "u_sample_ram1", "u_code_ram0"],
    "second": ["u_sample_ram2", "u_sample_ram3", "u_code_ram1"],
    "south": ["u_surface_ram0", "u_surface_ram1"],
}
PIN_SIDES = [
    (r"^(core_clk|core_rst_n|smp_.*)$", "west"),
    (r"^(host_clk|host_rst_n|reg_.*|irq_.*)$", "east"),
    (r"^scan_.*$", "south"),
]
CORE_SIZE = (2001.6, 1432.62)
ASPECT = 1.4
HALO = 10.0
CHANNEL = (90.0, 110.0)
LEAST_GAP = 60.0
UTILISATION = (0.46, 0.60)
LAYERS = ("Metal1", "TopMetal1")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TOLERANCE = 0.01

failures = []
passes = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    (passes if ok else failures).append(text)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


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
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so keep-outs are not judged")
    args = parser.parse_args()

    print("Checking " + args.def_file + " against " + args.config)
    settings = read_settings(args.config)
    sizes = read_sizes(args.lef)

    # Settings
    core_setting = [float(v) for v in settings["CORE_AREA"].split()]
    width, height = core_setting[2] - core_setting[0], core_setting[3] - core_setting[1]
    check(abs(width - CORE_SIZE[0]) <= 1.0 and abs(height - CORE_SIZE[1]) <= 1.0,
          "core setting %.2f x %.2f um" % (width, height))
    check(abs(width / height - ASPECT) <= TOLERANCE, "core aspect %.3f" % (width / height))
    check((settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == LAYERS,
          "routing layers %s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))

    # Die and core of the layout
    die, rows, components, pins, blockages, text = read_def(args.def_file)
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 3.78]
    check(all(abs(a - b) <= 0.05 for a, b in zip(core, core_setting)),
          "core in the layout %.2f %.2f %.2f %.2f" % tuple(core))

    # Macros: orientation, rows, flush edges, gaps
    boxes = {}
    for name, master, x, y, orient in components:
        if not master.startswith("RM_"):
            continue
        wrapper = re.sub(r"[./]u_macro$", "", name)
        if wrapper not in MACROS:
            check(False, "unknown macro %s (%s)" % (name, master))
            continue
        expected_master, expected_orient, _ = MACROS[wrapper]
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[wrapper] = (x, y, x + w, y + h)
        check(master == expected_master, "%s is a %s" % (name, master))
        check(orient == expected_orient, "%s orientation %s, expected %s" % (name, orient, expected_orient))
    check(sorted(boxes) == sorted(MACROS), "all eight memories placed (%d found)" % len(boxes))
    if sorted(boxes) != sorted(MACROS):
        return finish()
    left, bottom, right, top = core
    for wrapper in ("u_sample_ram0", "u_sample_ram1", "u_code_ram0"):
        check(abs(boxes[wrapper][3] - top) <= 0.01, "%s flush with the north edge" % wrapper)
    for wrapper in ("u_surface_ram0", "u_surface_ram1"):
        check(abs(boxes[wrapper][1] - bottom) <= 0.01, "%s flush with the south edge" % wrapper)
    for wrapper in ("u_sample_ram0", "u_sample_ram2", "u_surface_ram0"):
        check(abs(boxes[wrapper][0] - left) <= 0.01, "%s flush with the west edge" % wrapper)
    for wrapper in ("u_code_ram0", "u_code_ram1"):
        check(abs(boxes[wrapper][2] - right) <= 0.01, "%s flush with the east edge" % wrapper)
    channel = boxes["u_sample_ram0"][1] - boxes["u_sample_ram2"][3]
    check(CHANNEL[0] <= channel <= CHANNEL[1], "sample channel %.1f um" % channel)
    check(abs(boxes["u_code_ram1"][3] - boxes["u_sample_ram2"][3]) <= 0.01, "u_code_ram1 faces the channel")
    for row, names in ROWS.items():
        for west, east in zip(names, names[1:]):
            gap = boxes[east][0] - boxes[west][2]
            soft = any(s and b[0] <= boxes[west][2] + HALO + 0.01 and b[2] >= boxes[east][0] - HALO - 0.01
                       for s, b in blockages)
            check(abs(gap) <= 0.01 or (gap >= LEAST_GAP and soft),
                  "gap %s to %s %.1f um%s" % (west, east, gap, " with a soft blockage" if soft else ""))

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
    check(UTILISATION[0] <= utilisation <= UTILISATION[1],
          "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)"
          % (100 * utilisation, cell_area, macro_area, core_area))

    # Pins by interface and edge, on signal layers
    misplaced = []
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
    check(pins and not misplaced, "%d signal pins on their edges%s"
          % (len(pins), "; " + "; ".join(misplaced[:5]) if misplaced else ""))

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
