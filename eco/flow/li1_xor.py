#!/usr/bin/env python3
"""Compares the li1 mask of two layouts: the XOR of li1 (67/20, drawing)
over the whole flattened top cell. A metal-only change may add contacts
(mcon) whose li1 pad lies inside a cell's li1; it may not change li1.

Exit 0 when the XOR is empty, 1 when it is not (with the first differences
listed), 2 when a layout cannot be read or has no li1. Run with a Python that
has the klayout module.
"""
import argparse
import sys

import klayout.db as db

LI1 = (67, 20)


def li1_region(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f'{path}: {error}')
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f'{path}: {len(top)} top cells')
    index = layout.find_layer(*LI1)
    if index is None:
        raise SystemExit(f'{path}: no layer {LI1[0]}/{LI1[1]}')
    region = db.Region(top[0].begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        raise SystemExit(f'{path}: li1 is empty')
    return region, layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base')
    parser.add_argument('changed')
    args = parser.parse_args()
    try:
        base, dbu = li1_region(args.base)
        changed, _ = li1_region(args.changed)
    except SystemExit as error:
        print(f'li1 xor ERROR: {error}')
        return 2
    difference = base ^ changed
    print(f'li1 polygons (merged): base {base.count()}, changed {changed.count()}')
    if difference.is_empty():
        print('li1 xor PASS: the li1 mask is unchanged')
        return 0
    print(f'li1 xor FAIL: {difference.count()} polygons differ, {difference.area() * dbu * dbu:.4f} um2')
    for polygon in list(difference.each())[:10]:
        box = polygon.bbox()
        print(f'  at ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f} {box.top * dbu:.3f})')
    return 1


if __name__ == '__main__':
    sys.exit(main())
