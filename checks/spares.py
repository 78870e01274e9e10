#!/usr/bin/env python3
"""Spare cells of a layout against their insertion record and the flow's spare settings."""

import argparse
import collections
import fnmatch
import math
import os
import re
import sys
import traceback

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "runs"))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
import power_breakdown as layout  # noqa: E402
import spare_table  # noqa: E402

InputError = layout.InputError

SETTINGS = ["SPARE_CLUSTERS", "SPARE_MIX", "SPARE_TIE_LOW", "SPARE_TIE_HIGH", "SPARE_TIE_FANOUT",
            "SPARE_TIE_RESERVE", "SPARE_CLOCK_GATES", "SPARE_MAX_DISTANCE_UM"]
# Settings that may be empty
OPTIONAL_SETTINGS = ["SPARE_TIE_HIGH_PINS", "SPARES_FILE"]

# Cells that are no logic for the distance bound
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

# Units of the design by instance name. The accumulator registers and their gate sit in
# u_projection, so they are matched first.
UNIT_NAMES = [
    (re.compile(r"g_lane\[\d+\]\.u_window_lane\."), "lanes"),
    (re.compile(r"u_column_history\."), "column_history"),
    (re.compile(r"u_column_reduce\."), "reduction"),
    (re.compile(r"u_projection\.(u_total_gate\.|(total|hard_total|soft_total|total_last|total_valid)(\[\d+\])?\$)"),
     "accumulators"),
    (re.compile(r"u_projection\."), "projection"),
    (re.compile(r"u_(config_store|event_header)\."), "configuration"),
    (re.compile(r"u_(stream_input|result_output|freeze_control)\."), "input_output"),
]
TOP_UNIT = "input_output"
INVERTER_MASTER = re.compile(r"(^INV|_inv_)")


class Findings:
    def __init__(self):
        self.items = []

    def fail(self, kind, text):
        self.items.append(kind)
        print(f"FAIL {kind}: {text}")

    def kinds(self):
        return list(dict.fromkeys(self.items))


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def listed(names):
    return f"{', '.join(names[:4])}{' ...' if len(names) > 4 else ''}"


