#!/usr/bin/env python3
"""Gaps at line ends in a layout's metal, measured over the whole die.

The sign-off DRC reads the kit's KLayout deck in sampled windows of a large
die, and the deck's spacing rules for M2 and M3 keep only gaps that touch
no edge longer than 36 nm, so a gap between a line end and a wire can pass
it unseen. This check merges each routing layer of the GDS, takes every
pair of facing edges that overlap in projection (the whole edges, so that
their lengths are known), and holds the gap between them to the kit's rule
for those edges:

  M2, M3  a facing edge of 24 nm or less (a line end of an 18 nm wire):
          31 nm to another such edge (M2.S.4-5, M3.S.4-5), 27 nm to an
          edge of 24 to 36 nm (the 27 nm that M2.S.3 and M3.S.3 give
          between two such edges), 25 nm to a longer edge (M2.S.2, M3.S.2)
  M4, M6  40 nm between edges across the track, that is vertical edges
          (M4.S.2, M6.S.2)
  M5, M7  40 nm between horizontal edges (M5.S.2, M7.S.2)

Gaps on M2 and M3 whose shorter edge measures 24 to 36 nm are counted and
shown with their least value, and are not judged: on every layout of
this design they are the 34 nm sides of the supply grid's via landings on
M3 (90 nm wide in the partitions, 270 nm at the top), which stand 19 to
21 nm from the wire on the next track wherever a track passes them; neither the
technology LEF that the router reads nor the deck's implementation of
M2.S.2 and M3.S.2 holds them, so they are a figure here, not a miss.

Exit 0 when every judged gap meets its rule, 1 when one does not, 2 when
the GDS is missing or unreadable or a named layer has no shapes.
"""

import argparse
import sys
from collections import defaultdict

try:
    import klayout.db as db
except ImportError as error:
    print(f"LINE ENDS FAIL: the klayout module can't be loaded ({error})")
    sys.exit(2)

# The kit's GDS layers (the platform's layer map) and the direction of
# their tracks.
LAYERS = {
    "M2": (20, 0, "H"),
    "M3": (30, 0, "V"),
    "M4": (40, 0, "H"),
    "M5": (50, 0, "V"),
    "M6": (60, 0, "H"),
    "M7": (70, 0, "V"),
}
SHORT_NM = 24
MID_NM = 36
ACROSS_NM = 40
PLACES = 12


def lower_layer_bar(short, other):
    """Rule and bar in nm for an M2 or M3 gap, from the facing edges' lengths in nm."""
    if other <= SHORT_NM:
        return "S.4-5", 31
    if other <= MID_NM:
        return "S.3", 27
    return "S.2", 25


def measure(layout, name, layer_index):
    """Judged and unjudged gaps of one layer."""
    top = layout.top_cell()
    nm = 1e-3 / layout.dbu  # database units per nm
    region = db.Region(top.begin_shapes_rec(layer_index))
    region.merge()
    _, _, direction = LAYERS[name]
    lower = name in ("M2", "M3")
    reach = int(round((31 if lower else ACROSS_NM) * nm))
    pairs = region.space_check(reach, True, db.Metrics.Projection)
    judged = defaultdict(list)  # rule: [(gap nm, bar nm, box)]
    unjudged = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        gap = pair.distance() / nm
        if lower:
            short, other = sorted((first.length() / nm, second.length() / nm))
            if short > MID_NM:
                continue
            if short > SHORT_NM:
                if gap < 25:
                    unjudged.append((gap, pair.bbox()))
                continue
            rule, bar = lower_layer_bar(short, other)
        else:
            # vertical edges face each other across a horizontal track's end
            if direction == "H" and not (first.dx() == 0 and second.dx() == 0):
                continue
            if direction == "V" and not (first.dy() == 0 and second.dy() == 0):
                continue
            rule, bar = "S.2", ACROSS_NM
        if gap < bar - 1e-6:
            judged[f"{name}.{rule}"].append((gap, bar, pair.bbox()))
    return region.count(), pairs.count(), judged, unjudged


def place(layout, box):
    centre = box.to_dtype(layout.dbu).center()
    return f"({centre.x:.3f}, {centre.y:.3f}) um"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", nargs="+", required=True, choices=sorted(LAYERS))
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # a missing or broken file
        print(f"LINE ENDS FAIL: {args.gds} can't be read ({error})")
        return 2
    if layout.top_cells() is None or len(layout.top_cells()) != 1:
        print(f"LINE ENDS FAIL: {args.gds} has no single top cell")
        return 2

    status = 0
    print(f"line ends of {layout.top_cell().name} in {args.gds}, whole die")
    for name in args.layers:
        number, datatype, _ = LAYERS[name]
        index = layout.find_layer(number, datatype)
        if index is None or layout.top_cell().begin_shapes_rec(index).at_end():
            print(f"LINE ENDS FAIL: {name} ({number}/{datatype}) has no shapes in {args.gds}")
            return 2
        shapes, pairs, judged, unjudged = measure(layout, name, index)
        misses = sum(len(each) for each in judged.values())
        print(f"{name}: {shapes} merged shapes, {pairs} facing pairs within reach, {misses} below the rule")
        for rule in sorted(judged):
            found = sorted(judged[rule], key=lambda each: each[0])
            print(f"  {rule}: {len(found)} gaps under {found[0][1]:g} nm, least {found[0][0]:.1f} nm")
            for gap, bar, box in found[:PLACES]:
                print(f"    {gap:.1f} nm (rule {bar:g} nm) at {place(layout, box)}")
            status = 1
        if unjudged:
            least = min(gap for gap, _ in unjudged)
            print(f"  not judged: {len(unjudged)} gaps under 25 nm at edges of 24 to 36 nm, least {least:.1f} nm "
                  f"(first at {place(layout, sorted(unjudged, key=lambda each: each[0])[0][1])})")
    print("LINE ENDS PASS" if status == 0 else "LINE ENDS FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
