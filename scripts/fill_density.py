# Fill copy helpers and window densities

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EDGE_SEAL = (39, 0)
TOP_METAL2_FILL = (134, 22)

# No-fill markers of the layers that the memories use inside their outline
MEMORY_NOFILL = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23)]

# Layers as the kit's density deck derives them: drawn, fill and mask, less slits
DENSITY_LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], None),
    ("GatPoly", [(5, 0), (5, 22)], None),
    ("Metal1", [(8, 0), (8, 22)], (8, 24)),
    ("Metal2", [(10, 0), (10, 22)], (10, 24)),
    ("Metal3", [(30, 0), (30, 22)], (30, 24)),
    ("Metal4", [(50, 0), (50, 22)], (50, 24)),
    ("Metal5", [(67, 0), (67, 22)], (67, 24)),
    ("TopMetal1", [(126, 0), (126, 22)], (126, 24)),
    ("TopMetal2", [(134, 0), (134, 22)], (134, 24)),
]

# Window of the deck's local density rules
WINDOW = 800.0
STEP = 400.0


def read_layout(path):
    print(f"fill_density: reading {path}", flush=True)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill_density: {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_region(layout, top, pairs):
    region = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(db.Region(top.begin_shapes_rec(index)))
    return region


def frame(args):
    layout, top = read_layout(args.input)
    die = top.bbox()
    inner = die.enlarged(-int(round(args.margin / layout.dbu)))
    outline = db.Polygon(die)
    outline.insert_hole(inner)
    top.shapes(layout.layer(*EDGE_SEAL)).insert(outline)
    print(f"fill_density: EdgeSeal frame {args.margin} um wide inside {die.to_dtype(layout.dbu)}", flush=True)

    # Keep fill out of the memories up to Metal4, where their own layout lies
    outlines = [instance.bbox() for instance in top.each_inst()
                if instance.cell.name.startswith(args.prefix)]
    if not outlines:
        sys.exit(f"fill_density: no memory named {args.prefix}* in {args.input}")
    for pair in MEMORY_NOFILL:
        shapes = top.shapes(layout.layer(*pair))
        for box in outlines:
            shapes.insert(box)
    print(f"fill_density: no-fill markers over {len(outlines)} memories on "
          f"{', '.join(f'{layer}/{datatype}' for layer, datatype in MEMORY_NOFILL)}", flush=True)
    layout.write(args.output)


def strip(args):
    layout, top = read_layout(args.input)
    for pair in [EDGE_SEAL, TOP_METAL2_FILL] + MEMORY_NOFILL:
        index = layout.find_layer(*pair)
        if index is None:
            continue
        count = db.Region(top.begin_shapes_rec(index)).count()
        layout.clear_layer(index)
        layout.delete_layer(index)
        print(f"fill_density: removed {count} shapes on {pair[0]}/{pair[1]}", flush=True)
    layout.write(args.output)


def window_origins(low, high):
    # Same placement as the deck: a regular grid from the corner, and one more
    # window flush with the far edge where the grid stops short of it
    span = high - low
    count = max(1 + int((span - WINDOW) // STEP), 1)
    origins = [low + index * STEP for index in range(count)]
    if span > WINDOW + (count - 1) * STEP:
        origins.append(high - WINDOW)
    return origins


def density(args):
    layout, top = read_layout(args.input)
    die = top.dbbox()
    die_area = die.area()
    windows = [db.DBox(x, y, x + WINDOW, y + WINDOW)
               for x in window_origins(die.left, die.right)
               for y in window_origins(die.bottom, die.top)]
    print(f"fill_density: die {die}, {len(windows)} windows of {WINDOW:.0f} um", flush=True)
    rows = []
    for name, pairs, slit in DENSITY_LAYERS:
        region = layer_region(layout, top, pairs)
        if slit is not None:
            region -= layer_region(layout, top, [slit])
        region.merge()
        whole = region.area() * layout.dbu ** 2 / die_area
        shares = []
        for window in windows:
            box = window.to_itype(layout.dbu)
            shares.append((region.area(box) / box.area(), window))
        low = min(shares, key=lambda item: item[0])
        high = max(shares, key=lambda item: item[0])
        rows.append((name, whole, low, high))
        print(f"fill_density: {name:<9} {100 * whole:6.2f}%  windows {100 * low[0]:6.2f}% "
              f"to {100 * high[0]:6.2f}%", flush=True)
    with open(args.table, "w") as table:
        table.write("layer\tmacro_percent\tworst_low_percent\tworst_low_window\t"
                    "worst_high_percent\tworst_high_window\n")
        for name, whole, low, high in rows:
            table.write(f"{name}\t{100 * whole:.2f}\t{100 * low[0]:.2f}\t{low[1]}\t"
                        f"{100 * high[0]:.2f}\t{high[1]}\n")


def markers(args):
    # Count the deck's markers by rule, with the worst ratio it attached
    tree = ElementTree.parse(args.report)
    found = {}
    for item in tree.getroot().iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        text = " ".join(value.text or "" for value in item.iter("value"))
        ratio = re.search(r"ratio_percent\s*:\s*([0-9.]+)", text)
        if not rule or ratio is None:
            sys.exit(f"fill_density: marker without rule or ratio in {args.report}")
        count, worst = found.get(rule, (0, []))
        found[rule] = (count + 1, worst + [float(ratio.group(1))])
    for rule in sorted(found):
        count, ratios = found[rule]
        print(f"{rule}\t{count}\t{min(ratios):.3f}\t{max(ratios):.3f}")


def memories(args):
    layout, top = read_layout(args.input)
    outlines = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(args.prefix):
            outlines.insert(instance.bbox())
    outlines.merge()
    memory_area = outlines.area()
    print(f"fill_density: {outlines.count()} memory outlines, {memory_area * layout.dbu ** 2:.0f} um2",
          flush=True)
    print("layer\tdrawn_percent_in_memories\tfill_um2_in_memories\tfill_um2_total")
    for name, pairs, _ in DENSITY_LAYERS:
        drawn = layer_region(layout, top, [pairs[0]]) & outlines
        fill = layer_region(layout, top, [pairs[1]])
        inside = (fill & outlines).area() * layout.dbu ** 2
        print(f"{name}\t{100 * drawn.area() / memory_area:.2f}\t{inside:.0f}\t"
              f"{fill.area() * layout.dbu ** 2:.0f}", flush=True)


# Routing layers in the order of the extraction rules (Metal1 is 1)
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FILL_PAIRS = {"Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22),
              "Metal5": (67, 22), "TopMetal1": (126, 22)}
WIRE_WIDTH = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2,
              "TopMetal1": 1.64}


def rule_tables(path):
    tables = {}
    name = None
    with open(path) as rules:
        for line in rules:
            words = line.split()
            if len(words) >= 4 and words[0] == "Metal" and words[2] in ("OVER", "UNDER"):
                name = " ".join(words)
                tables[name] = []
            elif words[:2] == ["END", "DIST"]:
                name = None
            elif name and len(words) == 4 and not words[0].isalpha():
                tables[name].append([float(word) for word in words])
    return tables


def unit_caps(tables, level):
    # Total capacitance per um of a minimum wire from a pattern row: both
    # neighbours' coupling plus the grounded part, in fF/um
    def total(row):
        return (2 * row[1] + row[2]) * 1000

    alone = tables[f"Metal {level} OVER 0"]
    isolated = total(alone[-1])
    beside = total(next(row for row in alone if row[0] >= 0.42))
    caps = {"side": (beside - isolated) / 2}
    above = tables.get(f"Metal {level} UNDER {level + 1}")
    below = tables.get(f"Metal {level} OVER {level - 1}") if level > 1 else None
    caps["above"] = total(above[-1]) - isolated if above else 0.0
    caps["below"] = total(below[-1]) - isolated if below else 0.0
    return caps


def read_routes(path):
    print(f"fill_density: reading routes from {path}", flush=True)
    routes = {}
    net = None
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = words[1]
                routes[net] = []
                continue
            if "ROUTED" in words or "NEW" in words:
                start = words.index("ROUTED" if "ROUTED" in words else "NEW")
                layer = words[start + 1]
                if layer not in WIRE_WIDTH:
                    continue
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line.split("RECT")[0])
                last = None
                for x_text, y_text in points:
                    x = last[0] if x_text == "*" else int(x_text)
                    y = last[1] if y_text == "*" else int(y_text)
                    if last is not None and (x, y) != last:
                        routes[net].append((layer, last, (x, y)))
                    last = (x, y)
    return routes


def spef_totals(path):
    names = {}
    totals = {}
    unit = 1.0
    with open(path) as parasitics:
        for line in parasitics:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*") and not line.startswith("*D_NET") and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
            elif line.startswith("*D_NET"):
                _, index, total = line.split()
                totals[names.get(index, index).replace("\\", "")] = float(total) * unit
    return totals


def coupling(args):
    tables = rule_tables(args.rules)
    caps = {layer: unit_caps(tables, level) for level, layer in enumerate(ROUTING, start=1)
            if f"Metal {level} OVER 0" in tables}
    for layer, values in caps.items():
        print(f"fill_density: {layer:<9} fF/um per side {values['side']:.4f}, "
              f"plane above {values['above']:.4f}, below {values['below']:.4f}", flush=True)
    routes = read_routes(args.design)
    lengths = {net: sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for _, a, b in segments) / 1000
               for net, segments in routes.items()}
    longest = sorted(lengths, key=lengths.get, reverse=True)[:args.nets]
    layout, top = read_layout(args.input)
    scale = 1000 / round(1 / layout.dbu)
    fills = {layer: layer_region(layout, top, [pair]) for layer, pair in FILL_PAIRS.items()}
    totals = spef_totals(args.spef)
    reach = int(round(args.reach / layout.dbu))
    print("net\tlength_um\tlayers\textracted_fF\tadded_fF\tadded_percent")
    for net in longest:
        added = 0.0
        used = {}
        for layer in caps:
            half = int(round(WIRE_WIDTH[layer] / 2 / layout.dbu))
            wires = db.Region()
            for wire_layer, start, end in routes[net]:
                if wire_layer == layer:
                    box = db.Box(int(min(start[0], end[0]) / scale), int(min(start[1], end[1]) / scale),
                                 int(max(start[0], end[0]) / scale), int(max(start[1], end[1]) / scale))
                    wires.insert(box.enlarged(half, half))
            if wires.is_empty():
                continue
            wires.merge()
            used[layer] = sum(abs(b[0] - a[0]) + abs(b[1] - a[1])
                              for wire_layer, a, b in routes[net] if wire_layer == layer) / 1000
            window = wires.bbox().enlarged(reach + 1000, reach + 1000)
            edges = wires.edges()
            near = fills[layer] & db.Region(window)
            beside = (edges & near.sized(reach)).length()
            added += caps[layer]["side"] * beside * layout.dbu
            footprint = wires.sized(reach)
            level = ROUTING.index(layer)
            for direction, neighbour in (("above", level + 1), ("below", level - 1)):
                if 0 <= neighbour < len(ROUTING) and ROUTING[neighbour] in fills:
                    covered = (footprint & fills[ROUTING[neighbour]]).area() / max(footprint.area(), 1)
                    added += caps[layer][direction] * used[layer] * covered
        extracted = totals.get(net.replace("\\", ""))
        if extracted is None:
            sys.exit(f"fill_density: net {net} not in {args.spef}")
        layers = ",".join(f"{layer}:{length:.0f}" for layer, length in used.items())
        print(f"{net}\t{lengths[net]:.0f}\t{layers}\t{extracted:.1f}\t{added:.1f}\t"
              f"{100 * added / extracted:.1f}", flush=True)


def main():
    parser = argparse.ArgumentParser(prog="fill_density.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("frame")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--margin", type=float, default=1.5)
    command.add_argument("--prefix", default="RM_")
    command.set_defaults(run=frame)
    command = commands.add_parser("strip")
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=strip)
    command = commands.add_parser("density")
    command.add_argument("input")
    command.add_argument("table")
    command.set_defaults(run=density)
    command = commands.add_parser("memories")
    command.add_argument("input")
    command.add_argument("--prefix", default="RM_")
    command.set_defaults(run=memories)
    command = commands.add_parser("coupling")
    command.add_argument("input")
    command.add_argument("--design", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--rules", required=True)
    command.add_argument("--nets", type=int, default=6)
    command.add_argument("--reach", type=float, default=1.0)
    command.set_defaults(run=coupling)
    command = commands.add_parser("markers")
    command.add_argument("report")
    command.set_defaults(run=markers)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
