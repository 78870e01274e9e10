#!/usr/bin/env python3
"""Box side of the upset-protected IHP derivative from its synthesized netlist.

The side follows the specification's derivation (Sizes and margins, Derivation of the side):
the cell area A is the sum of the LEF footprints of the netlist's cells, as the floorplan sums
them, and the L-shaped core of the snapped outline must reach A at the starting utilization.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from separation import read_lef_sizes  # noqa: E402


def footprints(paths):
    return {master: width * height for master, (width, height) in read_lef_sizes(paths).items()}


def netlist_cells(path, masters):
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(", line)
            if match and match.group(1) in masters:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snapped_core(side, margin, site, row):
    left = math.ceil(margin / site) * site
    bottom = math.ceil(margin / row) * row
    right = math.floor((side - margin) / site) * site
    top = math.floor((side - margin) / row) * row
    notch_x = math.floor((side / 2.0 - margin) / site) * site
    notch_y = math.floor((side / 2.0 - margin) / row) * row
    return (right - left) * (top - bottom) - (right - notch_x) * (top - notch_y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.58)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--site", type=float, default=0.48)
    parser.add_argument("--row", type=float, default=3.78)
    args = parser.parse_args()

    sizes = footprints(args.lef)
    counts = netlist_cells(args.netlist, sizes)
    if not counts:
        sys.exit(f"{args.netlist}: no cell of the LEF files")
    area = sum(sizes[master] * count for master, count in counts.items())
    needed = area / args.utilization
    margin = args.margin

    # (a - 2m)^2 - a^2/4 = A / u
    formula = (4 * margin + math.sqrt(4 * margin ** 2 + 3 * needed)) / 1.5
    step = 2 * args.site
    side = math.floor(formula / step) * step
    steps = 0
    while snapped_core(side, margin, args.site, args.row) < needed:
        side += step
        steps += 1
    core = snapped_core(side, margin, args.site, args.row)

    print(f"cells {sum(counts.values())}")
    print(f"cell area A (LEF footprints) {area:.1f} um2")
    print(f"core needed A / {args.utilization:g} {needed:.1f} um2")
    print(f"side from the formula {formula:.3f} um")
    print(f"rounded down to two sites {math.floor(formula / step) * step:.2f} um")
    print(f"steps of two sites to reach the core {steps}")
    print(f"box side a {side:.2f} um")
    print(f"bounding box a^2 {side * side:.0f} um2")
    print(f"die, three quarters of a^2 {0.75 * side * side:.0f} um2")
    print(f"notch {side / 2:.2f} um square")
    print(f"L-shaped core, snapped {core:.1f} um2")
    print(f"starting utilization {100 * area / core:.2f} %")
    print(f"die-area window, a^2 at a -/+ {step:.2f} um {(side - step) ** 2:.0f} to {(side + step) ** 2:.0f} um2")


if __name__ == "__main__":
    main()
