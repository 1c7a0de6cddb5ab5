#!/usr/bin/env python3
"""XOR of two GDS files on every layer below V1 of ASAP7."""
import argparse
import sys

import klayout.db as db

# GDS layers of the ASAP7 routing stack from V1 up (M2 to M9 and V1 to V9).
# Every other layer that either file holds is compared: the base layers,
# M1 and V0, and the markers and outlines beside them.
ROUTING_FROM_V1 = {21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

# Both files in one layout, so that the comparison runs on the hierarchy;
# the second file's cells are renamed where names meet.
layout = db.Layout()
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.RenameCell
try:
    layout.read(args.before, options)
    first = {cell.cell_index() for cell in layout.top_cells()}
    layout.read(args.after, options)
except RuntimeError as error:
    sys.exit(f"GDS XOR FAIL: {error}")
tops = [cell for cell in layout.top_cells() if cell.name.startswith(args.top)]
before = [cell for cell in tops if cell.cell_index() in first]
after = [cell for cell in tops if cell.cell_index() not in first]
if len(before) != 1 or len(after) != 1:
    sys.exit(f"GDS XOR FAIL: no single top cell {args.top} in each file")
before = before[0]
after = after[0]

layers = sorted({(info.layer, info.datatype) for info in layout.layer_infos()
                 if info.layer not in ROUTING_FROM_V1})
print("layers compared:", " ".join(f"{layer}/{datatype}" for layer, datatype in layers))

store = db.DeepShapeStore()
store.threads = args.threads
differences = 0
for layer, datatype in layers:
    index = layout.find_layer(layer, datatype)
    old = db.Region(before.begin_shapes_rec(index), store)
    new = db.Region(after.begin_shapes_rec(index), store)
    old_texts = sorted((text.string, text.x, text.y) for text in
                       db.Texts(before.begin_shapes_rec(index)).each())
    new_texts = sorted((text.string, text.x, text.y) for text in
                       db.Texts(after.begin_shapes_rec(index)).each())
    xor = (old ^ new).count()
    text_changes = len(set(old_texts) ^ set(new_texts))
    status = "same" if xor == 0 and text_changes == 0 else "DIFFERS"
    print(f"{layer}/{datatype}: {old.count()} and {new.count()} shapes, {xor} in the XOR, "
          f"{text_changes} labels changed, {status}")
    differences += xor + text_changes

if differences:
    print(f"GDS XOR FAIL {args.top}: {differences} differences below V1")
    sys.exit(1)
print(f"GDS XOR PASS {args.top}: no difference below V1 on {len(layers)} layers")
