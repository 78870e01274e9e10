#!/usr/bin/env python3
"""GDS layers of a layout that differ from its start's, each by the XOR of the flat shapes."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as lines:
        text = lines.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.group(1).split()[3:])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the start")
    parser.add_argument("--layout", required=True, help="GDS of the layout")
    parser.add_argument("--layer-properties", required=True, help="KLayout .lyp of the kit, for layer names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.layer_properties)
    start, layout = db.Layout(), db.Layout()
    start.read(arguments.start)
    layout.read(arguments.layout)
    if start.top_cell().name != layout.top_cell().name:
        sys.exit(f"MASKS FAIL: top cells {start.top_cell().name} and {layout.top_cell().name} differ")
    if start.dbu != layout.dbu:
        sys.exit(f"MASKS FAIL: database units {start.dbu} and {layout.dbu} differ")

    layers = set()
    for gds in (start, layout):
        for index in gds.layer_indexes():
            info = gds.get_info(index)
            layers.add((info.layer, info.datatype))

    # Flat XOR of each layer in deep mode
    store = db.DeepShapeStore()
    rows = []
    for key in sorted(layers):
        regions = []
        for gds in (start, layout):
            index = gds.find_layer(*key)
            regions.append(db.Region(gds.top_cell().begin_shapes_rec(index), store) if index is not None
                           else db.Region())
        only_start = (regions[0] - regions[1]).count()
        only_layout = (regions[1] - regions[0]).count()
        rows.append((key, names.get(key, "unnamed"), only_start, only_layout))

    changed = [row for row in rows if row[2] or row[3]]
    with open(arguments.out, "w") as out:
        out.write(f"# Layers of {arguments.layout} against {arguments.start}, written by flow/eco/changed_masks.py\n")
        out.write("# layer     name                       polygons only in the start  polygons only in the layout\n")
        for (layer, datatype), name, only_start, only_layout in rows:
            out.write(f"{layer:>4}/{datatype:<4}  {name:<26} {only_start:>26}  {only_layout:>27}\n")
    print(f"Masks: {len(rows)} layers compared, {len(changed)} differ: "
          + (", ".join(f"{layer}/{datatype} {name} (-{only_start} +{only_layout})"
                       for (layer, datatype), name, only_start, only_layout in changed) or "none"))


if __name__ == "__main__":
    main()
