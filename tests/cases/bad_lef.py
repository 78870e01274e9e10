"""Writes a broken copy of the block's LEF abstract: a pin or an obstruction in the notch, or no L outline.

Usage: python3 bad_lef.py pin|obstruction|rectangle GOOD.lef BAD.lef
"""

import re
import sys

fault, good_file, bad_file = sys.argv[1:4]
lines = open(good_file).read().splitlines()

# A square of 0.2 um in the middle of the north-east quarter of SIZE
width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", "\n".join(lines)).groups())
x, y = 0.75 * width, 0.75 * height
square = f"        RECT {x:.3f} {y:.3f} {x + 0.2:.3f} {y + 0.2:.3f} ;"


def first(pattern, start=0):
    return next(index for index in range(start, len(lines)) if re.match(pattern, lines[index]))


if fault == "pin":
    # a second shape for the first signal pin, on the layer of its first shape
    pin = first(r"\s*USE SIGNAL")
    layer = first(r"\s*LAYER\s", pin)
    lines.insert(layer + 1, square)
elif fault == "obstruction":
    layer = first(r"\s*LAYER\s", first(r"\s*OBS\s*$"))
    lines.insert(layer + 1, square)
elif fault == "rectangle":
    overlap = first(r"\s*LAYER OVERLAP\s")
    del lines[overlap:overlap + 2]
else:
    sys.exit(f"unknown fault {fault}: pin, obstruction or rectangle")

with open(bad_file, "w") as out:
    out.write("\n".join(lines) + "\n")
