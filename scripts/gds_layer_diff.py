#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_layer_diff.py : layer-by-layer XOR of two GDS files
# -----------------------------------------------------------------------------
"""Usage: gds_layer_diff.py --base A.gds --fix B.gds --allowed REGEX [--top vma]"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

CHECK = "gds_layers_changed_outside_metal"
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def fail(message):
    print(f"CHECK {CHECK} - 0 FAIL")
    print("gds_layer_diff: " + message)
    sys.exit(1)


def kit_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer properties: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        fail(f"no layer names in {path}")
    return names


def read_layout(path, top_name):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return layout.layer(layer, datatype) if index is None else index


# =============================================================================
# Cell tree
# =============================================================================

def placements(cell):
    found = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
        found.setdefault(key, []).append(instance)
    return found


def placement_counts(layout, top, top_placements):
    counts = collections.Counter({top.name: 1})
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        if counts[cell.name] == 0:
            continue
        found = top_placements if index == top.cell_index() else placements(cell)
        for (name, _, columns, rows, _, _), instances in found.items():
            counts[name] += counts[cell.name] * len(instances) * max(columns, 1) * max(rows, 1)
    return counts


def flat_shapes(layout, layer, counts):
    return sum(count * layout.cell(name).shapes(layer).size() for name, count in counts.items())


# Cells of the base's tree that the fix also has, children first, with their
# placements split into those that the other file repeats exactly (same
# cell name, transformation and array) and those that it does not
CellPair = collections.namedtuple("CellPair", "base fix base_unmatched fix_unmatched matched")


def cell_pairs(base, fix, base_top, base_top_placements, fix_top_placements):
    under_top = set(base_top.called_cells()) | {base_top.cell_index()}
    pairs = {}
    for index in base.each_cell_bottom_up():
        base_cell = base.cell(index)
        fix_cell = fix.cell(base_cell.name)
        if index not in under_top or fix_cell is None:
            continue
        if index == base_top.cell_index():
            base_found, fix_found = base_top_placements, fix_top_placements
        else:
            base_found, fix_found = placements(base_cell), placements(fix_cell)
        base_unmatched, fix_unmatched = [], []
        matched = collections.defaultdict(lambda: ([], []))
        for key in base_found.keys() | fix_found.keys():
            base_instances = base_found.get(key, [])
            fix_instances = fix_found.get(key, [])
            if len(base_instances) == len(fix_instances):
                matched[key[0]][0].extend(base_instances)
                matched[key[0]][1].extend(fix_instances)
            else:
                base_unmatched += base_instances
                fix_unmatched += fix_instances
        pairs[base_cell.name] = CellPair(base_cell, fix_cell, base_unmatched, fix_unmatched, dict(matched))
    return pairs


# =============================================================================
# Difference window
# =============================================================================

def own_texts(shapes):
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each())


def insert_extents(window, instances, layer):
    for instance in instances:
        extent = instance.bbox(layer)
        if not extent.empty():
            window.insert(extent)


# Region of the top cell outside which both files hold the same shapes and
# texts on one layer. Each cell's window holds the XOR of its own shapes, its
# own texts that differ, the extent of each unmatched placement and, for each
# matched placement, the child's window placed there (an array takes its
# whole extent).
def difference_window(pairs, base_layer, fix_layer, top_name):
    windows = {}
    for name, pair in pairs.items():
        window = db.Region()
        base_shapes = pair.base.shapes(base_layer)
        fix_shapes = pair.fix.shapes(fix_layer)
        if not (base_shapes.is_empty() and fix_shapes.is_empty()):
            window = db.Region(base_shapes) ^ db.Region(fix_shapes)
            base_texts = own_texts(base_shapes)
            fix_texts = own_texts(fix_shapes)
            for _, x, y in (base_texts - fix_texts) + (fix_texts - base_texts):
                window.insert(db.Box(x - 1, y - 1, x + 1, y + 1))

        insert_extents(window, pair.base_unmatched, base_layer)
        insert_extents(window, pair.fix_unmatched, fix_layer)

        for child, (base_instances, fix_instances) in pair.matched.items():
            child_window = windows[child]
            if child_window.is_empty():
                continue
            for instance in base_instances:
                if not instance.is_regular_array():
                    window += child_window.transformed(instance.cplx_trans)
            insert_extents(window, [instance for instance in base_instances if instance.is_regular_array()], base_layer)
            insert_extents(window, [instance for instance in fix_instances if instance.is_regular_array()], fix_layer)

        # Enlarged by one unit, so that a text on the edge falls inside
        windows[name] = window.extents(1).merged()
    return windows[top_name]


def flat_near(layout, top, layer, window):
    shapes = db.Region(db.RecursiveShapeIterator(layout, top, layer, window, False)) & window
    texts = db.Texts(db.RecursiveShapeIterator(layout, top, layer, window, False))
    return shapes, collections.Counter((text.string, text.x, text.y) for text in texts.each())


# =============================================================================
# Comparison
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--fix", required=True)
    parser.add_argument("--allowed", required=True, help="regular expression of kit layer names")
    parser.add_argument("--top", default="vma")
    parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT_LAYERS))
    args = parser.parse_args()
    started = time.monotonic()

    try:
        allowed = re.compile(args.allowed)
    except re.error as error:
        fail(f"--allowed is not a regular expression: {error}")
    names = kit_layer_names(args.layer_properties)

    base, base_top = read_layout(args.base, args.top)
    fix, fix_top = read_layout(args.fix, args.top)
    if abs(base.dbu - fix.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} and {fix.dbu} um")
    um2 = base.dbu * base.dbu

    layers = set()
    for layout in (base, fix):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    try:
        base_top_placements = placements(base_top)
        fix_top_placements = placements(fix_top)
        pairs = cell_pairs(base, fix, base_top, base_top_placements, fix_top_placements)
        base_counts = placement_counts(base, base_top, base_top_placements)
        fix_counts = placement_counts(fix, fix_top, fix_top_placements)
    except RuntimeError as error:
        fail(f"cannot read the cell tree: {error}")

    print(f"base  {args.base}")
    print(f"fix   {args.fix}")
    print(f"top   {args.top}")
    print()
    print(f"{'layer':<22} {'gds':>7} {'base shapes':>12} {'fix shapes':>12} {'xor um2':>14} "
          f"{'xor polygons':>13} {'texts differ':>13}  change")

    outside = 0
    for layer, datatype in sorted(layers):
        name = names.get((layer, datatype), "unnamed")
        try:
            base_layer = layer_index(base, layer, datatype)
            fix_layer = layer_index(fix, layer, datatype)
            window = difference_window(pairs, base_layer, fix_layer, args.top)

            xor = db.Region()
            base_texts = fix_texts = collections.Counter()
            if not window.is_empty():
                base_near, base_texts = flat_near(base, base_top, base_layer, window)
                fix_near, fix_texts = flat_near(fix, fix_top, fix_layer, window)
                xor = (base_near ^ fix_near).merged()
            xor_area = xor.area() * um2
            xor_polygons = xor.count()
            texts_differ = sum(((base_texts - fix_texts) + (fix_texts - base_texts)).values())

            base_shapes = flat_shapes(base, base_layer, base_counts)
            fix_shapes = flat_shapes(fix, fix_layer, fix_counts)
        except RuntimeError as error:
            fail(f"cannot compare layer {layer}/{datatype} ({name}): {error}")

        if xor_polygons == 0 and texts_differ == 0:
            change = "-"
        elif name != "unnamed" and allowed.fullmatch(name):
            change = "allowed"
        else:
            change = "outside"
            outside += 1
        print(f"{name:<22} {f'{layer}/{datatype}':>7} {base_shapes:>12} {fix_shapes:>12} {xor_area:>14.3f} "
              f"{xor_polygons:>13} {texts_differ:>13}  {change}")

    print()
    print(f"elapsed {time.monotonic() - started:.1f} s")
    print(f"CHECK {CHECK} {outside} 0 {'PASS' if outside == 0 else 'FAIL'}")
    sys.exit(0 if outside == 0 else 1)


if __name__ == "__main__":
    main()
