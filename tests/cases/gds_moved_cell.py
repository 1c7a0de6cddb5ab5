"""Writes a copy of a GDS with one standard cell of its top cell moved.

The input of the GDS XOR's bad case, generated at test time from a built
layout: the first placed instance of a cell with a fin layer moves right by
one poly pitch, 54 nm, which a metal-only change must never do.
"""
import sys

import klayout.db as db

PITCH_UM = 0.054

source, output = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
fin = layout.find_layer(2, 0)
for instance in top.each_inst():
    cell = instance.cell
    if fin is not None and not cell.bbox_per_layer(fin).empty():
        before = instance.trans
        instance.transform(db.Trans(int(round(PITCH_UM / layout.dbu)), 0))
        print(f"moved {cell.name} at {before} by {PITCH_UM} um")
        break
else:
    sys.exit("no standard cell in the top cell")
layout.write(output)
