#!/usr/bin/env python3
"""GDS mask comparison by layer."""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

DEFAULT_ALLOWED = "Metal1,Via1,Metal2,Via2,Metal3"

# A child cell or an instance list that differs on this many places or more
# is compared over the whole layer instead of in windows
MAX_WINDOWS = 2000
WINDOW_MARGIN = 1.0


def default_layer_file():
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def read_layer_names(path):
    """Map (layer, datatype) to the kit's name, such as Metal1.drawing."""
    if not os.path.isfile(path):
        sys.exit(f"masks: no layer properties file {path}")
    text = open(path, encoding="utf-8").read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)(@\d+)?</source>", block)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    if not names:
        sys.exit(f"masks: no layer names in {path}")
    return names


def read_layout(path):
    print(f"masks: reading {path}", flush=True)
    if not os.path.isfile(path):
        sys.exit(f"masks: no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"masks: {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_indexes(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def shape_key(shape):
    if shape.is_text():
        return "T " + str(shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return "P " + str(shape.polygon)
    return "O " + str(shape)


def shape_counter(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())


def instance_key(instance):
    return (instance.cell.name, str(instance.dcplx_trans), instance.na, instance.nb,
            str(instance.da), str(instance.db))


def instance_counter(cell):
    return collections.Counter(instance_key(instance) for instance in cell.each_inst())


def cell_layers(layout, cell, memo):
    """Every (layer, datatype) that a cell holds shapes on, its children included."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = found
    return found


def box_of(key):
    """Bounding box of a polygon or text key in database units."""
    kind, text = key.split(" ", 1)
    if kind == "P":
        return db.Polygon.from_s(text).bbox()
    if kind == "T":
        return db.Text.from_s(text).bbox()
    return None


def multiplicities(layout, top):
    """How often each cell appears in the flattened top cell."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_count(layout, top, index, counts):
    if index is None:
        return 0
    return sum(counts[cell] * layout.cell(cell).shapes(index).size() for cell in counts if counts[cell])


def compare_hierarchy(layout_a, top_a, layout_b, top_b, counts_a, counts_b):
    """Find the layers on which the two layouts may differ, with windows that
    hold every difference, or None where the whole layer must be compared.
    Count the removed and added shapes of each as the flattened layout has them."""
    index_a = layer_indexes(layout_a)
    index_b = layer_indexes(layout_b)
    layers = sorted(set(index_a) | set(index_b))
    windows = {layer: [] for layer in layers}
    whole = set()
    removed = collections.Counter()
    added = collections.Counter()

    # Compare the child cells by name and content
    names_a = {cell.name for cell in layout_a.each_cell()} - {top_a.name}
    names_b = {cell.name for cell in layout_b.each_cell()} - {top_b.name}
    for name in sorted(names_a & names_b):
        cell_a = layout_a.cell(name)
        cell_b = layout_b.cell(name)
        if instance_counter(cell_a) != instance_counter(cell_b):
            print(f"masks: cell {name} places other cells", flush=True)
            whole.update(cell_layers(layout_a, cell_a, {}) | cell_layers(layout_b, cell_b, {}))
            continue
        for layer in layers:
            shapes_a = shape_counter(cell_a, index_a.get(layer))
            shapes_b = shape_counter(cell_b, index_b.get(layer))
            if shapes_a != shapes_b:
                gone = sum((shapes_a - shapes_b).values())
                new = sum((shapes_b - shapes_a).values())
                print(f"masks: cell {name} differs on {layer[0]}/{layer[1]}: {gone} shapes removed, "
                      f"{new} added, {counts_b[cell_b.cell_index()]} times in the top cell", flush=True)
                removed[layer] += gone * counts_a[cell_a.cell_index()]
                added[layer] += new * counts_b[cell_b.cell_index()]
                whole.add(layer)

    # Compare the top cells' own shapes
    for layer in layers:
        shapes_a = shape_counter(top_a, index_a.get(layer))
        shapes_b = shape_counter(top_b, index_b.get(layer))
        if shapes_a == shapes_b:
            continue
        removed[layer] += sum((shapes_a - shapes_b).values())
        added[layer] += sum((shapes_b - shapes_a).values())
        for key in list(shapes_a - shapes_b) + list(shapes_b - shapes_a):
            box = box_of(key)
            if box is None:
                whole.add(layer)
            else:
                windows[layer].append(box)

    # Compare the top cells' instances; the new or missing ones count on
    # every layer of their cell
    memo_a = {}
    memo_b = {}
    instances_a = collections.defaultdict(list)
    instances_b = collections.defaultdict(list)
    for instance in top_a.each_inst():
        instances_a[instance_key(instance)].append(instance)
    for instance in top_b.each_inst():
        instances_b[instance_key(instance)].append(instance)
    for key in set(instances_a) | set(instances_b):
        own_a = instances_a.get(key, [])
        own_b = instances_b.get(key, [])
        if len(own_a) == len(own_b):
            continue
        if len(own_a) > len(own_b):
            extra = own_a[len(own_b):]
            layout = layout_a
            found = cell_layers(layout_a, extra[0].cell, memo_a)
        else:
            extra = own_b[len(own_a):]
            layout = layout_b
            found = cell_layers(layout_b, extra[0].cell, memo_b)
        cell_counts = multiplicities(layout, extra[0].cell)
        for layer in found:
            index = layer_indexes(layout)[layer]
            shapes = len(extra) * flat_count(layout, extra[0].cell, index, cell_counts)
            if layout is layout_a:
                removed[layer] += shapes
            else:
                added[layer] += shapes
            windows.setdefault(layer, []).extend(instance.bbox() for instance in extra)

    candidates = {}
    for layer in sorted(set(windows) | whole):
        if layer in whole or len(windows[layer]) > MAX_WINDOWS:
            candidates[layer] = None
        elif windows[layer]:
            candidates[layer] = windows[layer]
    return candidates, removed, added, index_a, index_b


def flat_region(layout, top, index, boxes, store):
    """The layer's shapes as the mask has them, inside the windows, or all of
    them, kept in their hierarchy by the shared store"""
    if index is None:
        return db.Region()
    if boxes is None:
        return db.Region(top.begin_shapes_rec(index), store)
    region = db.Region()
    for box in boxes:
        region.insert(top.begin_shapes_rec_touching(index, box))
    return region & db.Region(boxes)


def windows_of(boxes, dbu):
    if boxes is None:
        return None
    margin = int(round(WINDOW_MARGIN / dbu))
    merged = db.Region([box.enlarged(margin, margin) for box in boxes]).merged()
    return [polygon.bbox() for polygon in merged.each()]


def allowed_match(name, layer, allowed):
    base = name.partition(".")[0]
    for entry in allowed:
        if entry == name or entry == base or entry == f"{layer[0]}/{layer[1]}":
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files mask by mask.")
    parser.add_argument("start", help="GDS of the start layout")
    parser.add_argument("final", help="GDS of the changed layout")
    parser.add_argument("--allowed", default=DEFAULT_ALLOWED,
                        help="layers that may differ: a base name (Metal1, every datatype), "
                             "a full name (Metal1.pin) or LAYER/DATATYPE")
    parser.add_argument("--layers", default=default_layer_file(),
                        help="the kit's KLayout layer properties, for the layer names")
    args = parser.parse_args()

    started = time.time()
    names = read_layer_names(args.layers)
    allowed = [entry.strip() for entry in args.allowed.split(",") if entry.strip()]
    layout_a, top_a = read_layout(args.start)
    layout_b, top_b = read_layout(args.final)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        sys.exit(f"masks: database units differ, {layout_a.dbu} and {layout_b.dbu}")
    if top_a.name != top_b.name:
        print(f"masks: top cells are named {top_a.name} and {top_b.name}", flush=True)

    # Find the candidate layers and places through the hierarchy
    print("masks: comparing cells and top-level shapes", flush=True)
    counts_a = multiplicities(layout_a, top_a)
    counts_b = multiplicities(layout_b, top_b)
    candidates, removed, added, index_a, index_b = compare_hierarchy(
        layout_a, top_a, layout_b, top_b, counts_a, counts_b)
    print(f"masks: {len(candidates)} layers to compare flat, "
          f"{len(set(index_a) | set(index_b))} in all", flush=True)

    # Compare the flattened shapes of each candidate layer
    dbu = layout_a.dbu
    store = db.DeepShapeStore()
    differing = []
    failures = []
    for layer, boxes in sorted(candidates.items()):
        name = names.get(layer, "unnamed")
        windows = windows_of(boxes, dbu)
        region_a = flat_region(layout_a, top_a, index_a.get(layer), windows, store)
        region_b = flat_region(layout_b, top_b, index_b.get(layer), windows, store)
        xor = region_a ^ region_b
        area = xor.area() * dbu * dbu
        count_a = flat_count(layout_a, top_a, index_a.get(layer), counts_a)
        count_b = flat_count(layout_b, top_b, index_b.get(layer), counts_b)
        texts_differ = False
        if xor.is_empty():
            texts_a = db.Texts(top_a.begin_shapes_rec(index_a[layer])) if layer in index_a else db.Texts()
            texts_b = db.Texts(top_b.begin_shapes_rec(index_b[layer])) if layer in index_b else db.Texts()
            texts_differ = sorted(str(text) for text in texts_a.each()) != \
                sorted(str(text) for text in texts_b.each())
            if not texts_differ:
                print(f"same  {name:22s} {layer[0]}/{layer[1]}: {removed[layer]} shapes removed and "
                      f"{added[layer]} added, flattened geometry equal", flush=True)
                continue
        scope = "whole layer" if windows is None else f"{len(windows)} windows"
        line = (f"{name:22s} {layer[0]}/{layer[1]}: shapes {count_a} -> {count_b} "
                f"({count_b - count_a:+d}), {removed[layer]} removed, {added[layer]} added, "
                f"XOR {area:.4f} um2 ({scope})" + (", labels differ" if texts_differ else ""))
        differing.append(layer)
        if allowed_match(name, layer, allowed):
            print(f"differs  {line}", flush=True)
        else:
            print(f"FAIL  {line}, not an allowed layer", flush=True)
            failures.append(layer)

    elapsed = time.time() - started
    print(f"masks: {len(differing)} layers differ, {len(failures)} of them outside "
          f"{','.join(allowed)} ({elapsed:.0f} s)")
    if failures:
        print("masks: FAIL")
        return 1
    print("masks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
