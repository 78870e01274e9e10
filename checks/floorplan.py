#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level; exits 1 on a miss or an input it cannot read."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# The specification's starting utilization, in percent of the L-shaped core. The box side is
# fixed at RTL freeze and the outline is snapped to whole sites and rows, which moves the figure
# by under 0.2 point. The tolerance of one point takes that and a netlist change of up to 1.7%
# of cell area after the freeze; a larger change means the outline must be derived again.
STARTING_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 1.0

# A level in an outline that another level fixed has ceilings of its own instead, set in its flow
# configuration (STARTING_UTILIZATION_MAX and PLACED_UTILIZATION_MAX, in percent of the core).
CEILINGS = ["STARTING_UTILIZATION_MAX", "PLACED_UTILIZATION_MAX"]
FILL = re.compile(r"(FILL|DECAP)")

# A box that is not square and a notch that is not its north-east quarter are set in the flow
# configuration. Without them the box is the square of side FLOORPLAN_BOX_SIDE.
BOX = ["FLOORPLAN_BOX_WIDTH", "FLOORPLAN_BOX_HEIGHT"]
NOTCH = ["FLOORPLAN_NOTCH_X", "FLOORPLAN_NOTCH_Y"]

# Edges of the L: south, east below the notch, the notch's south and west edges, north, west
EXPECTED_SIDES = [
    (r"tower_.*", {"notch_south", "notch_west"}),
    (r"result_.*", {"east"}),
    (r"clk|rst_n", {"south"}),
    (r"scan_.*", {"south", "west"}),
]


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            self.failures += 1


def flow_settings(config, work_home, names):
    command = ["make", "-s", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile",
               f"DESIGN_CONFIG={config}", f"WORK_HOME={work_home}"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        settings[name] = value.strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError(f"the flow prints no value for {missing}")
    return settings


def read_lef(paths):
    layers, sites, macros, vias = [], {}, {}, {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
            if kind and kind.group(1) in ("ROUTING", "CUT"):
                layers.append(match.group(1))
        for match in re.finditer(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\b", text, re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)", match.group(2), re.M))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return layers, sites, macros, vias


def liberty_flops(paths):
    flops = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
    return flops


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    design["rows"] = [(site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y))
                      for site, x, y, count_x, count_y, step_x, step_y in re.findall(
                          r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                          text, re.M)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    design["components"] = {}
    for name, cell, body in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        design["components"][name] = (cell, placed.groups() if placed else None)
    design["pins"] = {}
    design["supply_pin_layers"] = set()
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", section("PINS"), re.M | re.S):
        if re.search(r"\+ USE (?:POWER|GROUND)\b", body):
            design["supply_pin_layers"] |= set(re.findall(r"\+ LAYER (\S+)", body))
            continue
        layer = re.search(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        design["pins"][name.replace("\\", "")] = (layer.groups() if layer else None,
                                                  placed.groups() if placed else None)
    design["nets"] = {}
    design["net_layers"] = set()
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section("NETS"), re.M | re.S):
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        design["net_layers"] |= set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\S+)", body))
        design["net_layers"] |= {"via:" + via for via in re.findall(r"\)\s+([A-Za-z_][^\s()]*)", body)
                                 if via not in ("NEW", "RECT", "VIRTUAL")}
    special = section("SPECIALNETS")
    design["supply_layers"] = set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", special))
    design["supply_layers"] |= set(re.findall(r"\b(?:RECT|POLYGON)\s+(\S+)", special))
    design["supply_layers"] |= {"via:" + via for via in re.findall(r"\)\s+([A-Za-z_][^\s()]*)", special)
                                if via not in ("NEW", "RECT", "POLYGON")}
    design["vias"] = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section("VIAS"), re.M | re.S):
        layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", body))
        stack = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if stack:
            layers |= set(stack.groups())
        design["vias"][name] = layers
    return design


