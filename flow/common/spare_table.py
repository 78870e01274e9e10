#!/usr/bin/env python3
"""Table of a layout's spare cells, from its DEF and the insertion record, for the hand-off and for ECO variants."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "runs"))
import power_breakdown as layout  # noqa: E402

InputError = layout.InputError

UNITS = ["lanes", "column_history", "reduction", "projection", "accumulators", "configuration", "input_output"]
TIE_FUNCTIONS = {"tielo": "low", "tiehi": "high"}

SPARE_NAME = re.compile(r"spare_(c\d\d)_([a-z0-9]+)_(\d+)$")
RETIRED_NAME = re.compile(r"spare_retired_\d+$")
CLUSTER_NAME = re.compile(r"c\d\d$")

# The database's orientation names, as the DEF writes them
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
DEF_ORIENTATIONS = set(ORIENTATIONS.values())


def orientation(text):
    text = ORIENTATIONS.get(text, text)
    if text not in DEF_ORIENTATIONS:
        raise InputError(f"unknown orientation {text}")
    return text


# Insertion record

def read_record(path):
    clusters = {}
    spares = {}
    generated = False
    with layout.open_input(path, "insertion record") as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("#"):
                generated = generated or "generated" in line
                continue
            try:
                if fields[0] == "cluster" and len(fields) == 6:
                    name, unit = fields[1], fields[2]
                    if not CLUSTER_NAME.match(name) or name in clusters:
                        raise ValueError
                    if unit not in UNITS:
                        raise InputError(f"{path}:{number}: cluster {name} is in no known unit ({unit})")
                    clusters[name] = {"unit": unit, "x": float(fields[3]), "y": float(fields[4]),
                                      "gate": layout.plain(fields[5])}
                elif fields[0] == "spare" and len(fields) == 8:
                    cluster, instance, master, function = fields[1:5]
                    instance = layout.plain(instance)
                    found = SPARE_NAME.match(instance)
                    if not found or found.group(1) != cluster or found.group(2) != function:
                        raise InputError(f"{path}:{number}: {instance} is not named spare_{cluster}_{function}_K")
                    if instance in spares:
                        raise InputError(f"{path}:{number}: {instance} is listed twice")
                    spares[instance] = {"cluster": cluster, "master": master, "function": function,
                                        "x": float(fields[5]), "y": float(fields[6]),
                                        "orient": orientation(fields[7])}
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line")
    if not generated:
        raise InputError(f"{path} has no header saying that it is generated")
    if not clusters:
        raise InputError(f"{path} lists no cluster")
    for instance, spare in spares.items():
        if spare["cluster"] not in clusters:
            raise InputError(f"{path}: {instance} belongs to cluster {spare['cluster']}, which has no cluster line")
    return clusters, spares


# Placement of every component, in um

def read_placement(path):
    placement = {}
    scale = None
    with layout.open_input(path, "DEF") as lines:
        number = 0
        for line in lines:
            number += 1
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(fields) >= 4:
                scale = layout.number_of(fields[3], path, number)
            elif fields[:1] == ["COMPONENTS"]:
                break
        else:
            raise InputError(f"{path} has no COMPONENTS section")
        if not scale:
            raise InputError(f"{path} gives no distance units before its components")
        statement = []
        for line in lines:
            number += 1
            stripped = line.strip()
            if stripped == "END COMPONENTS":
                break
            statement.extend(stripped.split())
            if statement and statement[-1] == ";":
                name, entry = read_placed(statement, scale, path, number)
                placement[name] = entry
                statement = []
        else:
            raise InputError(f"{path}: the COMPONENTS section has no end")
    return placement, scale


def read_placed(statement, scale, path, number):
    if len(statement) < 4 or statement[0] != "-":
        raise InputError(f"{path}:{number}: unparsed component")
    name = layout.plain(statement[1])
    entry = {"master": statement[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    index = 3
    while index < len(statement) - 1:
        if statement[index] != "+":
            raise InputError(f"{path}:{number}: unparsed token {statement[index]} in component {name}")
        keyword = statement[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            if statement[index] != "(" or statement[index + 3] != ")":
                raise InputError(f"{path}:{number}: unparsed location of component {name}")
            entry.update(status=keyword, x=layout.number_of(statement[index + 1], path, number) / scale,
                         y=layout.number_of(statement[index + 2], path, number) / scale,
                         orient=statement[index + 4])
            if entry["orient"] not in DEF_ORIENTATIONS:
                raise InputError(f"{path}:{number}: unknown orientation of component {name}")
            index += 5
        else:
            while index < len(statement) - 1 and statement[index] != "+":
                index += 1
    return name, entry


# States
# A spare is free while no pin takes its output, and used once one does or once an ECO has
# renamed it into a design cell. A metal-only ECO moves no cell, so a renamed spare is found
# by its master and location. A tie cell is used once it feeds a cell other than the spares.

def same_place(entry, spare, tolerance):
    return (entry["master"] == spare["master"] and entry["x"] is not None
            and abs(entry["x"] - spare["x"]) <= tolerance and abs(entry["y"] - spare["y"]) <= tolerance)


def output_loads(design, name):
    return [load for net in design.output_nets(name) for load in design.loads[net]]


def spare_rows(design, placement, record, tolerance):
    clusters, spares = record
    by_master = collections.defaultdict(list)
    for name, entry in placement.items():
        if name not in spares:
            by_master[entry["master"]].append(name)
    rows = []
    for original, spare in sorted(spares.items()):
        instance = original
        if original not in placement:
            moved = [name for name in by_master[spare["master"]] if same_place(placement[name], spare, tolerance)]
            if len(moved) != 1:
                raise InputError(f"spare {original} is in neither the layout nor renamed at its location")
            instance = moved[0]
        entry = placement[instance]
        if entry["master"] != spare["master"]:
            raise InputError(f"{instance} is {entry['master']} in the layout and {spare['master']} in the record")
        loads = output_loads(design, instance)
        if spare["function"] in TIE_FUNCTIONS:
            used = any(owner not in spares for owner, _ in loads)
        else:
            used = bool(loads)
        rows.append({"instance": instance, "function": spare["function"], "master": spare["master"],
                     "cluster": spare["cluster"], "unit": clusters[spare["cluster"]]["unit"],
                     "x_um": entry["x"], "y_um": entry["y"],
                     "state": "used" if used or instance != original else "free", "original": original})
    for name in sorted(placement):
        if RETIRED_NAME.match(name):
            entry = placement[name]
            rows.append({"instance": name, "function": "-", "master": entry["master"], "cluster": "-", "unit": "-",
                         "x_um": entry["x"], "y_um": entry["y"], "state": "retired", "original": "-"})
    return rows


def write_table(rows, path, design_name, sources):
    columns = ["instance", "function", "master", "cluster", "unit", "x_um", "y_um", "state", "original"]
    cells = [[row[column] if column not in ("x_um", "y_um") else f"{row[column]:.3f}" for column in columns]
             for row in rows]
    widths = [max(len(column), *(len(str(cell[index])) for cell in cells)) for index, column in enumerate(columns)]
    counts = collections.Counter(row["state"] for row in rows)
    with open(path, "w") as table:
        table.write(f"# Spare cells of {design_name}, generated by flow/common/spare_table.py from "
                    f"{sources[0]} and {sources[1]}\n")
        table.write("# free: nothing on the output; used: the output has a load, or an ECO renamed the spare "
                    "(original: its name in the record); retired: spare_retired_*\n")
        table.write(f"# {counts['free']} free, {counts['used']} used, {counts['retired']} retired; "
                    "x_um and y_um are the lower-left corner\n")
        for line in [columns] + cells:
            table.write("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
    return counts


def design_name(path):
    with layout.open_input(path, "DEF") as lines:
        for line in lines:
            fields = line.split()
            if fields[:1] == ["DESIGN"] and len(fields) >= 2:
                return fields[1]
    raise InputError(f"{path} names no design")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--record", required=True, help="the insertion record of the spare cells")
    parser.add_argument("--out", required=True, help="the table to write")
    arguments = parser.parse_args()

    try:
        record = read_record(arguments.record)
        macros = layout.read_lefs(arguments.lef)
        components, ports, nets = layout.read_def(arguments.def_file)
        design = layout.Design(components, ports, nets, macros)
        placement, scale = read_placement(arguments.def_file)
        rows = spare_rows(design, placement, record, 0.5 / scale)
        counts = write_table(rows, arguments.out, design_name(arguments.def_file),
                             (arguments.def_file, arguments.record))
    except InputError as error:
        print(f"spare_table: {error}", file=sys.stderr)
        return 1
    print(f"Spare table: {arguments.out}, {counts['free']} free, {counts['used']} used, "
          f"{counts['retired']} retired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
