import argparse
import collections
import glob
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CHECK = "MASK COMPARISON"


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


# LAYER NAMES
# A KLayout layer properties file names each source layer/datatype. Sources with wildcards or
# without numbers name no single layer and are left out.
def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)(@\d+)?\s*$", entry.findtext("source") or "")
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", " ".join((entry.findtext("name") or "").split()))
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        fail(f"no layer names in {path}")
    return names


def default_layer_map():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        return None
    found = sorted(glob.glob(os.path.join(flow, "platforms", "asap7", "KLayout", "*.lyp")))
    return found[0] if found else None


# GDS
def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        if not layout.has_cell(top_name):
            fail(f"{path} has no cell {top_name}")
        return layout, layout.cell(top_name)
    tops = layout.top_cells()
    if not tops:
        fail(f"{path} has no top cell")
    if len(tops) > 1:
        names = " ".join(cell.name for cell in tops)
        fail(f"{path} has {len(tops)} top cells ({names}), so one must be named with --top")
    return layout, tops[0]


def occurrences(layout, top):
    count = collections.Counter({top.cell_index(): 1})
    for cell in layout.each_cell_top_down():
        if count[cell]:
            for instance in layout.cell(cell).each_inst():
                count[instance.cell_index] += count[cell] * instance.size()
    return count


# Every shape below the top cell must come out as a polygon or a text, or it would go uncompared.
def layer_shapes(layout, top, count, index, path):
    if index is None:
        return db.Region(), collections.Counter()
    polygons = db.Region(top.begin_shapes_rec(index))
    polygons.merged_semantics = False
    texts = collections.Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())
    expected = sum(number * layout.cell(cell).shapes(index).size() for cell, number in count.items())
    if polygons.count() + sum(texts.values()) != expected:
        raise RuntimeError(f"{expected - polygons.count() - sum(texts.values())} of its {expected} shapes in {path} "
                           "are neither polygons nor texts")
    return polygons, texts


# COMPARISON
# Polygons are compared as drawn, not merged, so that a shape cut or joined without a change of the
# merged geometry still counts, with an XOR area of zero. The sets of polygons are compared first,
# and a layer whose sets or counts differ is counted again polygon by polygon, because a layer can
# hold the same polygon more than once. Equal sets of equal count are taken as equal layers, which misses only a
# repeat that moved from one polygon to another. Both files are read once before the workers fork,
# and each worker compares whole layers.
LAYOUTS = []


def compare_layer(key):
    try:
        return key, layer_difference(key)
    except Exception as error:
        return key, f"cannot compare layer {key[0]}/{key[1]}: {error}"


def layer_difference(key):
    shapes = [layer_shapes(layout, top, count, found.get(key), path) for layout, top, count, found, path in LAYOUTS]
    counts = [polygons.count() + sum(texts.values()) for polygons, texts in shapes]
    only = [shapes[side][0].not_in(shapes[1 - side][0]).count()
            + sum((shapes[side][1] - shapes[1 - side][1]).values()) for side in (0, 1)]
    if any(only) or counts[0] != counts[1]:
        bags = [collections.Counter(region.each()) for region, _ in shapes]
        only = [sum((bags[side] - bags[1 - side]).values())
                + sum((shapes[side][1] - shapes[1 - side][1]).values()) for side in (0, 1)]
    xor = 0.0
    if any(only):
        for polygons, _ in shapes:
            polygons.merged_semantics = True
        xor = (shapes[0][0] ^ shapes[1][0]).area() * LAYOUTS[0][0].dbu ** 2
    return counts, only, xor


def compare(paths, top_name, jobs):
    for path in paths:
        layout, top = read_gds(path, top_name)
        found = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
                 for index in layout.layer_indexes()}
        LAYOUTS.append((layout, top, occurrences(layout, top), found, path))
    if LAYOUTS[0][0].dbu != LAYOUTS[1][0].dbu:
        fail(f"database units differ: {LAYOUTS[0][0].dbu} and {LAYOUTS[1][0].dbu}")
    keys = sorted(set(LAYOUTS[0][3]) | set(LAYOUTS[1][3]))
    if not keys:
        fail(f"no layers in {paths[0]} or {paths[1]}")
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        results = dict(pool.imap_unordered(compare_layer, keys))
    errors = [result for result in results.values() if isinstance(result, str)]
    if errors:
        fail(errors[0])
    return [top.name for _, top, _, _, _ in LAYOUTS], [(key, *results[key]) for key in keys]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--layer-map", help="KLayout layer properties file that names the layers")
    parser.add_argument("--jobs", type=int, default=1, help="layers compared at once")
    arguments = parser.parse_args()

    layer_map = arguments.layer_map or default_layer_map()
    names = read_layer_names(layer_map) if layer_map else {}
    paths = [arguments.first, arguments.second]
    tops, rows = compare(paths, arguments.top, arguments.jobs)

    print(f"# A: {paths[0]} (top cell {tops[0]})")
    print(f"# B: {paths[1]} (top cell {tops[1]})")
    print(f"# layer names: {layer_map or 'none, by number'}")
    print(f"{'layer':20s} {'gds':>7s} {'shapes A':>10s} {'shapes B':>10s} {'only A':>8s} {'only B':>8s} "
          f"{'XOR um2':>10s}")
    differ = [row for row in rows if any(row[2])]
    for (layer, datatype), counts, only, xor in differ:
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        print(f"{name:20s} {f'{layer}/{datatype}':>7s} {counts[0]:10d} {counts[1]:10d} {only[0]:8d} {only[1]:8d} "
              f"{xor:10.4f}")
    totals = [sum(row[1][side] for row in rows) for side in (0, 1)]
    only = [sum(row[2][side] for row in rows) for side in (0, 1)]
    xor = sum(row[3] for row in rows)
    print(f"{f'total, {len(rows)} layers':20s} {'':7s} {totals[0]:10d} {totals[1]:10d} {only[0]:8d} {only[1]:8d} "
          f"{xor:10.4f}")
    print(f"{CHECK}: {len(differ)} of {len(rows)} layers differ")


main()
