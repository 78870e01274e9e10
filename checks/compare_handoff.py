#!/usr/bin/env python3
"""Hand-off views of a metal-only ECO against those of the release it starts from, or of a level laid
out afresh against those of the product whose slot it takes (--fresh-layout: its chain table is its own)."""

import argparse
import collections
import os
import re
import sys

SAME_FILES = ["_pins.tcl", "_scan_chains.txt"]


class InputError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# LEF

def lef_parts(text, path):
    """The macro's size and outline, its pins as text, and its obstruction rectangles by layer."""
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise InputError(f"{path} holds no macro")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE .*;", body, re.M)
    if not size:
        raise InputError(f"{path} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pins[pin.group(1)] = " ".join(pin.group(2).split())
    if not pins:
        raise InputError(f"{path} has no pins")
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstruction:
        raise InputError(f"{path} has no obstructions")
    layers = collections.defaultdict(collections.Counter)
    overlap = collections.Counter()
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer is not None:
            shape = " ".join(words)
            if layer == "OVERLAP":
                overlap[shape] += 1
            else:
                layers[layer][shape] += 1
        else:
            raise InputError(f"{path}: unread obstruction line '{line.strip()}'")
    return size.group(0).strip(), overlap, pins, layers


def rect_area(shape):
    words = shape.split()
    if words[0] != "RECT" or len(words) != 5:
        return 0.0
    x0, y0, x1, y1 = map(float, words[1:])
    return abs(x1 - x0) * abs(y1 - y0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="hand-off folder of the release")
    parser.add_argument("--variant", required=True, help="hand-off folder of the ECO's variant")
    parser.add_argument("--top", required=True)
    parser.add_argument("--fresh-layout", action="store_true",
                        help="the variant is a layout of its own, whose chain table is not compared")
    arguments = parser.parse_args()
    same_files = [suffix for suffix in SAME_FILES if not (arguments.fresh_layout and suffix == "_scan_chains.txt")]
    compared = "pin order, LEF pins and outline" if arguments.fresh_layout else "pin order, chain table, LEF pins and outline"

    failures = []
    try:
        for suffix in same_files:
            name = arguments.top + suffix
            if read(os.path.join(arguments.base, name)) != read(os.path.join(arguments.variant, name)):
                failures.append(f"{name} differs from the release's")
            else:
                print(f"{name}: equal to the release's")

        lef = arguments.top + ".lef"
        base_size, base_overlap, base_pins, base_layers = lef_parts(read(os.path.join(arguments.base, lef)), lef)
        size, overlap, pins, layers = lef_parts(read(os.path.join(arguments.variant, lef)), lef)
        if size != base_size or overlap != base_overlap:
            failures.append(f"{lef}: size or outline differs ({size} against {base_size})")
        else:
            print(f"{lef}: size and outline equal to the release's")
        changed_pins = sorted(set(pins) ^ set(base_pins) | {name for name in pins if pins[name] != base_pins.get(name)})
        if changed_pins:
            failures.append(f"{lef}: {len(changed_pins)} pins differ, first {changed_pins[0]}")
        else:
            print(f"{lef}: all {len(pins)} pins equal to the release's")
        for name in sorted(set(layers) | set(base_layers)):
            old = base_layers.get(name, collections.Counter())
            new = layers.get(name, collections.Counter())
            if old == new:
                continue
            gone = old - new
            added = new - old
            area = sum(rect_area(shape) * count for shape, count in added.items()) \
                - sum(rect_area(shape) * count for shape, count in gone.items())
            print(f"{lef}: obstructions on {name}: {sum(gone.values())} shapes gone, {sum(added.values())} new,"
                  f" net area {area:+.3f} um2 (overlaps counted twice)")

    except InputError as error:
        print(f"HANDOFF COMPARISON FAIL: {error}")
        return 1

    for failure in failures:
        print(f"differs: {failure}")
    if failures:
        print(f"HANDOFF COMPARISON FAIL: {len(failures)} differences from the release's views")
        return 1
    print(f"HANDOFF COMPARISON PASS: {compared} equal to the release's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