def table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(header), *(len(row[column]) for row in cells)) if cells else len(header)
              for column, header in enumerate(headers)]
    lines = ["  ".join(header.ljust(width) if column == 0 else header.rjust(width)
                       for column, (header, width) in enumerate(zip(headers, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
    print("\n".join(lines))
    print()


# Inputs

def read_settings(path):
    values = {}
    with layout.open_input(path, "settings") as lines:
        for line in lines:
            name, colon, value = line.partition(":")
            if colon and name.strip() in SETTINGS + OPTIONAL_SETTINGS:
                values[name.strip()] = value.strip()
    missing = [name for name in SETTINGS if not values.get(name)]
    if missing:
        raise InputError(f"the flow sets no {', '.join(missing)}")
    return values


def whole_number(settings, name):
    try:
        value = int(settings[name])
    except ValueError:
        raise InputError(f"{name} is not a whole number: {settings[name]}")
    if value < 1:
        raise InputError(f"{name} is {value}")
    return value


def read_chains(path):
    flops = set()
    with layout.open_input(path, "chain table") as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 6:
                continue
            if fields[0] == "flop" and len(fields) == 8:
                flops.add(layout.plain(fields[3]))
                continue
            raise InputError(f"{path}:{number}: unparsed line")
    if not flops:
        raise InputError(f"{path} lists no flop")
    return flops


# Spare table of a metal-only ECO
# A spare that the ECO gave a design cell's name is listed under that name, with its own under 'was'.
STATE_COLUMNS = ["instance", "function", "master", "cluster", "unit", "x_um", "y_um", "state", "was"]
# The table gives places to a thousandth of a um.
TABLE_TOLERANCE = 0.0015


def read_states(path):
    states = {}
    retired = {}
    header = False
    with layout.open_input(path, "spare table") as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("#"):
                header = header or line.lstrip("# ").split() == STATE_COLUMNS
                continue
            if not header or len(fields) != len(STATE_COLUMNS):
                raise InputError(f"{path}:{number}: unparsed line (columns: {' '.join(STATE_COLUMNS)})")
            row = dict(zip(STATE_COLUMNS, fields))
            try:
                row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed place")
            if row["state"] == "retired":
                if row["instance"] in retired:
                    raise InputError(f"{path}:{number}: {row['instance']} is listed twice")
                retired[row["instance"]] = row
                continue
            if row["state"] not in ("free", "used"):
                raise InputError(f"{path}:{number}: state {row['state']} is not free, used or retired")
            name = row["instance"] if row["was"] == "-" else row["was"]
            if name in states:
                raise InputError(f"{path}:{number}: {name} is listed twice")
            states[name] = row
    if not header:
        raise InputError(f"{path} has no column header ({' '.join(STATE_COLUMNS)})")
    return states, retired


def read_status(path):
    status = {}
    with layout.open_input(path, "placement status") as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 2:
                raise InputError(f"{path}:{number}: unparsed line")
            status[layout.plain(fields[0])] = fields[1]
    return status


# Plan of one cluster: function, master and count, and the input pins tied each way

class Plan:
    def __init__(self, settings, macros):
        self.clusters = whole_number(settings, "SPARE_CLUSTERS")
        self.fanout = whole_number(settings, "SPARE_TIE_FANOUT")
        self.reserve = whole_number(settings, "SPARE_TIE_RESERVE")
        try:
            self.bound = float(settings["SPARE_MAX_DISTANCE_UM"])
        except ValueError:
            raise InputError(f"SPARE_MAX_DISTANCE_UM is not a number: {settings['SPARE_MAX_DISTANCE_UM']}")
        self.gate_patterns = settings["SPARE_CLOCK_GATES"].split()

        self.master = {}
        self.count = collections.Counter()
        for token in settings["SPARE_MIX"].split():
            parts = token.split(":")
            if len(parts) not in (2, 3) or not re.fullmatch(r"[a-z0-9]+", parts[0]):
                raise InputError(f"SPARE_MIX entry {token} is not FUNCTION:MASTER")
            function, master = parts[0], parts[1]
            if master not in macros:
                raise InputError(f"SPARE_MIX names {master}, which is in none of the LEF files")
            if self.master.setdefault(function, master) != master:
                raise InputError(f"SPARE_MIX gives function {function} two masters")
            try:
                self.count[function] += int(parts[2]) if len(parts) == 3 else 1
            except ValueError:
                raise InputError(f"SPARE_MIX entry {token} has no whole count")

        # Every input of a spare but its clock pin is tied low, or high where SPARE_TIE_HIGH_PINS
        # names it.
        high_pins = set()
        for token in settings.get("SPARE_TIE_HIGH_PINS", "").split():
            master, slash, pin = token.partition("/")
            if not slash or master not in self.master.values() \
                    or pin not in layout.master_role(master, macros[master])[1]:
                raise InputError(f"SPARE_TIE_HIGH_PINS entry {token} is no input pin of a master of SPARE_MIX")
            high_pins.add((master, pin))
        self.problems = []
        self.tied = {}
        loads = collections.Counter()
        for function, master in self.master.items():
            _, inputs, _ = layout.master_role(master, macros[master])
            pins = {pin: ("high" if (master, pin) in high_pins else "low") for pin in inputs - layout.CLOCK_PINS}
            for pin in sorted(layout.RESET_INPUTS & set(pins)):
                if pins[pin] == "low":
                    self.problems.append(f"{master}/{pin} is tied low, which holds the spare in reset")
            self.tied[master] = pins
            for polarity in pins.values():
                loads[polarity] += self.count[function]
        self.loads = loads

        # Tie cells: master and output pin from SPARE_TIE_LOW and SPARE_TIE_HIGH, count from the
        # loads, the reserve and the fanout
        for function, polarity in spare_table.TIE_FUNCTIONS.items():
            name = "SPARE_TIE_" + polarity.upper()
            setting = settings[name].split()
            if not setting or setting[0] not in macros or len(setting) > 2:
                raise InputError(f"{name} is not a tie cell and its output pin: {settings[name]}")
            master = setting[0]
            _, inputs, outputs = layout.master_role(master, macros[master])
            if inputs or len(outputs) != 1 or (len(setting) == 2 and setting[1] not in outputs):
                raise InputError(f"{name}: {master} is no tie cell with the output {setting[-1]}")
            if self.master.setdefault(function, master) != master:
                raise InputError(f"SPARE_MIX and {name} name different tie cells")
            needed = math.ceil((loads[polarity] + self.reserve) / self.fanout)
            if self.count[function] and self.count[function] != needed:
                self.problems.append(f"{self.count[function]} tie-{polarity} cells a cluster planned, and "
                                     f"ceil(({loads[polarity]} + {self.reserve}) / {self.fanout}) = {needed} needed")
            self.count[function] = self.count[function] or needed

    def cells(self):
        return sum(self.count.values())


# Units of the layout's cells
# A register or clock gate goes by its name. Other cells go to the unit of the registers that
# they first reach forward, else to their driver's, else to the top level's.

def cell_units(design, cells):
    named = {}
    for name in cells:
        if design.role[name] in ("register", "gate"):
            named[name] = next((unit for pattern, unit in UNIT_NAMES if pattern.match(name)), TOP_UNIT)
    reach = {}
    for start in cells:
        if start in named or start in reach:
            continue
        stack = [(start, False)]
        opened = set()
        while stack:
            cell, expanded = stack.pop()
            if cell in reach:
                continue
            loads = [owner for net in design.output_nets(cell) for owner, _ in design.loads[net]
                     if owner is not None and owner in cells]
            if expanded:
                best = (math.inf, set())
                for owner in loads:
                    depth, units = (1, {named[owner]}) if owner in named else \
                        (reach[owner][0] + 1, reach[owner][1]) if owner in reach else (math.inf, set())
                    if depth < best[0]:
                        best = (depth, set(units))
                    elif depth == best[0]:
                        best[1].update(units)
                reach[cell] = best
                continue
            if cell in opened:
                reach[cell] = (math.inf, set())
                continue
            opened.add(cell)
            stack.append((cell, True))
            stack.extend((owner, False) for owner in loads if owner not in named and owner not in reach)
    units = dict(named)
    order = {unit: index for index, unit in enumerate(spare_table.UNITS)}
    for cell, (_, found) in reach.items():
        if found:
            units[cell] = min(found, key=order.get)
    for _ in range(8):
        open_cells = [cell for cell in cells if cell not in units]
        if not open_cells:
            break
        for cell in open_cells:
            for pin in sorted(design.input_pins(cell)):
                net = design.input_net(cell, pin)
                driver = design.driver.get(net) if net else None
                if driver and driver[0] in units:
                    units[cell] = units[driver[0]]
                    break
    for cell in cells:
        units.setdefault(cell, TOP_UNIT)
    return units


def shares(count, weights):
    total = sum(weights.values())
    quota = {unit: count * weight / total for unit, weight in weights.items()}
    given = {unit: max(1, math.floor(value)) for unit, value in quota.items()}
    while sum(given.values()) < count:
        unit = max(quota, key=lambda name: (quota[name] - given[name], -spare_table.UNITS.index(name)))
        given[unit] += 1
    while sum(given.values()) > count:
        unit = min((name for name in quota if given[name] > 1),
                   key=lambda name: (quota[name] - given[name], spare_table.UNITS.index(name)))
        given[unit] -= 1
    return quota, given


# The check

def check(arguments):
    findings = Findings()
    settings = read_settings(arguments.settings)
    macros = layout.read_lefs(arguments.lef)
    plan = Plan(settings, macros)
    record = arguments.record or settings.get("SPARES_FILE")
    if not record:
        raise InputError("no insertion record: the flow sets no SPARES_FILE")
    clusters, spares = spare_table.read_record(record)
    components, ports, nets = layout.read_def(arguments.def_file)
    design = layout.Design(components, ports, nets, macros)
    placement, scale = spare_table.read_placement(arguments.def_file)
    chain_flops = read_chains(arguments.chains)
    status = read_status(arguments.status)
    tolerance = 0.5 / scale
    states, retired_rows = read_states(arguments.states) if arguments.states else ({}, {})
    used = {name for name, row in states.items() if row["state"] == "used"}

    # Layout name of each spare, as an ECO may give a used spare a design cell's name
    cell_of = {name: states[name]["instance"] if name in used else name for name in spares}

    print(f"Plan: {plan.clusters} clusters of {plan.cells()} cells, {plan.loads['low']} inputs tied low and "
          f"{plan.loads['high']} high in each, ties of {plan.fanout} loads at most with {plan.reserve} free pins "
          f"of each polarity kept, every logic cell within {plan.bound:g} um of a full cluster's centre")
    if arguments.states:
        used_ties = sum(1 for name in used if states[name]["function"] in spare_table.TIE_FUNCTIONS)
        print(f"Spare table {arguments.states}: {len(used)} spares used ({len(used) - used_ties} logic, "
              f"{used_ties} tie cells), {len(states) - len(used)} free, {len(retired_rows)} retired")
    print()
    for problem in plan.problems:
        findings.fail("plan", problem)

    # Record against the plan
    expected_clusters = [f"c{index:02d}" for index in range(plan.clusters)]
    if sorted(clusters) != expected_clusters:
        findings.fail("count", f"the record has {len(clusters)} clusters ({', '.join(sorted(clusters)[:3])} ...), "
                               f"and SPARE_CLUSTERS is {plan.clusters} (c00 to c{plan.clusters - 1:02d})")
    record_count = collections.Counter((spare["cluster"], spare["function"]) for spare in spares.values())
    for name in sorted(clusters):
        differ = [f"{function} {record_count[(name, function)]} of {count}"
                  for function, count in sorted(plan.count.items()) if record_count[(name, function)] != count]
        extra = sorted({function for cluster, function in record_count if cluster == name} - set(plan.count))
        if differ or extra:
            findings.fail("count", f"cluster {name} of the record differs from SPARE_MIX: "
                                   f"{', '.join(differ + [function + ' unplanned' for function in extra])}")
    for instance, spare in sorted(spares.items()):
        if plan.master.get(spare["function"]) != spare["master"]:
            findings.fail("count", f"{instance} is {spare['master']} in the record, and SPARE_MIX plans "
                                   f"{plan.master.get(spare['function'])}")

    # Spares of the layout against the record
    in_layout = {name for name in placement if name.startswith("spare_")}
    retired = sorted(name for name in in_layout if spare_table.RETIRED_NAME.match(name))
    for name in sorted(in_layout - set(spares) - set(retired)):
        findings.fail("record", f"{name} ({placement[name]['master']}) is in the layout but not in the record")
    missing = collections.defaultdict(list)
    for name in sorted(spares):
        if cell_of[name] not in placement:
            missing[spares[name]["cluster"]].append(name)
    for cluster, names in sorted(missing.items()):
        findings.fail("count", f"cluster {cluster}: {len(names)} of its spares missing from the layout "
                               f"({', '.join(names[:4])}{' ...' if len(names) > 4 else ''})")
    present = sorted(name for name in spares if cell_of[name] in placement)
    for name in present:
        cell = cell_of[name]
        spare, entry = spares[name], placement[cell]
        if entry["master"] != spare["master"]:
            findings.fail("placement", f"{cell} is {entry['master']} in the layout and {spare['master']} "
                                       "in the record")
        if entry["x"] is None:
            findings.fail("placement", f"{cell} is not placed")
            continue
        if abs(entry["x"] - spare["x"]) > tolerance or abs(entry["y"] - spare["y"]) > tolerance:
            findings.fail("placement", f"{cell} is at ({entry['x']:.4f}, {entry['y']:.4f}) um in the layout and "
                                       f"at ({spare['x']:.4f}, {spare['y']:.4f}) um in the record")
        if entry["orient"] != spare["orient"]:
            findings.fail("placement", f"{cell} is oriented {entry['orient']} in the layout and "
                                       f"{spare['orient']} in the record")
        # The DEF writes a locked cell as FIXED, so the lock is read from the database.
        if entry["status"] != "FIXED":
            findings.fail("placement", f"{cell} is {entry['status']} in the DEF, not FIXED")
        if status.get(cell) != "LOCKED":
            findings.fail("placement", f"{cell} is {status.get(cell, 'missing')} in the database, not LOCKED")

    # Spare table against the record and the layout
    if arguments.states:
        unlisted = sorted(set(spares) - set(states))
        if unlisted:
            findings.fail("table", f"{plural(len(unlisted), 'spare')} of the record not in the spare table "
                                   f"({listed(unlisted)})")
        for name, row in sorted(states.items()):
            spare = spares.get(name)
            if spare is None:
                findings.fail("table", f"the spare table lists {name}, which the record lacks")
                continue
            expected = dict(spare, unit=clusters[spare["cluster"]]["unit"])
            differ = [f"{column} {row[column]}" for column in ("function", "master", "cluster", "unit")
                      if row[column] != expected[column]]
            if abs(row["x_um"] - spare["x"]) > TABLE_TOLERANCE or abs(row["y_um"] - spare["y"]) > TABLE_TOLERANCE:
                differ.append(f"place ({row['x_um']:.3f}, {row['y_um']:.3f}) um")
            if differ:
                findings.fail("table", f"{name} has {', '.join(differ)} in the spare table, unlike the record")
            if row["was"] != "-" and name not in used:
                findings.fail("table", f"the spare table gives {name} the name {row['instance']} and marks it free")
            if row["was"] != "-" and name in placement:
                findings.fail("table", f"{name} is in the layout under its own name, and the spare table "
                                       f"names it {row['instance']}")
        absent = sorted(row["instance"] for row in states.values() if row["instance"] not in placement)
        if absent:
            findings.fail("table", f"{plural(len(absent), 'spare')} of the spare table not in the layout "
                                   f"({listed(absent)})")

        # States as the ECO stage finds them: a logic spare is used once its output has a load or it
        # has a design cell's name, and a tie cell once it feeds anything but a free spare.
        layout_used = {name for name in present if spares[name]["function"] not in spare_table.TIE_FUNCTIONS
                       and (cell_of[name] != name or spare_table.output_loads(design, cell_of[name]))}
        spare_at = {cell_of[name]: name for name in present}
        for name in present:
            if spares[name]["function"] in spare_table.TIE_FUNCTIONS \
                    and any(owner not in spare_at or spare_at[owner] in layout_used
                            for owner, _ in spare_table.output_loads(design, cell_of[name])):
                layout_used.add(name)
        for name in present:
            if name in states and (name in layout_used) != (name in used):
                findings.fail("table", f"{cell_of[name]} is {'used' if name in layout_used else 'free'} in the layout "
                                       f"and {states[name]['state']} in the spare table")

        for name in sorted(set(retired_rows) - set(retired)):
            findings.fail("table", f"the spare table lists the retired cell {name}, which the layout lacks")
        for name in sorted(set(retired) - set(retired_rows)):
            findings.fail("table", f"the retired cell {name} is not in the spare table")
        for name in sorted(set(retired) & set(retired_rows)):
            if placement[name]["master"] != retired_rows[name]["master"]:
                findings.fail("table", f"the retired cell {name} is {placement[name]['master']} in the layout and "
                                       f"{retired_rows[name]['master']} in the spare table")

    # Counts
    found = collections.Counter((spares[name]["cluster"], spares[name]["function"]) for name in present
                                if placement[cell_of[name]]["master"] == spares[name]["master"])
    print("Spares by function")
    table(["function", "master", "a cluster", "planned", "in layout"],
          [(function, plan.master[function], count, count * plan.clusters,
            sum(value for (_, name), value in found.items() if name == function))
           for function, count in plan.count.items()])

    spare_cells = set(cell_of.values())
    layout_cells = [name for name in components if not name.startswith("spare_") and name not in spare_cells]
    logic = []
    for name in layout_cells:
        macro = macros[components[name]]
        if design.role[name] == "physical" or macro["class"].startswith(PHYSICAL_CLASSES) \
                or not design.outputs[components[name]]:
            continue
        logic.append(name)
    units = cell_units(design, set(logic))
    unit_cells = collections.Counter(units.values())
    unit_clusters = collections.Counter(cluster["unit"] for cluster in clusters.values())
    quota, given = shares(plan.clusters, {unit: unit_cells[unit] for unit in spare_table.UNITS})
    full = [name for name in sorted(clusters)
            if all(found[(name, function)] == count for function, count in plan.count.items())]
    print("Clusters by unit (share: the unit's part of the clusters by its logic cells in this layout)")
    table(["unit", "logic cells", "share", "largest remainder", "clusters", "full"],
          [(unit, unit_cells[unit], f"{quota[unit]:.2f}", given[unit], unit_clusters[unit],
            sum(1 for name in full if clusters[name]["unit"] == unit)) for unit in spare_table.UNITS])
    for unit in spare_table.UNITS:
        if unit_clusters[unit] == 0:
            findings.fail("count", f"unit {unit} has no cluster")
        elif abs(unit_clusters[unit] - given[unit]) > 1:
            findings.fail("count", f"unit {unit} has {unit_clusters[unit]} clusters, and its share of the logic "
                                   f"cells gives {given[unit]}")

    # Ties
    tie_of_net = {}
    tie_rows = []
    free_pins = collections.defaultdict(collections.Counter)
    spent = set()
    load_histogram = collections.defaultdict(collections.Counter)
    for name in present:
        spare = spares[name]
        polarity = spare_table.TIE_FUNCTIONS.get(spare["function"])
        if polarity is None:
            continue
        outputs = design.output_nets(cell_of[name])
        loads = [load for net in outputs for load in design.loads[net]]
        for net in outputs:
            tie_of_net[net] = (name, spare["cluster"], polarity)
            if net != f"{name}_out":
                findings.fail("ties", f"tie net {net} of {name} is not named {name}_out")
        for owner, pin in loads:
            if owner is not None and owner.startswith("spare_"):
                continue
            if name in used:
                spent.add((spare["cluster"], polarity))
            else:
                findings.fail("ties", f"{name} drives {owner or 'port'}/{pin}, which is not a spare")
        if len(loads) > plan.fanout:
            findings.fail("ties", f"{name} has {len(loads)} loads, more than {plan.fanout}")
        free_pins[spare["cluster"]][polarity] += max(0, plan.fanout - len(loads))
        load_histogram[polarity][len(loads)] += 1
        tie_rows.append((name, len(loads)))
    # An ECO that ties design pins draws on the reserve, so a cluster whose tie cells feed design
    # cells is not held to it.
    for name in sorted(clusters):
        for polarity in ("low", "high"):
            if name not in missing and (name, polarity) not in spent and free_pins[name][polarity] < plan.reserve:
                findings.fail("ties", f"cluster {name} keeps {free_pins[name][polarity]} free tie-{polarity} pins, "
                                      f"fewer than {plan.reserve}")
    print("Tie cells by load count")
    table(["polarity", "loads", "tie cells"],
          [(polarity, loads, count) for polarity in ("low", "high")
           for loads, count in sorted(load_histogram[polarity].items())])

    for name in present:
        spare = spares[name]
        if spare["function"] in spare_table.TIE_FUNCTIONS or name in used:
            continue
        master = spare["master"]
        for pin, polarity in sorted(plan.tied.get(master, {}).items()):
            net = design.input_net(name, pin)
            tie = tie_of_net.get(net)
            if tie is None or tie[1] != spare["cluster"] or tie[2] != polarity:
                where = f"net {net}" if net else "no net"
                findings.fail("ties", f"{name}/{pin} is on {where}, not on a tie-{polarity} net of its cluster")

    # Outputs
    for name in present:
        spare = spares[name]
        if spare["function"] in spare_table.TIE_FUNCTIONS or name in used:
            continue
        loads = spare_table.output_loads(design, name)
        if loads:
            owner, pin = loads[0]
            findings.fail("outputs", f"{name} drives {plural(len(loads), 'load')}, e.g. {owner or 'port'}/{pin}")

    # Scan
    for name in sorted(chain_flops):
        if name.startswith("spare_") and name not in used:
            findings.fail("scan", f"{name} is on a scan chain of the chain table")
    scan_pins = layout.SCAN_INPUTS | layout.SCAN_ENABLES
    scan_nets = set()
    for net, net_pins in ((net, value["pins"]) for net, value in nets.items()):
        if any(owner is None and pin.startswith("scan_") for owner, pin in net_pins):
            scan_nets.add(net)
    for name, role in design.role.items():
        if name.startswith("spare_") or role not in ("register", "gate"):
            continue
        for pin in scan_pins & design.input_pins(name):
            net = design.input_net(name, pin)
            while net is not None and net not in scan_nets:
                scan_nets.add(net)
                driver = design.driver.get(net)
                if driver is None or driver[0] is None or design.role[driver[0]] != "buffer":
                    break
                (input_pin,) = design.input_pins(driver[0])
                net = design.input_net(driver[0], input_pin)
    for name in present:
        if name in used:
            continue
        for pin in sorted(scan_pins & design.input_pins(name)):
            net = design.input_net(name, pin)
            if net in scan_nets:
                findings.fail("scan", f"{name}/{pin} is on the scan net {net}")

    # Clocking
    for name in present:
        spare = spares[name]
        if name in used or design.role[name] not in ("register", "gate"):
            continue
        pins = sorted(layout.CLOCK_PINS & design.input_pins(name))
        net = design.input_net(name, pins[0]) if pins else None
        if net is None:
            findings.fail("clock", f"the clock pin of {name} has no net")
        passed = set()
        while net is not None and net not in passed:
            passed.add(net)
            driver = design.driver.get(net)
            if driver is None:
                findings.fail("clock", f"the clock of {name} is undriven at net {net}")
                break
            if driver[0] is None:
                findings.fail("clock", f"{name} is clocked from the port {driver[1]} through buffers only, "
                                       "not from a clock gate")
                break
            owner = driver[0]
            role = design.role[owner]
            if role == "buffer" and not INVERTER_MASTER.search(components[owner]):
                (input_pin,) = design.input_pins(owner)
                net = design.input_net(owner, input_pin)
                if net is None or net in passed:
                    findings.fail("clock", f"the clock of {name} ends at the input of {owner}")
                continue
            if role != "gate":
                findings.fail("clock", f"the clock of {name} comes from {owner} ({components[owner]}), "
                                       "which is neither a clock buffer nor a clock gate")
            elif owner.startswith("spare_"):
                findings.fail("clock", f"{name} is clocked from the spare clock gate {owner}")
            elif not any(fnmatch.fnmatchcase(owner, pattern) for pattern in plan.gate_patterns):
                findings.fail("clock", f"{name} is clocked from {owner}, which SPARE_CLOCK_GATES does not name")
            elif owner != clusters[spare["cluster"]]["gate"]:
                findings.fail("clock", f"{name} is clocked from {owner}, and the record gives "
                                       f"{clusters[spare['cluster']]['gate']} to cluster {spare['cluster']}")
            break

    # Distance of the logic cells to the full clusters
    centres = [(name, clusters[name]["x"], clusters[name]["y"]) for name in full]
    farthest = []
    if not centres:
        findings.fail("distance", "no cluster is full")
    else:
        for name in logic:
            entry = placement[name]
            if entry["x"] is None:
                findings.fail("distance", f"{name} is not placed")
                continue
            width, height = macros[entry["master"]]["size"]
            x, y = entry["x"] + width / 2, entry["y"] + height / 2
            distance, nearest = min((math.hypot(x - cx, y - cy), cluster) for cluster, cx, cy in centres)
            farthest.append((distance, name, nearest, x, y))
        farthest.sort(reverse=True)
        print(f"Farthest logic cells from the nearest full cluster's centre ({len(logic)} logic cells, "
              f"{len(full)} full clusters)")
        table(["cell", "x um", "y um", "cluster", "distance um"],
              [(name, f"{x:.2f}", f"{y:.2f}", cluster, f"{distance:.2f}")
               for distance, name, cluster, x, y in farthest[:3]])
        if farthest and farthest[0][0] > plan.bound:
            over = sum(1 for row in farthest if row[0] > plan.bound)
            findings.fail("distance", f"{plural(over, 'logic cell')} over {plan.bound:g} um from a full cluster's "
                                      f"centre, the farthest {farthest[0][1]} at {farthest[0][0]:.2f} um")

    print("Clusters")
    table(["cluster", "unit", "cells", "centre x", "centre y", "free low", "free high", "clock gate"],
          [(name, clusters[name]["unit"], sum(found[(name, function)] for function in plan.count),
            f"{clusters[name]['x']:.2f}", f"{clusters[name]['y']:.2f}", free_pins[name]["low"],
            free_pins[name]["high"], clusters[name]["gate"]) for name in sorted(clusters)])
    if retired:
        print(f"Retired cells: {len(retired)} ({', '.join(retired[:4])}{' ...' if len(retired) > 4 else ''})")

    kinds = findings.kinds()
    if kinds:
        print(f"SPARES FAIL: {plural(len(findings.items), 'failed item')} ({', '.join(kinds)})")
        return 1
    distance = f"{farthest[0][0]:.2f}" if farthest else "-"
    wiring = f"{len(used)} used as the spare table gives, every free spare's input tied and output free" \
        if arguments.states else "every input tied and every output free"
    print(f"SPARES PASS: {len(clusters)} clusters of {plan.cells()} cells as recorded, {wiring}, the farthest "
          f"logic cell {distance} um from a full cluster (bound {plan.bound:g} um)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--record", help="the insertion record (default: SPARES_FILE of the settings)")
    parser.add_argument("--chains", required=True, help="the chain table")
    parser.add_argument("--status", required=True, help="placement status of the spares in the layout database")
    parser.add_argument("--settings", required=True, help="the flow's SPARE_* settings, one 'NAME: value' a line")
    parser.add_argument("--states", help="spare table of a metal-only ECO, whose used spares are held to "
                                         "their record and place alone")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except InputError as error:
        print(f"SPARES FAIL: {error}")
        return 1
    except Exception:
        traceback.print_exc()
        print("SPARES FAIL: the check stopped on an error")
        return 1


if __name__ == "__main__":
    sys.exit(main())