def pin_box(pin):
    (layer, x0, y0, x1, y1), (x, y, orient) = pin[0], pin[1]
    corners = [(int(x0), int(y0)), (int(x1), int(y1))]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
            "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[orient]
    points = [turn(a, b) for a, b in corners]
    xs = [int(x) + a for a, _ in points]
    ys = [int(y) + b for _, b in points]
    return layer, (min(xs), min(ys), max(xs), max(ys))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    arguments = parser.parse_args()
    check = Check()

    with open(os.path.join(ROOT, "designs", f"{arguments.level}.json")) as design_file:
        design_json = json.load(design_file)
    with open(os.path.join(ROOT, "signoff", f"{arguments.level}.limits.toml"), "rb") as limits_file:
        limits = tomllib.load(limits_file)
    top = design_json["top"]
    build = os.path.join(ROOT, "build", arguments.level)
    settings = flow_settings(os.path.join(ROOT, design_json["flow"]["config"]), os.path.join(build, "flow"),
                             ["MAX_ROUTING_LAYER", "FLOORPLAN_BOX_SIDE", "TECH_LEF", "SC_LEF",
                              "ADDITIONAL_LEFS", "LIB_FILES", "SCAN_CHAINS_FILE", "RESULTS_DIR"]
                             + BOX + NOTCH + ["NOTCH_WEST_ROWS"] + CEILINGS)
    ceilings = {name: float(settings[name]) for name in CEILINGS if settings[name]}
    if ceilings and len(ceilings) != len(CEILINGS):
        raise RuntimeError(f"the flow sets {sorted(ceilings)} but not all of {CEILINGS}")
    box_size = [float(settings[name]) for name in BOX if settings[name]]
    notch_corner = [float(settings[name]) for name in NOTCH if settings[name]]
    for names, values in ((BOX, box_size), (NOTCH, notch_corner)):
        if values and len(values) != len(names):
            raise RuntimeError(f"the flow sets some but not all of {names}")
    def_path = arguments.def_file or os.path.join(build, "place", f"{top}.def")
    netlist_path = arguments.netlist or os.path.join(settings["RESULTS_DIR"], "1_2_yosys.v")
    chains_path = arguments.chains or settings["SCAN_CHAINS_FILE"] or \
        os.path.join(settings["RESULTS_DIR"], "scan_chains.txt")

    layers, sites, macros, tech_vias = read_lef(
        [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split())
    flops = liberty_flops(settings["LIB_FILES"].split())
    design = read_def(def_path)
    units = design["units"]

    # Die
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    left, right, bottom, top_edge = xs[0], xs[-1], ys[0], ys[-1]
    if notch_corner:
        corner_x, corner_y = (round(value * units) for value in notch_corner)
        cut_out = f"notch cut out from ({notch_corner[0]:g}, {notch_corner[1]:g}) um"
    else:
        corner_x, corner_y = (left + right) / 2, (bottom + top_edge) / 2
        cut_out = "north-east quarter cut out"
    inner = [(x, y) for x, y in die if left < x < right and bottom < y < top_edge]
    mid_x, mid_y = inner[0] if len(inner) == 1 else (corner_x, corner_y)
    expected = {(left, bottom), (right, bottom), (right, mid_y), (mid_x, mid_y), (mid_x, top_edge),
                (left, top_edge)}
    side = (right - left) / units
    l_shaped = len(die) == 6 and set(die) == expected \
        and abs(mid_x - corner_x) <= 1 and abs(mid_y - corner_y) <= 1
    check.report(l_shaped, "die", f"box {side:.3f} x {(top_edge - bottom) / units:.3f} um, "
                 f"{len(die)} vertices, {cut_out}: {l_shaped}")
    if box_size:
        fixed_width, fixed_height = box_size
        fixed = f"fixed box {fixed_width:g} x {fixed_height:g} um"
    else:
        fixed_width = fixed_height = float(settings["FLOORPLAN_BOX_SIDE"])
        fixed = f"fixed side {fixed_width:g} um"
    on_box = (left, bottom) == (0, 0) and right == round(fixed_width * units) \
        and top_edge == round(fixed_height * units)
    check.report(on_box, "outline", f"box corners ({left / units:g}, {bottom / units:g}) and "
                 f"({right / units:g}, {top_edge / units:g}) um, {fixed}")
    die_area = ((right - left) * (top_edge - bottom) - (right - mid_x) * (top_edge - mid_y)) / units ** 2

    # Notch size
    # A notch that the flow places is the wider receiver's: at least two thirds of the box width,
    # which the receiver needs, and half its height. Otherwise it is the quarter.
    notch_width, notch_height = right - mid_x, top_edge - mid_y
    half_height = abs(2 * notch_height - (top_edge - bottom)) <= 2
    if notch_corner:
        sized = half_height and 3 * notch_width >= 2 * (right - left)
        rule = "at least 2/3 of the width and half the height"
    else:
        sized = half_height and abs(2 * notch_width - (right - left)) <= 2
        rule = "half the width and half the height"
    check.report(sized, "notch", f"{notch_width / units:.3f} x {notch_height / units:.3f} um at the "
                 f"north-east corner, {rule}: {sized}")

    # Core, from the rows
    row_area = 0
    row_ends = set()
    row_starts = set()
    core_left = core_bottom = float("inf")
    core_right = core_top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = (round(value * units) for value in sites[site])
        row_area += count_x * count_y * width * height
        row_starts.add(x)
        row_ends.add(x + count_x * width)
        core_left, core_bottom = min(core_left, x), min(core_bottom, y)
        core_right, core_top = max(core_right, x + count_x * width), max(core_top, y + count_y * height)
    core_area = row_area / units ** 2
    notch_x = min(row_ends)
    notch_rows = [row for row in design["rows"] if row[1] + row[3] * round(sites[row[0]][0] * units) == notch_x]
    notch_y = min(row[2] for row in notch_rows) if notch_rows else core_top
    core_l = len(row_starts) == 1 and len(row_ends) == 2 and notch_x <= mid_x and notch_y <= mid_y
    check.report(core_l, "core", f"{len(design['rows'])} rows, {core_area:.1f} um2, L-shaped: {core_l}; "
                 f"die {die_area:.1f} um2")

    # Starting utilization, from the synthesized netlist
    with open(netlist_path) as netlist:
        cells = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", netlist.read(), re.M)
    cell_area = sum(macros[cell]["size"][0] * macros[cell]["size"][1] for cell in cells if cell in macros)
    utilization = 100 * cell_area / core_area
    if ceilings:
        ceiling = ceilings["STARTING_UTILIZATION_MAX"]
        check.report(utilization <= ceiling, "utilization", f"synthesized {cell_area:.1f} um2 is "
                     f"{utilization:.2f} % of the core (ceiling {ceiling:g})")
    else:
        check.report(abs(utilization - STARTING_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     "utilization", f"synthesized {cell_area:.1f} um2 is {utilization:.2f} % of the core "
                     f"(target {STARTING_UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g})")

    # Placed cells inside the L
    placed_area = 0.0
    fill_area = 0.0
    outside = []
    for name, (cell, placed) in design["components"].items():
        width, height = (round(value * units) for value in macros[cell]["size"])
        placed_area += width * height / units ** 2
        if FILL.match(cell):
            fill_area += width * height / units ** 2
        if placed is None:
            outside.append(name)
            continue
        x, y, orient = int(placed[0]), int(placed[1]), placed[2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        inside = core_left <= x and x + width <= core_right and core_bottom <= y and y + height <= core_top
        if not inside or (x + width > notch_x and y + height > notch_y):
            outside.append(name)
    check.report(not outside, "placement", f"{len(design['components'])} cells, {len(outside)} unplaced "
                 f"or outside the L-shaped core{': ' + ', '.join(outside[:5]) if outside else ''}; "
                 f"placed utilization {100 * placed_area / core_area:.1f} %")
    if ceilings:
        ceiling = ceilings["PLACED_UTILIZATION_MAX"]
        placed = 100 * (placed_area - fill_area) / core_area
        check.report(placed <= ceiling, "placed utilization", f"{placed:.1f} % of the core without fill and "
                     f"decap cells in {os.path.relpath(def_path, ROOT)} (ceiling {ceiling:g})")

    # Pin sides
    # Pins on the notch's edges stand back from it by two pitches of their layer (under 1 um on
    # both kits), since the router takes the notch for an obstruction; the outer edges hold theirs.
    near = units // 100
    notch_near = units

    def at(value, edge, within=near):
        return abs(value - edge) <= within

    edges = {
        "south": lambda box: at(box[1], bottom) and box[0] >= left and box[2] <= right,
        "east": lambda box: at(box[2], right) and box[1] >= bottom and box[3] <= mid_y,
        "notch_south": lambda box: at(box[3], mid_y, notch_near) and box[0] >= mid_x and box[2] <= right,
        "notch_west": lambda box: at(box[2], mid_x, notch_near) and box[1] >= mid_y and box[3] <= top_edge,
        "north": lambda box: at(box[3], top_edge) and box[0] >= left and box[2] <= mid_x,
        "west": lambda box: at(box[0], left) and box[1] >= bottom and box[3] <= top_edge,
    }
    misplaced = []
    pin_layers = set()
    order = {}
    notch_edge = {}
    for name, pin in design["pins"].items():
        if pin[0] is None or pin[1] is None:
            misplaced.append(f"{name} (unplaced)")
            continue
        layer, box = pin_box(pin)
        pin_layers.add(layer)
        on = {edge for edge, test in edges.items() if test(box)}
        wanted = next((sides for pattern, sides in EXPECTED_SIDES if re.fullmatch(pattern, name)), None)
        outside_die = box[0] < left or box[1] < bottom or box[2] > right or box[3] > top_edge \
            or (box[2] > mid_x and box[3] > mid_y and box[0] >= mid_x and box[1] >= mid_y)
        if outside_die:
            misplaced.append(f"{name} outside the die")
        elif wanted is None or not on & wanted:
            misplaced.append(f"{name} on {'/'.join(sorted(on)) or 'no edge'}")
        bit = re.fullmatch(r"tower_data\[(\d+)\]", name)
        if bit:
            center_x, center_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            along = top_edge - center_y if "notch_west" in on else (top_edge - mid_y) + (center_x - mid_x)
            order[int(bit.group(1))] = along
            notch_edge[int(bit.group(1))] = next((edge for edge in ("notch_west", "notch_south") if edge in on),
                                                 None)
    check.report(not misplaced, "pin sides", f"{len(design['pins'])} pins, {len(misplaced)} off their side"
                 f"{': ' + ', '.join(misplaced[:8]) if misplaced else ''}")
    bits = [order[bit] for bit in sorted(order)]
    in_order = bool(bits) and all(a < b for a, b in zip(bits, bits[1:]))
    check.report(in_order, "tower_data order", f"{len(bits)} bits run from the notch's north end to "
                 f"its east end in bit order: {in_order}")

    # Tower rows per notch edge
    # The first NOTCH_WEST_ROWS of the 24 rows, ten bits each, enter on the west edge, 12 rows
    # where the flow does not set it.
    west_rows = int(settings["NOTCH_WEST_ROWS"] or 12)
    west_bits = west_rows * 240 // 24
    wrong = [f"tower_data[{bit}] on {notch_edge.get(bit) or 'no notch edge'}" for bit in range(240)
             if notch_edge.get(bit) != ("notch_west" if bit < west_bits else "notch_south")]
    counts = {edge: list(notch_edge.values()).count(edge) for edge in ("notch_west", "notch_south")}
    check.report(not wrong, "pins per edge", f"{counts['notch_west']} tower_data bits on the notch's west edge "
                 f"and {counts['notch_south']} on its south edge, bits 0 to {west_bits - 1} ({west_rows} rows) "
                 f"on the west edge: {not wrong}{'; ' + ', '.join(wrong[:5]) if wrong else ''}")

    # Layers
    signal_limit = limits.get("routing", {}).get("top_layer")
    supply_limit = limits.get("routing", {}).get("top_supply_layer")
    rank = {layer: index for index, layer in enumerate(layers)}

    def via_layers(names):
        result = set()
        for name in names:
            if name.startswith("via:"):
                via = name[4:]
                result |= design["vias"].get(via, tech_vias.get(via, {f"unknown via {via}"}))
            else:
                result.add(name)
        return result

    if signal_limit is None or supply_limit is None:
        check.report(False, "layers", "the limits name no top_layer or top_supply_layer under [routing]")
    else:
        setting_ok = rank[settings["MAX_ROUTING_LAYER"]] <= rank[signal_limit]
        signal_layers = via_layers(design["net_layers"]) | pin_layers
        above = sorted(layer for layer in signal_layers if rank.get(layer, len(rank)) > rank[signal_limit])
        check.report(setting_ok and not above, "signal layers",
                     f"flow's top layer {settings['MAX_ROUTING_LAYER']}, limit {signal_limit}; "
                     f"signal shapes above it: {above or 'none'}")
        supply_layers = via_layers(design["supply_layers"]) | design["supply_pin_layers"]
        above = sorted(layer for layer in supply_layers if rank.get(layer, len(rank)) > rank[supply_limit])
        check.report(not above, "supply layers", f"limit {supply_limit}, shapes above it: {above or 'none'}"
                     f" (grid on {', '.join(sorted(layer for layer in supply_layers if layer in rank))})")

    # Scan chains, traced in the netlist
    scan_pins = {}
    listed = {}
    with open(chains_path) as chains_file:
        for line in chains_file:
            fields = line.split()
            if fields and fields[0] == "flop":
                chain, position, instance, cell, scan_in, scan_out = fields[1:7]
                scan_pins[cell] = (scan_in, scan_out)
                listed.setdefault(int(chain), []).append(instance)
    connections = {}
    for net, terms in design["nets"].items():
        for term in terms:
            connections[term] = net
    chain_count = len([name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)])
    lengths = []
    chained = set()
    broken = []
    for chain in range(chain_count):
        net = connections.get(("PIN", f"scan_out[{chain}]"))
        members = []
        while True:
            terms = design["nets"].get(net, [])
            if ("PIN", f"scan_in[{chain}]") in terms:
                break
            drivers = [(instance, pin) for instance, pin in terms if instance != "PIN"
                       and macros[design["components"][instance][0]]["pins"].get(pin) == "OUTPUT"]
            if len(drivers) != 1 or drivers[0][0] in members:
                broken.append(f"{chain} at net {net}")
                break
            instance, pin = drivers[0]
            cell = design["components"][instance][0]
            inputs = [name for name, direction in macros[cell]["pins"].items() if direction == "INPUT"]
            if cell in scan_pins and pin == scan_pins[cell][1]:
                members.append(instance)
                net = connections.get((instance, scan_pins[cell][0]))
            elif len(inputs) == 1 and cell not in flops:
                net = connections.get((instance, inputs[0]))
            else:
                broken.append(f"{chain} at {instance}")
                break
        members.reverse()
        lengths.append(len(members))
        chained |= set(members)
        if [name.replace("\\", "") for name in members] != listed.get(chain):
            broken.append(f"{chain} differs from the chain file")
    # Spare registers stay out of the chains until an ECO puts one to use.
    all_flops = {name for name, (cell, _) in design["components"].items()
                 if cell in flops and not name.startswith("spare_")}
    unchained = all_flops - chained
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    check.report(chain_count == 16 and not broken and not unchained and balanced, "scan chains",
                 f"{chain_count} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{len(chained)} of {len(all_flops)} flops chained"
                 f"{'; broken: ' + ', '.join(broken[:5]) if broken else ''}")

    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
