#!/usr/bin/env python3
"""Writes a small GDS for the line-end check (scripts/check_line_ends.py).

    line_ends_case.py bad OUT.gds    gaps under the kit's rules
    line_ends_case.py good OUT.gds   the same wires at the rules' gaps

Generated at test time; the GDS is not kept. Each of M2 to M6 holds a few
minimum-width wires on its tracks. In the bad layout an M4 wire ends 38 nm
before another on its track (M4.S.2 asks 40 nm), an M3 line end stands
29 nm from another (M3.S.4-5 asks 31 nm), an M2 line end 22 nm from a wire
across its track (M2.S.2 asks 25 nm), and an M5 line end 39 nm from a
wide landing (M5.S.2 asks 40 nm). The good layout moves each of them to
the rule.
"""

import sys

import klayout.db as db

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("bad", "good"):
        sys.exit(__doc__)
    bad = sys.argv[1] == "bad"
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("line_ends_case")
    index = {name: layout.layer(number, 0) for name, number in LAYERS.items()}

    def rect(name, x1, y1, x2, y2):
        """A box in nm."""
        top.shapes(index[name]).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))

    # M4, horizontal, 24 nm wide: two wires on one track
    rect("M4", 0, 0, 500, 24)
    rect("M4", 500 + (38 if bad else 40), 0, 1200, 24)
    rect("M4", 0, 48, 1200, 72)
    # M3, vertical, 18 nm wide: two line ends on one track
    rect("M3", 0, 0, 18, 400)
    rect("M3", 0, 400 + (29 if bad else 31), 18, 900)
    rect("M3", 36, 0, 54, 900)
    # M2, horizontal, 18 nm wide: a line end facing a vertical piece of M2
    rect("M2", 0, 0, 300, 18)
    rect("M2", 300 + (22 if bad else 25), -200, 300 + (22 if bad else 25) + 100, 200)
    # M5, vertical, 24 nm wide: a line end below a wide landing
    rect("M5", 0, 0, 24, 400)
    rect("M5", -40, 400 + (39 if bad else 40), 64, 560)
    # M6, horizontal, 32 nm wide: clean in both
    rect("M6", 0, 0, 600, 32)
    rect("M6", 640, 0, 1200, 32)

    layout.write(sys.argv[2])


if __name__ == "__main__":
    main()
