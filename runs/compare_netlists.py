#!/usr/bin/env python3
"""Cells and cell area of two netlists or layouts by unit and by cell type, with their differences."""

import argparse
import collections
import re
import sys

UNITS = [
    "u_stream_input",
    "u_column_history",
    "u_event_header",
    "g_lane[N].u_window_lane",
    "u_column_reduce",
    "u_projection",
    "u_config_store",
    "u_result_output",
    "u_freeze_control",
    "others",
]

# Cells that the layout adds carry no unit in their names. Their name stems, as the flow and its
# hooks write them, sort them into a few kinds for the layout's "others".
LAYOUT_STEMS = [
    ("hold buffers", r"hold\d+$"),
    ("clock tree", r"(clkbuf|clkload)"),
    ("spare cells", r"spare_"),
    ("scan port buffers", r"scan_(in|out)_buffer_"),
    ("repair buffers and inverters", r"(rebuffer|split|wire|input|output|place|max_cap|max_length|load_slew)\d+$"),
    ("logic remapped by repair", r"remap\d+$"),
]


# Fill, decap and tap cells
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")

# Clock pin of the kit's registers and clock gates
CLOCK_PIN = "CLK"


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path, encoding="utf-8") as lines:
            for line in lines:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name = fields[1]
                    cells[name] = {"area": None, "class": "", "pins": set()}
                elif name and fields[0] == "PIN" and len(fields) > 1:
                    cells[name]["pins"].add(fields[1])
                elif name and fields[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(field for field in fields[1:] if field != ";")
                elif name and fields[0] == "SIZE":
                    cells[name]["area"] = float(fields[1]) * float(fields[3])
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None
    return cells


def read_verilog_instances(path):
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path, encoding="utf-8") as lines:
        for line in lines:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                instances.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances


