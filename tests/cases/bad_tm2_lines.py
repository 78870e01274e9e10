"""Writes a GDS with pairs of TopMetal2 lines, of which the first two break TM2.bR."""

import sys

import klayout.db as db

# widths of the two lines, their gap and their side-by-side run, in um
PAIRS = [
    (10.0, 10.0, 3.0, 100.0),  # wide lines 3 um apart over 100 um: too close
    (10.0, 4.0, 3.0, 100.0),   # a wide and a narrow line 3 um apart over 100 um: too close
    (10.0, 10.0, 6.0, 100.0),  # wide lines 6 um apart
    (10.0, 10.0, 3.0, 40.0),   # wide lines 3 um apart, side by side over 40 um only
    (4.0, 4.0, 3.0, 100.0),    # narrow lines 3 um apart
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_tm2_lines")
metal = layout.layer(134, 0)
x = 0.0
for first_width, second_width, gap, run in PAIRS:
    top.shapes(metal).insert(db.DBox(x, 0.0, x + first_width, 100.0))
    x += first_width + gap
    top.shapes(metal).insert(db.DBox(x, 100.0 - run, x + second_width, 200.0 - run))
    x += second_width + 50.0

# one Metal1 shape, which the check takes as the sign of an IHP layout
top.shapes(layout.layer(8, 0)).insert(db.DBox(0.0, -10.0, 1.0, -9.0))
layout.write(sys.argv[1])
