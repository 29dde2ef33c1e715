#!/usr/bin/env python3
# usage: changed_layers.py BEFORE.gds AFTER.gds --top CELL [--frozen NUMBER/DATATYPE ...]
# The shapes of each layer of two layouts, read flat, compared by XOR: a layer whose XOR is not empty is a mask that
# the change touches.

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="layers whose shapes differ between two layouts of one top cell")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--top", required=True)
parser.add_argument("--frozen", nargs="*", default=[], help="layers, as NUMBER/DATATYPE, that must not differ")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

layouts = []
for path in (arguments.before, arguments.after):
    layout = db.Layout()
    layout.read(path)
    if layout.cell(arguments.top) is None:
        print(f"LAYERS FAIL: no cell {arguments.top} in {path}")
        sys.exit(1)
    layouts.append(layout)

# hierarchical regions: the partitions and the cells are compared once, not in every placement
store = db.DeepShapeStore()
store.threads = arguments.threads
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
changed = []
for number, datatype in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(number, datatype)
        if index is None:
            index = layout.layer(number, datatype)
        regions.append(db.Region(layout.cell(arguments.top).begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        area = difference.area() / 1e6
        changed.append((number, datatype))
        print(f"changed {number}/{datatype}: {area:.2f} um2 of XOR")
    else:
        print(f"same {number}/{datatype}")

frozen_changed = [layer for layer in arguments.frozen if tuple(int(part) for part in layer.split("/")) in changed]
if frozen_changed:
    print(f"LAYERS FAIL: frozen layers changed: {' '.join(frozen_changed)}")
    sys.exit(1)
print(f"LAYERS PASS: {len(changed)} of {len(keys)} layers changed, none of the frozen {len(arguments.frozen)}")