def read_def_instances(path):
    instances = []
    with open(path, encoding="utf-8") as lines:
        inside = False
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "COMPONENTS":
                inside = True
            elif fields[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and fields[0] == "-":
                instances.append((fields[1].replace("\\", ""), fields[2]))
    return instances


def read_power(path):
    power = {}
    with open(path, encoding="utf-8") as lines:
        header = next(lines).rstrip("\n").split("\t")
        name_column, total_column = header.index("instance"), header.index("total_w")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            power[fields[name_column].replace("\\", "")] = float(fields[total_column]) * 1e3
    return power


def unit_of(name):
    for unit in UNITS[:-1]:
        prefix = re.escape(unit).replace(r"\[N\]", r"\[\d+\]")
        if re.match(prefix + r"[./]", name):
            return unit
    return "others"


def layout_kind(name):
    for kind, pattern in LAYOUT_STEMS:
        if re.match(pattern, name):
            return kind
    if re.match(r"_\d+_$", name):
        return "top-level logic of synthesis"
    return "other names"


def cell_function(master):
    # BUFx12f_ASAP7_75t_R and BUFx4_ASAP7_75t_L are both BUF, sg13g2_buf_16 and sg13g2_buf_4 sg13g2_buf
    return re.sub(r"(x\d+\w*)?_ASAP7_75t_\w+$|_\d+$", "", master)


def tally(path, cells, power):
    if path.endswith(".def"):
        instances = read_def_instances(path)
    else:
        instances = read_verilog_instances(path)
    missing = sorted({master for _, master in instances if master not in cells})
    if missing:
        sys.exit(f"{path}: cells missing from the LEF files: {', '.join(missing[:5])}")
    result = {"unit": collections.Counter(), "unit_area": collections.Counter(),
              "master": collections.Counter(), "master_area": collections.Counter(),
              "function_by_unit": collections.Counter(), "kind": collections.Counter(),
              "lane": collections.Counter(), "lane_function": collections.Counter(),
              "unit_logic_mw": collections.Counter(), "lane_logic_mw": collections.Counter(),
              "kind_mw": collections.Counter(), "clock_master": collections.Counter(),
              "physical": 0, "physical_area": 0.0}
    for name, master in instances:
        area = cells[master]["area"]
        if cells[master]["class"] in PHYSICAL_CLASSES:
            result["physical"] += 1
            result["physical_area"] += area
            continue
        unit = unit_of(name)
        # logic: every cell without a clock pin, so neither a register nor a clock gate
        logic_mw = 0.0 if CLOCK_PIN in cells[master]["pins"] else power.get(name, 0.0)
        result["unit_logic_mw"][unit] += logic_mw
        result["unit"][unit] += 1
        result["unit_area"][unit] += area
        result["master"][master] += 1
        result["master_area"][master] += area
        result["function_by_unit"][(unit, cell_function(master))] += 1
        if unit == "others":
            result["kind"][layout_kind(name)] += 1
            result["kind_mw"][layout_kind(name)] += logic_mw
            if layout_kind(name) == "clock tree":
                result["clock_master"][master] += 1
        lane = re.match(r"g_lane\[(\d+)\]", name)
        if lane:
            result["lane"][int(lane.group(1))] += 1
            result["lane_function"][(int(lane.group(1)), cell_function(master))] += 1
            result["lane_logic_mw"][int(lane.group(1))] += logic_mw
    return result


def print_table(title, headers, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    line = "  ".join(("{:<%d}" if column == 0 else "{:>%d}") % width for column, width in enumerate(widths))
    print(line.format(*headers))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print(line.format(*row))
    print()


def signed(value, digits=0):
    text = f"{value:+,.{digits}f}"
    return "0" if text.strip("+-0.,") == "" else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist (.v) or layout (.def)")
    parser.add_argument("--variant", required=True, help="netlist (.v) or layout (.def)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files of the kit")
    parser.add_argument("--power", nargs=2, metavar=("BASE", "VARIANT"),
                        help="instance power tables (power/instances.tsv) of sign-off runs on the two layouts")
    parser.add_argument("--types", type=int, default=25, help="cell types and functions to list")
    parser.add_argument("--lane-functions", nargs="*", default=["FA", "AND2", "OA22", "OA332"],
                        help="cell functions to count in each window lane")
    arguments = parser.parse_args()

    cells = read_lef_cells(arguments.lef)
    powers = [read_power(path) for path in arguments.power] if arguments.power else [{}, {}]
    base = tally(arguments.base, cells, powers[0])
    variant = tally(arguments.variant, cells, powers[1])
    print(f"Base:    {arguments.base}")
    print(f"Variant: {arguments.variant}")
    print()

    rows = []
    for unit in UNITS + ["total"]:
        if unit == "total":
            figures = [sum(side[key].values()) for key in ("unit", "unit_area", "unit_logic_mw") for side in (base, variant)]
        else:
            figures = [side[key][unit] for key in ("unit", "unit_area", "unit_logic_mw") for side in (base, variant)]
        row = [unit, f"{figures[0]:,}", f"{figures[1]:,}", signed(figures[1] - figures[0]),
               f"{figures[2]:.1f}", f"{figures[3]:.1f}", signed(figures[3] - figures[2], 1)]
        if arguments.power:
            row += [f"{figures[4]:.4f}", f"{figures[5]:.4f}", signed(figures[5] - figures[4], 4)]
        rows.append(row)
    headers = ["unit", "base", "variant", "change", "area base", "area variant", "change"]
    if arguments.power:
        headers += ["logic mW base", "logic mW variant", "change"]
    print_table("Cells and area (um2) by unit, fill and taps left out"
                + (", and the workload power of the cells other than registers and clock gates" if arguments.power else ""),
                headers, rows)
    if base["physical"] or variant["physical"]:
        print(f"Fill, tap and decap cells: {base['physical']:,} ({base['physical_area']:.1f} um2) against "
              f"{variant['physical']:,} ({variant['physical_area']:.1f} um2)")
        print()

    lanes = sorted(set(base["lane"]) | set(variant["lane"]))
    rows = []
    for lane in lanes:
        row = [f"g_lane[{lane}]", base["lane"][lane], variant["lane"][lane]]
        for function in arguments.lane_functions:
            row.append(f"{base['lane_function'][(lane, function)]} -> {variant['lane_function'][(lane, function)]}")
        if arguments.power:
            row.append(f"{base['lane_logic_mw'][lane]:.4f} -> {variant['lane_logic_mw'][lane]:.4f}")
        rows.append(row)
    if rows:
        print_table("Window lanes one by one: cells, and cells of each function (base -> variant)",
                    ["lane", "base", "variant"] + arguments.lane_functions + (["logic mW"] if arguments.power else []),
                    rows)

    kinds = sorted(set(base["kind"]) | set(variant["kind"]), key=lambda kind: -abs(variant["kind"][kind] - base["kind"][kind]))
    rows = [[kind, base["kind"][kind], variant["kind"][kind], signed(variant["kind"][kind] - base["kind"][kind])]
            + ([f"{base['kind_mw'][kind]:.4f}", f"{variant['kind_mw'][kind]:.4f}"] if arguments.power else [])
            for kind in kinds]
    print_table("Cells of no unit, by name", ["kind", "base", "variant", "change"]
                + (["mW base", "mW variant"] if arguments.power else []), rows)

    clock_masters = sorted(set(base["clock_master"]) | set(variant["clock_master"]))
    if clock_masters:
        rows = [[master, base["clock_master"][master], variant["clock_master"][master],
                 signed(variant["clock_master"][master] - base["clock_master"][master])] for master in clock_masters]
        print_table("Clock tree cells by type", ["cell type", "base", "variant", "change"], rows)

    masters = set(base["master"]) | set(variant["master"])
    order = sorted(masters, key=lambda master: (-abs(variant["master"][master] - base["master"][master]), master))
    rows = [[master, base["master"][master], variant["master"][master],
             signed(variant["master"][master] - base["master"][master]),
             signed(variant["master_area"][master] - base["master_area"][master], 2)]
            for master in order[:arguments.types] if variant["master"][master] != base["master"][master]]
    print_table(f"Cell types with the largest change in count (first {arguments.types})",
                ["cell type", "base", "variant", "change", "area change"], rows)

    functions = collections.Counter()
    for (unit, function), count in base["function_by_unit"].items():
        functions[(unit, function)] -= count
    for (unit, function), count in variant["function_by_unit"].items():
        functions[(unit, function)] += count
    order = sorted((key for key, change in functions.items() if change),
                   key=lambda key: (-abs(functions[key]), key))
    rows = [[unit, function, base["function_by_unit"][(unit, function)],
             variant["function_by_unit"][(unit, function)], signed(functions[(unit, function)])]
            for unit, function in order[:arguments.types]]
    print_table(f"Cell functions (any size and threshold voltage) by unit, largest changes (first {arguments.types})",
                ["unit", "function", "base", "variant", "change"], rows)


if __name__ == "__main__":
    main()
