#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block: the top cell's own shapes on each layer, and
its cell placements (standard cells, fill, vias, macros) counted on the layers of the placed cell."""
import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(layout, layer_map):
    names = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        names[index] = layer_map.get((info.layer, info.datatype), f'{info.layer}/{info.datatype}')
    return names


def read_layer_map(path):
    """Layer names from the platform's KLayout technology file (its layer_map entries)."""
    mapping = {}
    if not path:
        return mapping
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(path).read()):
        mapping.setdefault((int(layer), int(datatype)), name)
    if not mapping:
        raise SystemExit(f'{path}: no layer_map entry')
    return mapping


def top_content(path, layer_map):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f'{path}: {len(tops)} top cells')
    top = tops[0]
    names = layer_names(layout, layer_map)
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            shapes[names[index]][str(shape)] += 1
    placements = collections.defaultdict(collections.Counter)
    layers_of = {}
    for instance in top.each_inst():
        cell = instance.cell
        name = cell.name
        if name not in layers_of:
            layers_of[name] = sorted({names[index] for index in layout.layer_indexes()
                                      if not cell.bbox_per_layer(index).empty()})
        placements[name][str(instance.cplx_trans) + ' ' + str(instance.size())] += 1
    return top.name, shapes, placements, layers_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--layer-map', help="the platform's KLayout technology file, for layer names")
    args = parser.parse_args()

    layer_map = read_layer_map(args.layer_map)
    name_a, shapes_a, places_a, layers_a = top_content(args.first, layer_map)
    name_b, shapes_b, places_b, layers_b = top_content(args.second, layer_map)
    if name_a != name_b:
        print(f'top cells differ: {name_a}, {name_b}')

    changed = collections.defaultdict(lambda: [0, 0, 0, 0])
    for layer in sorted(set(shapes_a) | set(shapes_b)):
        only_a = shapes_a[layer] - shapes_b[layer]
        only_b = shapes_b[layer] - shapes_a[layer]
        if only_a or only_b:
            changed[layer][0] += sum(only_a.values())
            changed[layer][1] += sum(only_b.values())
    cells_changed = []
    for cell in sorted(set(places_a) | set(places_b)):
        only_a = places_a[cell] - places_b[cell]
        only_b = places_b[cell] - places_a[cell]
        if not only_a and not only_b:
            continue
        cells_changed.append((cell, sum(only_a.values()), sum(only_b.values())))
        for layer in layers_a.get(cell) or layers_b.get(cell, []):
            changed[layer][2] += sum(only_a.values())
            changed[layer][3] += sum(only_b.values())

    all_layers = sorted(set(shapes_a) | set(shapes_b) | {l for ls in layers_a.values() for l in ls}
                        | {l for ls in layers_b.values() for l in ls})
    print(f'{len(all_layers)} layers compared, {len(changed)} differ')
    for layer in all_layers:
        if layer in changed:
            gone, added, placed_gone, placed_added = changed[layer]
            print(f'differs  {layer}: top-cell shapes {gone} only in the first, {added} only in the second; '
                  f'placements of cells on it {placed_gone} only in the first, {placed_added} only in the second')
        else:
            print(f'same     {layer}')
    for cell, gone, added in cells_changed:
        print(f'placements of {cell}: {gone} only in the first, {added} only in the second')
    return 0


if __name__ == '__main__':
    sys.exit(main())
