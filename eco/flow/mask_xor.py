#!/usr/bin/env python3
"""Lists which layers of a layout differ from another's: for every GDS layer
and datatype that holds shapes in either layout, the XOR of the merged shapes
over the whole flattened top cell. For a metal-only change it shows which
masks the change needs: the base layers must all read 'same'.

One line per layer: 'LAYER/DATATYPE NAME same' or 'LAYER/DATATYPE NAME
differs N polygons A um2', then a summary line. Exit 0 when it ran (the
result is in the listing), 2 when a layout cannot be read. With --base-only
the exit is 1 when a layer below mcon differs. Run with a Python that has the
klayout module.
"""
import argparse
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# sky130 GDS numbers: the names of the layers that a block's GDS can hold.
NAMES = {
    (64, 20): 'nwell', (64, 16): 'nwell.pin', (64, 59): 'nwell.label',
    (64, 5): 'nwell.label', (65, 20): 'diff', (65, 44): 'tap',
    (66, 20): 'poly', (66, 44): 'licon1', (67, 20): 'li1', (67, 16): 'li1.pin',
    (67, 5): 'li1.label', (67, 44): 'mcon', (68, 20): 'met1', (68, 16): 'met1.pin',
    (68, 5): 'met1.label', (68, 44): 'via', (69, 20): 'met2', (69, 16): 'met2.pin',
    (69, 5): 'met2.label', (69, 44): 'via2', (70, 20): 'met3', (70, 16): 'met3.pin',
    (70, 5): 'met3.label', (70, 44): 'via3', (71, 20): 'met4', (71, 16): 'met4.pin',
    (71, 5): 'met4.label', (71, 44): 'via4', (72, 20): 'met5', (72, 16): 'met5.pin',
    (72, 5): 'met5.label', (78, 44): 'hvtp', (81, 4): 'areaid.standardc',
    (93, 44): 'nsdm', (94, 20): 'psdm', (95, 20): 'npc', (122, 16): 'pwell.pin',
    (235, 4): 'prBoundary',
}
# Layers drawn in the cells and the base, below the first contact that a
# metal-only change may draw.
BASE = {(64, 20), (65, 20), (65, 44), (66, 20), (66, 44), (67, 20), (78, 44),
        (93, 44), (94, 20), (95, 20)}

PATHS = {}


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f'{path}: {error}')
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f'{path}: {len(top)} top cells')
    return layout, top[0]


def layers_of(path):
    layout, top = read(path)
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not db.Region(top.begin_shapes_rec(index)).is_empty():
            found.add((info.layer, info.datatype))
    return found


def compare(layer):
    regions = []
    dbu = None
    for path in PATHS['both']:
        layout, top = read(path)
        dbu = layout.dbu
        index = layout.find_layer(*layer)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    return layer, difference.count(), difference.area() * dbu * dbu


def initialise(base, changed):
    PATHS['both'] = (base, changed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base')
    parser.add_argument('changed')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--base-only', action='store_true')
    args = parser.parse_args()
    try:
        with ProcessPoolExecutor(2) as pool:
            found = set().union(*pool.map(layers_of, [args.base, args.changed]))
        with ProcessPoolExecutor(args.jobs, initializer=initialise,
                                 initargs=(args.base, args.changed)) as pool:
            results = sorted(pool.map(compare, sorted(found)))
    except SystemExit as error:
        print(f'mask xor ERROR: {error}')
        return 2
    differs = []
    for layer, count, area in results:
        name = NAMES.get(layer, '?')
        if count:
            differs.append(layer)
            print(f'{layer[0]}/{layer[1]} {name} differs {count} polygons {area:.4f} um2')
        else:
            print(f'{layer[0]}/{layer[1]} {name} same')
    base_differs = [layer for layer in differs if layer in BASE]
    print(f'mask xor: {len(results)} layers, {len(differs)} differ, '
          f'{len(base_differs)} of them base layers')
    if args.base_only and base_differs:
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
