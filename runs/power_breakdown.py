#!/usr/bin/env python3
"""Workload power of one level by clock-gate group, unit and cell class, with its hold buffers and clock wire."""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys


class InputError(Exception):
    pass


# Clock-gate groups of the specification (section Clocking and scan), matched on the gate's
# instance name, with the gate count that the specification gives
GATE_GROUPS = [
    ("table", "Table entries, mask, floor", 74,
     [r"u_config_store\.g_entry\[\d+\]\.u_gate\.", r"u_config_store\.u_(mask|floor)_gate\."]),
    ("next_bank", "Next header bank", 17,
     [r"u_event_header\.u_common_gate\.", r"u_event_header\.g_lane\[\d+\]\.u_(hard|soft)_gate\."]),
    ("input", "Input register slices and configuration copy", 9,
     [r"u_stream_input\.g_slice\[\d+\]\.u_gate\.", r"u_stream_input\.u_config_gate\."]),
    ("active_bank", "Active header banks", 8,
     [r"u_event_header\.g_lane\[\d+\]\.u_active_gate\."]),
    ("window", "Window registers and kept columns", 24,
     [r"u_column_history\.g_lane\[\d+\]\.u_(window|first|second)_gate\."]),
    ("lane", "Lane stages", 32,
     [r"g_lane\[\d+\]\.u_window_lane\.u_stage[1-4]_gate\."]),
    ("sums", "Partial sums and column sums", 2,
     [r"u_column_reduce\.u_(partial|column)_gate\."]),
    ("projection", "Multiply, rounding and accumulator stages, event tag", 4,
     [r"u_projection\.u_(multiply|round|total|tag)_gate\."]),
    ("table_read", "Table read steps", 2,
     [r"u_config_store\.u_(group|entry)_gate\."]),
    ("sequencer", "Header steps and phase of the sequencer", 1,
     [r"u_stream_input\.u_sequencer_gate\."]),
    ("slot", "Slot and column source", 1,
     [r"u_stream_input\.u_slot_gate\."]),
    ("row_control", "Row valid and phase, column and projection flags", 3,
     [r"u_(column_history|column_reduce|projection)\.u_control_gate\."]),
    ("column_fields", "Column fields of the row control", 6,
     [r"u_column_history\.u_field_gate\.", r"u_column_reduce\.g_copy\[\d+\]\.u_field_gate\."]),
    ("words_owed", "Words owed and read-back due", 1,
     [r"u_stream_input\.u_control_gate\."]),
    ("read_requests", "Table read requests", 1,
     [r"u_config_store\.u_control_gate\."]),
    ("result_word", "Result word", 1,
     [r"u_result_output\.u_word_gate\."]),
    ("result_valid", "Result valid", 1,
     [r"u_result_output\.u_valid_gate\."]),
]

# Gate groups of the derivative with upset protection (specification, section Derivative with
# upset protection on IHP). Each copy's gate of a voted group joins the product's group of the same
# function, so the two levels compare group by group, and only the write-back and the status are new.
SEU_GATE_GROUPS = [
    ("table", "Table group gates, entries (two gates each), mask and floor copies", 159,
     [r"u_config_store\.g_table_group\[\d+\]\.u_gate\.", r"u_config_store\.g_entry\[\d+\]\.u_(first|second)_gate\.",
      r"u_config_store\.g_(mask|floor)_replica\[\d+\]\.u_gate\."]),
    ("next_bank", "Next header bank", 17,
     [r"u_event_header\.u_common_gate\.", r"u_event_header\.g_lane\[\d+\]\.u_(hard|soft)_gate\."]),
    ("input", "Input register slices and configuration copy", 11,
     [r"u_stream_input\.g_slice\[\d+\]\.u_gate\.", r"u_stream_input\.u_config_word\.g_replica\[\d+\]\."]),
    ("active_bank", "Active header banks", 8,
     [r"u_event_header\.g_lane\[\d+\]\.u_active_gate\."]),
    ("window", "Window registers and kept columns", 24,
     [r"u_column_history\.g_lane\[\d+\]\.u_(window|first|second)_gate\."]),
    ("lane", "Lane stages", 32,
     [r"g_lane\[\d+\]\.u_window_lane\.u_stage[1-4]_gate\."]),
    ("sums", "Partial sums and column sums", 2,
     [r"u_column_reduce\.u_(partial|column)_gate\."]),
    ("projection", "Multiply, rounding and accumulator stages, event tag", 4,
     [r"u_projection\.u_(multiply|round|total|tag)_gate\."]),
    ("table_read", "Table read steps, kept word and member index", 6,
     [r"u_config_store\.u_(group|entry|kept)_gate\.", r"u_config_store\.u_read_member\.g_replica\[\d+\]\."]),
    ("sequencer", "Header steps and phase of the sequencer", 3,
     [r"u_stream_input\.u_sequencer\.g_replica\[\d+\]\."]),
    ("slot", "Slot and column source", 6,
     [r"u_stream_input\.u_(slot_state|column_source)\.g_replica\[\d+\]\."]),
    ("row_control", "Row valid and phase, column and projection flags", 9,
     [r"u_column_history\.u_row_control\.g_replica\[\d+\]\.", r"u_column_reduce\.u_row_flags\.g_replica\[\d+\]\.",
      r"u_projection\.u_stage_flags\.g_replica\[\d+\]\."]),
    ("column_fields", "Column fields of the row control", 24,
     [r"u_column_history\.u_field_gate\.", r"u_column_history\.u_row_fields\.g_replica\[\d+\]\.",
      r"u_column_reduce\.g_copy\[\d+\]\.u_field_gate\.",
      r"u_column_reduce\.g_copy\[\d+\]\.u_fields\.g_replica\[\d+\]\."]),
    ("words_owed", "Words owed and read-back due", 3,
     [r"u_stream_input\.u_owed\.g_replica\[\d+\]\."]),
    ("read_requests", "Table read requests", 3,
     [r"u_config_store\.u_read_requests\.g_replica\[\d+\]\."]),
    ("writeback", "Table write-back request and index", 3,
     [r"u_config_store\.u_writeback\.g_replica\[\d+\]\."]),
    ("result_word", "Result word and read-back flag", 4,
     [r"u_result_output\.u_word_gate\.", r"u_result_output\.u_readback\.g_replica\[\d+\]\."]),
    ("result_valid", "Result valid", 3,
     [r"u_result_output\.u_valid\.g_replica\[\d+\]\."]),
    ("status", "Protection status and injection", 2,
     [r"u_config_store\.u_(status|inject)_gate\."]),
]

# The first gate of a table entry takes its clock from its read group's gate, and the second gate
# from the first gate of the same entry.
SEU_SERIES_GATES = [
    (r"u_config_store\.g_entry\[(\d+)\]\.u_first_gate\.", r"u_config_store\.g_table_group\[\d+\]\.u_gate\."),
    (r"u_config_store\.g_entry\[(\d+)\]\.u_second_gate\.", r"u_config_store\.g_entry\[{0}\]\.u_first_gate\."),
]

# Registers on the free clock, outside the freeze
UNGATED = ("ungated", "Ungated: input side state, tower_ready, reset registers")
UNGATED_PARTS = [
    ("reset registers", r"u_freeze_control\."),
    ("tower_ready register", r"u_stream_input\.ready_q\b"),
    ("input side state", r"u_stream_input\."),
]

# Marks of the derivative's registers and gates by their part in the protection, first match wins
SEU_MARKS = [
    ("table_data", r"u_config_store\.g_entry\[\d+\]\.value\[(\d|1\d|2[0-3])\]"),
    ("table_check", r"u_config_store\.g_entry\[\d+\]\.value\[2[4-9]\]"),
    ("table_gate", r"u_config_store\.g_table_group\[\d+\]\.u_gate\."),
    ("table_first_gate", r"u_config_store\.g_entry\[\d+\]\.u_first_gate\."),
    ("table_second_gate", r"u_config_store\.g_entry\[\d+\]\.u_second_gate\."),
    ("setting_copy0", r"u_config_store\.g_(mask|floor)_replica\[0\]\."),
    ("setting_copies", r"u_config_store\.g_(mask|floor)_replica\[[12]\]\."),
    ("voted_copy0", r".*\.g_replica\[0\]\."),
    ("voted_copies", r".*\.g_replica\[[12]\]\."),
    ("cut_copy0", r"u_stream_input\.g_slice\[\d+\]\.cut_q\[[0-2]\]"),
    ("cut_copies", r"u_stream_input\.g_slice\[\d+\]\.cut_q\[[3-8]\]"),
    ("kept_word", r"u_config_store\.(read_word\[|u_kept_gate\.)"),
    ("read_steps", r"u_config_store\.((group_entry|entry)\[|u_(group|entry)_gate\.)"),
    ("status", r"u_config_store\.((corrected_count|mismatch|mismatch_count|uncorrectable|uncorrectable_index)\b"
               r"|u_status_gate\.)"),
    ("injection", r"u_config_store\.((error_inject|copy_flip)\[|u_inject_gate\.)"),
]
OTHER_MARK = "other"

# Logic inside a voted group's module: the vote, the difference, the reload of the vote and the OR
# into each copy's gate enable
SEU_VOTED_LOGIC = re.compile(r"(.*\.)?u_(row_control|row_fields|fields|row_flags|read_member|read_requests|writeback|"
                             r"port_reset|reset_active|stage_flags|readback|valid|config_word|input_state|owed|"
                             r"sequencer|slot_state|column_source)\.(g_replica\[\d+\]\.g_gated\.u_gate\.)?_\d+_$")

# Rows of the protection items: registers and clock cells by their mark, logic by the marks of
# the registers that it reads and feeds, in this order. Each logic rule gives the unit, marks of
# which its inputs must include one, marks that its inputs must not include, and marks that its
# loads must lie within.
SEU_REGISTER_ITEMS = [
    ("table_data", "A", "table data bits"),
    ("table_check", "A", "table check bits"),
    ("setting_copy0", "A", "mask and floor, copy 0"),
    ("setting_copies", "A", "mask and floor, copies 1 and 2"),
    ("voted_copy0", "B", "voted registers, copy 0"),
    ("voted_copies", "B", "voted registers, copies 1 and 2"),
    ("cut_copy0", "C", "cut flags, copy 0"),
    ("cut_copies", "C", "cut flags, copies 1 and 2"),
    ("read_steps", "C", "table read steps"),
    ("kept_word", "C", "word kept for the write-back"),
    ("status", "C", "status"),
    ("injection", "C", "injection"),
    (OTHER_MARK, "C", "other event data"),
]
SEU_GATE_ITEMS = [
    ("table_gate", "table group gates"),
    ("table_first_gate", "table first gates"),
    ("table_second_gate", "table second gates"),
    ("setting_copy0", "mask and floor gates, copy 0"),
    ("setting_copies", "mask and floor gates, copies 1 and 2"),
    ("voted_copy0", "voted groups' gates, copy 0"),
    ("voted_copies", "voted groups' gates, copies 1 and 2"),
    ("read_steps", "table read step gates"),
    ("kept_word", "kept word gate"),
    ("status", "status gate"),
    ("injection", "injection gate"),
    (OTHER_MARK, "other gates"),
]
SEU_LOGIC_ITEMS = [
    ("write_bus", "encoder and injection mask", "u_config_store", None, {"kept_word"},
     {"table_data", "table_check"}),
    ("repair_decoder", "write-back decoder and write bus multiplexer", "u_config_store", {"kept_word"}, None, None),
    ("write_enable", "table write enables", "u_config_store", None, None,
     {"table_gate", "table_first_gate", "table_second_gate"}),
    ("check_pick", "check-bit pick over 72 entries", "u_config_store", {"table_check"}, {"read_steps"}, None),
    ("read_decoder", "read decoder", "u_config_store", {"table_check"}, None, None),
    ("status_logic", "status and injection logic", "u_config_store", None, None, {"status", "injection"}),
    ("setting_logic", "mask and floor reload and difference", "u_config_store", None, None,
     {"setting_copy0", "setting_copies"}),
    ("cut_compare", "cut comparators of copies 1 and 2", "u_stream_input", None, None, {"cut_copies"}),
    ("cut_vote", "vote of the cut flags", "u_column_history", {"cut_copies"}, {OTHER_MARK}, None),
]

SEU_UNGATED = ("ungated", "Ungated: input side state, tower_ready, reset registers, flip and difference pulses")
SEU_UNGATED_PARTS = [
    ("reset registers", r"u_freeze_control\."),
    ("flip and difference pulses", r"u_config_store\.(copy_flip\[|mismatch\$)"),
    ("input side state", r"u_stream_input\.u_input_state\."),
]

# Protection tables by level; a level that is not named here has none
PROTECTION = {
    "met_ihp_seu": {"groups": SEU_GATE_GROUPS, "series": SEU_SERIES_GATES, "ungated": SEU_UNGATED,
                    "ungated_parts": SEU_UNGATED_PARTS, "marks": SEU_MARKS, "voted_logic": SEU_VOTED_LOGIC,
                    "registers": SEU_REGISTER_ITEMS, "gates": SEU_GATE_ITEMS, "logic": SEU_LOGIC_ITEMS},
}

# Rows for power that no gate group takes
ROOT_TREE = "clock root tree"
NO_REGISTER = "logic in front of no register"
PHYSICAL = "fill and tap"

# Pin roles of the kits' registers and clock gates
CLOCK_PINS = {"CLK"}
REGISTER_OUTPUTS = {"Q", "QN", "Q_N"}
GATE_OUTPUT = "GCLK"
SCAN_INPUTS = {"SI", "SCD"}
SCAN_ENABLES = {"SE", "SCE"}
DATA_INPUTS = {"D"}
RESET_INPUTS = {"RESET_B", "RESETN", "SETN", "SET_B"}
GATE_ENABLES = {"ENA", "GATE"}

# The repair names every hold buffer it inserts hold<N>.
HOLD_NAME = re.compile(r"hold\d+$")
# Threshold voltage of an ASAP7 cell, from the end of its name
THRESHOLD_VOLTAGE = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLD_VOLTAGES = ("R", "L", "SL")
TOP_LOGIC_NAME = re.compile(r"_\d+_$")

HOLD_CLASSES = [
    ("scan_across", "scan link across clock-gate branches"),
    ("scan_within", "scan link within one branch"),
    ("input_port", "input port"),
    ("functional", "functional (D or other data pin)"),
    ("output_port", "output port"),
]

CLASSES = [
    ("clock", "clock buffers and clock gates"),
    ("register", "registers"),
    ("hold", "hold buffers"),
    ("logic", "other logic"),
    ("physical", "fill and tap"),
]

WIRE_CLASSES = [
    ("trunk", "trunk and root nets (clock buffers only)"),
    ("gate_input", "gate input nets"),
    ("ungated_leaf", "root leaf nets to ungated registers"),
    ("gated_leaf", "gated leaf nets"),
]


def plain(name):
    return name.replace("\\", "")


def open_input(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} is missing")
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"{what} {path} cannot be read: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Cell views

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open_input(path, "LEF") as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) >= 2:
                    macro = {"class": "", "size": None, "pins": {}}
                    macros[fields[1]] = macro
                    name, pin = fields[1], None
                    continue
                if macro is None:
                    continue
                if fields[0] == "END" and len(fields) >= 2:
                    if pin is not None and fields[1] == pin:
                        pin = None
                    elif fields[1] == name:
                        macro = None
                    continue
                if pin is None:
                    if fields[0] == "CLASS":
                        macro["class"] = " ".join(field for field in fields[1:] if field != ";")
                    elif fields[0] == "SIZE":
                        try:
                            macro["size"] = (float(fields[1]), float(fields[3]))
                        except (IndexError, ValueError):
                            raise InputError(f"{path}:{number}: unparsed SIZE line")
                    elif fields[0] == "PIN" and len(fields) >= 2:
                        pin = fields[1]
                        macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif fields[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = fields[1]
                elif fields[0] == "USE":
                    macro["pins"][pin]["use"] = fields[1]
    return macros


def master_role(name, macro):
    signals = {pin: view for pin, view in macro["pins"].items() if view["use"] not in ("POWER", "GROUND")}
    inputs = {pin for pin, view in signals.items() if view["direction"] == "INPUT"}
    outputs = {pin for pin, view in signals.items() if view["direction"] == "OUTPUT"}
    if not signals:
        return "physical", inputs, outputs
    if set(signals) - inputs - outputs:
        raise InputError(f"cell {name} has pins that are neither inputs nor outputs")
    if GATE_OUTPUT in outputs and inputs & CLOCK_PINS:
        unknown = inputs - CLOCK_PINS - GATE_ENABLES - SCAN_ENABLES
        if unknown:
            raise InputError(f"clock gate {name} has input pins of no known role: {sorted(unknown)}")
        return "gate", inputs, outputs
    if outputs & REGISTER_OUTPUTS and inputs & CLOCK_PINS:
        unknown = inputs - CLOCK_PINS - DATA_INPUTS - SCAN_INPUTS - SCAN_ENABLES - RESET_INPUTS
        if unknown:
            raise InputError(f"register {name} has input pins of no known role: {sorted(unknown)}")
        return "register", inputs, outputs
    if len(inputs) == 1 and len(outputs) == 1:
        return "buffer", inputs, outputs
    return "logic", inputs, outputs


# Layout

def number_of(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{number}: unparsed number {text}")


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    units = None
    declared = {}
    seen_end = set()
    with open_input(path, "DEF") as lines:
        number = 0
        for line in lines:
            number += 1
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"]:
                units = number_of(fields[3], path, number)
            elif fields[0] in ("COMPONENTS", "PINS", "NETS") and len(fields) == 3:
                section = fields[0]
                declared[section] = int(number_of(fields[1], path, number))
                statement = []
                for line in lines:
                    number += 1
                    stripped = line.strip()
                    if stripped == f"END {section}":
                        break
                    if statement or stripped.startswith("- "):
                        statement.extend(stripped.split())
                    elif stripped:
                        raise InputError(f"{path}:{number}: unparsed line in {section}")
                    if statement and statement[-1] == ";":
                        reader = {"COMPONENTS": read_component, "PINS": read_port, "NETS": read_net}[section]
                        table = {"COMPONENTS": components, "PINS": ports, "NETS": nets}[section]
                        try:
                            reader(statement, table, path, number)
                        except (IndexError, ValueError):
                            raise InputError(f"{path}:{number}: unparsed statement in {section}")
                        statement = []
                else:
                    raise InputError(f"{path}: the {section} section has no end")
                if statement:
                    raise InputError(f"{path}:{number}: unfinished statement in {section}")
                seen_end.add(section)
            elif fields[0] == "END" and fields[1:] == ["DESIGN"]:
                seen_end.add("DESIGN")
    for section in ("COMPONENTS", "PINS", "NETS", "DESIGN"):
        if section not in seen_end:
            raise InputError(f"{path} has no {section} section or is cut short")
    for section, table in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if declared[section] != len(table):
            raise InputError(f"{path} declares {declared[section]} {section} and holds {len(table)}")
    if not units:
        raise InputError(f"{path} gives no distance units")
    for net in nets.values():
        net["length"] /= units
        net["layers"] = {layer: length / units for layer, length in net["layers"].items()}
    return components, ports, nets


def read_component(statement, components, path, number):
    if len(statement) < 4 or statement[0] != "-":
        raise InputError(f"{path}:{number}: unparsed component")
    components[plain(statement[1])] = statement[2]


def read_port(statement, ports, path, number):
    if len(statement) < 3 or statement[0] != "-":
        raise InputError(f"{path}:{number}: unparsed pin")
    direction = None
    for index, token in enumerate(statement):
        if token == "DIRECTION":
            direction = statement[index + 1]
    if direction is None:
        raise InputError(f"{path}:{number}: pin {statement[1]} has no direction")
    ports[plain(statement[1])] = direction


WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_net(statement, nets, path, number):
    if len(statement) < 3 or statement[0] != "-":
        raise InputError(f"{path}:{number}: unparsed net")
    name = plain(statement[1])
    net = {"pins": [], "use": "SIGNAL", "length": 0.0, "layers": collections.Counter(), "routed": False}
    index = 2
    end = len(statement) - 1
    while index < end and statement[index] == "(":
        if statement[index + 3] != ")":
            raise InputError(f"{path}:{number}: unparsed connection in net {name}")
        owner, pin = statement[index + 1], statement[index + 2]
        if owner == "*":
            raise InputError(f"{path}:{number}: net {name} connects by wildcard, which is not read")
        net["pins"].append((None if owner == "PIN" else plain(owner), plain(pin)))
        index += 4
    while index < end:
        if statement[index] != "+":
            raise InputError(f"{path}:{number}: unparsed token {statement[index]} in net {name}")
        keyword = statement[index + 1]
        index += 2
        if keyword in NET_ATTRIBUTES:
            if keyword == "USE":
                net["use"] = statement[index]
            index += 1
        elif keyword in WIRE_KEYWORDS:
            net["routed"] = True
            index = read_wire(statement, index, end, net, path, number, name)
        else:
            raise InputError(f"{path}:{number}: net {name} has an attribute that is not read: {keyword}")
    nets[name] = net


def read_wire(statement, index, end, net, path, number, name):
    while index < end:
        layer = statement[index]
        index += 1
        while statement[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if statement[index] == "TAPER" else 2
        last = None
        while index < end and statement[index] not in ("NEW", "+"):
            token = statement[index]
            if token == "(":
                x, y = statement[index + 1], statement[index + 2]
                close = index + 3 if statement[index + 3] == ")" else index + 4
                if statement[close] != ")":
                    raise InputError(f"{path}:{number}: unparsed point in net {name}")
                try:
                    point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                except (TypeError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed point in net {name}")
                if last is not None:
                    length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                    net["length"] += length
                    net["layers"][layer] += length
                last = point
                index = close + 1
            elif token == "RECT":
                if statement[index + 1] != "(" or statement[index + 6] != ")":
                    raise InputError(f"{path}:{number}: unparsed patch in net {name}")
                index += 7
            elif token == "VIRTUAL":
                if statement[index + 1] != "(" or statement[index + 4] != ")":
                    raise InputError(f"{path}:{number}: unparsed virtual point in net {name}")
                last = (float(statement[index + 2]), float(statement[index + 3]))
                index += 5
            elif token == "MASK":
                index += 2
            elif token in ORIENTATIONS:
                index += 1
            elif re.match(r"[A-Za-z_]", token):
                index += 1
            else:
                raise InputError(f"{path}:{number}: unparsed token {token} in the wire of net {name}")
        if index < end and statement[index] == "NEW":
            index += 1
            continue
        return index
    return index


# Sign-off data

def read_report(path):
    with open_input(path, "report") as data:
        try:
            report = json.load(data)
        except ValueError as error:
            raise InputError(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path} has no figures")
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "period_ns"]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path} lacks the figures {', '.join(missing)}")
    return report


def read_instances(path):
    power = {}
    with open_input(path, "per-instance power") as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: unparsed line")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: power that is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-15):
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            name = plain(fields[0])
            if name in power:
                raise InputError(f"{path}:{number}: instance {name} is listed twice")
            power[name] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                           "leakage": values[2], "total": values[3]}
    if not power:
        raise InputError(f"{path} lists no instance")
    return power


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    re.compile(r"foreach \{objects setter\} \[list .*\] \{$"),
    re.compile(r"foreach object \$objects \{$"),
    re.compile(r"set name \[string map .*\]$"),
    re.compile(r"if \{\[info exists ::so::activity\(\$name\)\]\} \{ .* \}$"),
    re.compile(r"\}$"),
]


def read_activity(path):
    activity = {}
    tail = False
    with open_input(path, "activity") as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text:
                continue
            found = None if tail else ACTIVITY_LINE.match(text)
            if found:
                try:
                    density, probability = float(found.group(2)), float(found.group(3))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line")
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (density, probability)
            elif any(pattern.match(text) for pattern in ACTIVITY_TAIL):
                tail = True
            else:
                raise InputError(f"{path}:{number}: unparsed line")
    if not tail:
        raise InputError(f"{path} ends before the lines that apply the activity")
    return activity


# Netlist

class Design:
    def __init__(self, components, ports, nets, macros):
        self.master = components
        self.ports = ports
        self.nets = nets
        self.role = {}
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        roles = {}
        for name, master in components.items():
            if master not in macros:
                raise InputError(f"cell {master} of {name} is in none of the LEF files")
            if master not in roles:
                roles[master] = master_role(master, macros[master])
            self.role[name] = roles[master][0]
        self.inputs = {master: roles[master][1] for master in roles}
        self.outputs = {master: roles[master][2] for master in roles}
        self.area = {}
        for master in roles:
            if macros[master]["size"] is None:
                raise InputError(f"cell {master} has no size in the LEF files")
            width, height = macros[master]["size"]
            self.area[master] = width * height
        for net_name, net in nets.items():
            drivers = []
            loads = []
            for owner, pin in net["pins"]:
                if owner is None:
                    if pin not in ports:
                        raise InputError(f"net {net_name} connects to port {pin}, which the layout lacks")
                    if ports[pin] == "INPUT":
                        drivers.append((None, pin))
                    else:
                        loads.append((None, pin))
                    continue
                if owner not in components:
                    raise InputError(f"net {net_name} connects to {owner}, which is not a component")
                pins = macros[components[owner]]["pins"]
                if pin not in pins:
                    raise InputError(f"net {net_name} connects to pin {pin}, which {components[owner]} lacks")
                self.pin_net[(owner, pin)] = net_name
                if pins[pin]["direction"] == "OUTPUT":
                    drivers.append((owner, pin))
                else:
                    loads.append((owner, pin))
            if len(drivers) > 1:
                raise InputError(f"net {net_name} has {len(drivers)} drivers")
            self.driver[net_name] = drivers[0] if drivers else None
            self.loads[net_name] = loads

    def input_pins(self, name):
        return self.inputs[self.master[name]]

    def output_nets(self, name):
        return [self.pin_net[(name, pin)] for pin in sorted(self.outputs[self.master[name]])
                if (name, pin) in self.pin_net]

    def input_net(self, name, pin):
        return self.pin_net.get((name, pin))


def unit_of(name):
    if "." in name:
        parts = name.split(".")
        first = re.sub(r"\[\d+\]", "[*]", parts[0])
        if first.startswith("u_"):
            return first
        return first + "." + parts[1]
    if TOP_LOGIC_NAME.match(name):
        return "top level"
    return None


def gate_group(name, gate_groups):
    for key, _, _, patterns in gate_groups:
        if any(re.match(pattern, name) for pattern in patterns):
            return key
    raise InputError(f"clock gate {name} matches no gate group of the specification")


def ungated_part(name, ungated_parts):
    for part, pattern in ungated_parts:
        if re.match(pattern, name):
            return part
    raise InputError(f"register {name} is on the free clock and belongs to no ungated group")


def in_series(gate, front, series_gates):
    for behind_pattern, front_pattern in series_gates:
        found = re.match(behind_pattern, gate)
        if found and re.match(front_pattern.format(*found.groups()), front):
            return True
    return False


def trace_clock(design, clock_port, series_gates=()):
    start = [net for net, driver in design.driver.items() if driver == (None, clock_port)]
    if len(start) != 1:
        raise InputError(f"the clock port {clock_port} drives {len(start)} nets")
    branch_of_net = {start[0]: "root"}
    buffer_branch = {}
    gate_of_register = {}
    gates = set()
    spare_gates = set()
    series = {}
    queue = [start[0]]
    while queue:
        net = queue.pop()
        branch = branch_of_net[net]
        for owner, pin in design.loads[net]:
            if owner is None:
                raise InputError(f"clock net {net} reaches the output port {pin}")
            role = design.role[owner]
            if role == "register" and pin in CLOCK_PINS:
                gate_of_register[owner] = branch
                continue
            # an antenna diode that the router put on a clock net has no output
            if role == "logic" and not design.outputs[design.master[owner]]:
                continue
            if role == "buffer":
                buffer_branch[owner] = branch
                following = branch
            elif role == "gate" and pin in CLOCK_PINS:
                # A spare clock gate waits on a design gate's branch and clocks nothing until an ECO uses it.
                if branch != "root" and owner.startswith("spare_") and not design.output_nets(owner):
                    spare_gates.add(owner)
                    continue
                if branch != "root":
                    if not in_series(owner, branch, series_gates):
                        raise InputError(f"clock gate {owner} is clocked through clock gate {branch}")
                    series[owner] = branch
                gates.add(owner)
                following = owner
            else:
                raise InputError(f"clock net {net} reaches pin {pin} of {owner} ({design.master[owner]}), "
                                 "which is neither a buffer, a clock gate's clock pin nor a register's")
            for net_after in design.output_nets(owner):
                branch_of_net[net_after] = following
                queue.append(net_after)
    unclocked = [name for name, role in design.role.items() if role == "register" and name not in gate_of_register]
    if unclocked:
        raise InputError(f"{len(unclocked)} registers get no clock from {clock_port}, e.g. {unclocked[0]}")
    stray = [name for name, role in design.role.items()
             if role == "gate" and name not in gates and name not in spare_gates]
    if stray:
        raise InputError(f"{len(stray)} clock gates get no clock from {clock_port}, e.g. {stray[0]}")
    return branch_of_net, buffer_branch, gate_of_register, gates, series


def upstream_source(design, net):
    seen = set()
    while net is not None:
        driver = design.driver.get(net)
        if driver is None or driver[0] is None or design.role[driver[0]] != "buffer" or driver[0] in seen:
            return driver
        seen.add(driver[0])
        (input_pin,) = design.input_pins(driver[0])
        net = design.input_net(driver[0], input_pin)
    return None


def downstream_ends(design, name):
    ends = []
    stack = [name]
    seen = {name}
    while stack:
        cell = stack.pop()
        for net in design.output_nets(cell):
            for owner, pin in design.loads[net]:
                if owner is not None and design.role[owner] == "buffer":
                    if owner not in seen:
                        seen.add(owner)
                        stack.append(owner)
                else:
                    ends.append((owner, pin))
    return ends


def classify_hold(design, name, gate_of_register):
    (input_pin,) = design.input_pins(name)
    net = design.input_net(name, input_pin)
    if net is None:
        raise InputError(f"hold buffer {name} has no input net")
    source = upstream_source(design, net)
    ends = downstream_ends(design, name)
    if not ends:
        raise InputError(f"hold buffer {name} drives nothing")
    if source is None:
        raise InputError(f"the chain of hold buffer {name} has no driver")
    if source[0] is None:
        return "input_port", source, ends
    if all(owner is None for owner, _ in ends):
        return "output_port", source, ends
    scan = [(owner, pin) for owner, pin in ends
            if owner is not None and design.role[owner] == "register" and pin in SCAN_INPUTS]
    if scan and len(scan) == len(ends) and design.role[source[0]] == "register":
        source_branch = gate_of_register[source[0]]
        if any(gate_of_register[owner] != source_branch for owner, _ in scan):
            return "scan_across", source, ends
        return "scan_within", source, ends
    return "functional", source, ends


def scan_links(design, gate_of_register):
    links = collections.defaultdict(collections.Counter)
    for name, role in design.role.items():
        if role != "register":
            continue
        for pin in SCAN_INPUTS & design.input_pins(name):
            net = design.input_net(name, pin)
            held = False
            while net is not None:
                driver = design.driver.get(net)
                if driver is None or driver[0] is None or design.role[driver[0]] != "buffer":
                    break
                held = held or bool(HOLD_NAME.match(driver[0]))
                (input_pin,) = design.input_pins(driver[0])
                net = design.input_net(driver[0], input_pin)
            if driver is None:
                raise InputError(f"the scan input {pin} of {name} has no driver")
            if driver[0] is None:
                kind = "port"
            elif design.role[driver[0]] != "register":
                kind = "logic"
            elif gate_of_register[driver[0]] != gate_of_register[name]:
                kind = "across"
            else:
                kind = "within"
            links[kind]["links"] += 1
            links[kind]["with_hold_buffers"] += int(held)
    return {kind: dict(row) for kind, row in links.items()}


def reach_groups(design, group_of_endpoint, keys, combinational):
    # Which gate groups each cell of logic lies in front of, through logic and buffers, as a bit mask
    index = {key: bit for bit, key in enumerate(keys)}
    reach = {}
    state = {}
    for start in combinational:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if expanded:
                mask = 0
                for net in design.output_nets(cell):
                    for owner, pin in design.loads[net]:
                        if owner is None:
                            mask |= 1 << index[NO_REGISTER]
                        elif owner in reach:
                            mask |= reach[owner]
                        elif owner in group_of_endpoint:
                            mask |= 1 << index[group_of_endpoint[owner]]
                        else:
                            raise InputError(f"{cell} drives pin {pin} of {owner}, which is neither logic, "
                                             "a register nor a clock gate")
                reach[cell] = mask
                state[cell] = "done"
                continue
            if state.get(cell) == "done":
                continue
            if state.get(cell) == "open":
                raise InputError(f"combinational loop through {cell}")
            state[cell] = "open"
            stack.append((cell, True))
            for net in design.output_nets(cell):
                for owner, pin in design.loads[net]:
                    if owner is not None and owner in combinational:
                        if state.get(owner) == "open":
                            raise InputError(f"combinational loop through {owner}")
                        if state.get(owner) != "done":
                            stack.append((owner, False))
    return reach


def read_sources(design, mark_of_register, keys, combinational):
    # Which marks of registers each cell of logic reads, through logic and buffers, as a bit mask
    index = {key: bit for bit, key in enumerate(keys)}
    sources = {}
    for start in combinational:
        if start in sources:
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in sources:
                continue
            drivers = []
            for pin in sorted(design.input_pins(cell)):
                net = design.input_net(cell, pin)
                driver = design.driver.get(net) if net else None
                if driver is not None and driver[0] is not None:
                    drivers.append(driver[0])
            if expanded:
                mask = 0
                for driver in drivers:
                    if driver in combinational:
                        mask |= sources[driver]
                    elif driver in mark_of_register:
                        mask |= 1 << index[mark_of_register[driver]]
                sources[cell] = mask
                continue
            stack.append((cell, True))
            for driver in drivers:
                if driver in combinational and driver not in sources:
                    stack.append((driver, False))
    return sources


# Measurement

class Level:
    def __init__(self, arguments):
        signoff = arguments.signoff
        self.report = read_report(os.path.join(signoff, "report.json"))
        self.power = read_instances(os.path.join(signoff, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
        macros = read_lefs(arguments.lef)
        components, ports, self.nets = read_def(arguments.def_file)
        self.check_layout(arguments, components)
        self.design = Design(components, ports, self.nets, macros)
        self.cycles_per_s = self.cycle_rate(arguments.clock)

        self.protection = PROTECTION.get(self.report.get("name"))
        self.gate_groups = self.protection["groups"] if self.protection else GATE_GROUPS
        self.ungated = self.protection["ungated"] if self.protection else UNGATED
        self.ungated_parts = self.protection["ungated_parts"] if self.protection else UNGATED_PARTS
        series_gates = self.protection["series"] if self.protection else ()
        self.branch_of_net, self.buffer_branch, self.gate_of_register, self.gates, self.series = \
            trace_clock(self.design, arguments.clock, series_gates)
        by_use = {name for name, net in self.nets.items() if net["use"] == "CLOCK"}
        if by_use != set(self.branch_of_net):
            differ = sorted(by_use ^ set(self.branch_of_net))
            raise InputError(f"{len(differ)} nets differ between the traced clock network and the layout's "
                             f"clock nets, e.g. {differ[0]}")
        self.classify()

    def check_layout(self, arguments, components):
        missing = sorted(set(components) - set(self.power))
        extra = sorted(set(self.power) - set(components))
        if missing or extra:
            raise InputError(f"the per-instance power and the layout differ: {len(missing)} cells without power, "
                             f"{len(extra)} powered cells not in the layout, e.g. {(missing or extra)[0]}")
        for name, master in components.items():
            if self.power[name]["cell"] != master:
                raise InputError(f"{name} is {master} in the layout and {self.power[name]['cell']} "
                                 "in the power table")

        # The sign-off rewrites the layout it reads, so its own copy counts as well.
        self.layout_hash = sha256(arguments.def_file)
        hashed = [value for key, value in self.report.get("inputs", {}).items() if key.endswith(".def")]
        own_copy = os.path.join(arguments.signoff, "layout", "final.def")
        if self.layout_hash not in hashed and not (
                os.path.exists(own_copy) and os.path.samefile(own_copy, arguments.def_file)):
            raise InputError(f"{arguments.def_file} is not the layout that the sign-off in "
                             f"{arguments.signoff} read")

    def cycle_rate(self, clock):
        if clock not in self.activity:
            raise InputError(f"the activity has no entry for the clock port {clock}")
        cycles_per_s = self.activity[clock][0] / 2.0
        period_ns = self.report["figures"]["period_ns"]
        if abs(cycles_per_s * period_ns * 1e-9 - 1.0) > 0.01:
            raise InputError(f"the clock's activity ({cycles_per_s:.4g} cycles/s) does not match the period "
                             f"of {period_ns} ns")
        return cycles_per_s

    def classify(self):
        design = self.design
        self.cell_class = {}
        for name, role in design.role.items():
            if role == "physical":
                self.cell_class[name] = "physical"
            elif name in self.gates or name in self.buffer_branch:
                self.cell_class[name] = "clock"
            elif role == "register":
                self.cell_class[name] = "register"
            elif HOLD_NAME.match(name):
                if role != "buffer":
                    raise InputError(f"{name} is named as a hold buffer but is a {design.master[name]}")
                self.cell_class[name] = "hold"
            else:
                self.cell_class[name] = "logic"

        self.group_of_gate = {name: gate_group(name, self.gate_groups) for name in self.gates}
        self.group_of_register = {}
        self.part_of_register = {}
        for name, branch in self.gate_of_register.items():
            if branch == "root":
                self.group_of_register[name] = self.ungated[0]
                self.part_of_register[name] = ungated_part(name, self.ungated_parts)
            else:
                self.group_of_register[name] = self.group_of_gate[branch]
        self.endpoint_group = dict(self.group_of_register)
        self.endpoint_group.update(self.group_of_gate)

        self.group_keys = [key for key, _, _, _ in self.gate_groups] + [self.ungated[0]]
        self.reach_keys = self.group_keys + [NO_REGISTER]
        combinational = {name for name, kind in self.cell_class.items() if kind in ("hold", "logic")}
        self.reach = reach_groups(design, self.endpoint_group, self.reach_keys, combinational)

    def watts(self, name):
        return self.power[name]["total"]

    def area(self, name):
        return self.design.area[self.design.master[name]]

    def branch(self, name):
        return name if name in self.gates else self.buffer_branch[name]

    def reached(self, name):
        mask = self.reach[name]
        return [key for bit, key in enumerate(self.reach_keys) if mask >> bit & 1] or [NO_REGISTER]

    def pin_activity(self, name, pins):
        for pin in sorted(pins):
            if f"{name}.{pin}" in self.activity:
                return self.activity[f"{name}.{pin}"]
        raise InputError(f"the activity has no entry for {name}.{'/'.join(sorted(pins))}")

    def gate_duty(self):
        return {name: self.pin_activity(name, GATE_ENABLES & self.design.input_pins(name))[1]
                for name in self.gates}

    # Power of the gated groups
    def groups(self):
        rows = {key: collections.Counter() for key in self.group_keys + [ROOT_TREE, NO_REGISTER, PHYSICAL]}
        for name, kind in self.cell_class.items():
            if kind == "clock":
                branch = self.branch(name)
                key = ROOT_TREE if branch == "root" else self.group_of_gate[branch]
                rows[key]["clock"] += self.watts(name)
                rows[key]["clock_buffers" if name in self.buffer_branch else "gates"] += 1
            elif kind == "register":
                key = self.group_of_register[name]
                rows[key]["register"] += self.watts(name)
                rows[key]["registers"] += 1
            elif kind in ("hold", "logic"):
                reached = self.reached(name)
                for key in reached:
                    rows[key][kind] += self.watts(name) / len(reached)
                    rows[key]["hold_buffers"] += (kind == "hold") / len(reached)
            else:
                rows[PHYSICAL]["logic"] += self.watts(name)

        gate_duty = self.gate_duty()
        duty = collections.defaultdict(list)
        for name, value in gate_duty.items():
            duty[self.group_of_gate[name]].append(value)
        toggles = collections.defaultdict(list)
        clocked = collections.defaultdict(list)
        for name, key in self.group_of_register.items():
            outputs = REGISTER_OUTPUTS & self.design.outputs[self.design.master[name]]
            toggles[key].append(self.pin_activity(name, outputs)[0] / self.cycles_per_s)
            branch = self.gate_of_register[name]
            clocked[key].append(1.0 if branch == "root" else gate_duty[branch])

        titles = {key: title for key, title, _, _ in self.gate_groups}
        titles[self.ungated[0]] = self.ungated[1]
        specified = {key: count for key, _, count, _ in self.gate_groups}
        groups = []
        for key, row in rows.items():
            entry = {"key": key, "title": titles.get(key, key), "gates": row["gates"],
                     "gates_specified": specified.get(key), "registers": row["registers"],
                     "clock_buffers": row["clock_buffers"], "hold_buffers": round(row["hold_buffers"], 3)}
            for part in ("clock", "register", "hold", "logic"):
                entry[f"{part}_mw"] = row[part] * 1e3
            entry["total_mw"] = sum(row[part] for part in ("clock", "register", "hold", "logic")) * 1e3
            # A group with no gate in the layout (an older netlist) gets no duty figures.
            if key in self.group_keys and (key == self.ungated[0] or duty[key]):
                values = duty[key] if key != self.ungated[0] else [1.0]
                entry["enable_duty_mean"] = sum(values) / len(values)
                entry["enable_duty_min"] = min(values)
                entry["enable_duty_max"] = max(values)
                entry["clocked_per_register"] = sum(clocked[key]) / len(clocked[key])
                entry["toggle_density"] = sum(toggles[key]) / len(toggles[key])
                entry["clocked_without_change"] = 1.0 - entry["toggle_density"] / entry["clocked_per_register"]
            if key == self.ungated[0]:
                entry["parts"] = dict(collections.Counter(self.part_of_register.values()))
            groups.append(entry)
        return groups

    def gate_rows(self):
        gate_duty = self.gate_duty()
        registers = collections.Counter(self.gate_of_register.values())
        register_watts = collections.Counter()
        for name, branch in self.gate_of_register.items():
            register_watts[branch] += self.watts(name)
        leaves = collections.defaultdict(list)
        for buffer, branch in self.buffer_branch.items():
            leaves[branch].append(buffer)
        return [{"gate": name, "group": self.group_of_gate[name], "enable_duty": gate_duty[name],
                 "registers": registers[name], "clock_buffers": len(leaves[name]),
                 "clock_mw": (self.watts(name) + sum(self.watts(buffer) for buffer in leaves[name])) * 1e3,
                 "register_mw": register_watts[name] * 1e3}
                for name in sorted(self.gates)]

    # Power of the units
    def served_unit(self, name):
        # A cell that the tools inserted goes to the unit it feeds, or else to the one that drives it.
        design = self.design
        if design.role[name] == "buffer":
            ends = downstream_ends(design, name)
        else:
            ends = [load for net in design.output_nets(name) for load in design.loads[net]]
        found = {unit_of(owner) for owner, _ in ends if owner is not None and unit_of(owner)}
        if len(found) == 1:
            return found.pop(), "loads"
        for pin in sorted(design.input_pins(name)):
            net = design.input_net(name, pin)
            if net is None:
                continue
            source = upstream_source(design, net)
            if source and source[0] is not None and unit_of(source[0]):
                return unit_of(source[0]), "driver"
        return "top level", "neither"

    def units(self):
        rows = collections.defaultdict(collections.Counter)
        self.placed_by = collections.Counter()
        for name, kind in self.cell_class.items():
            if kind == "physical":
                unit = PHYSICAL
            elif kind == "clock":
                branch = self.branch(name)
                unit = ROOT_TREE if branch == "root" else unit_of(branch)
            else:
                unit = unit_of(name)
                if unit is None:
                    unit, how = self.served_unit(name)
                    self.placed_by[how] += 1
            rows[unit][kind] += self.watts(name)
            rows[unit]["cells"] += 1
            rows[unit]["area"] += self.area(name)
            threshold = THRESHOLD_VOLTAGE.search(self.design.master[name])
            if threshold and kind != "physical":
                rows[unit]["vt_" + threshold.group(1)] += 1
        units = []
        for unit, row in sorted(rows.items(), key=lambda item: -sum(item[1][kind] for kind, _ in CLASSES)):
            units.append({"unit": unit, "cells": row["cells"], "area_um2": row["area"],
                          **{f"{kind}_mw": row[kind] * 1e3 for kind, _ in CLASSES},
                          "total_mw": sum(row[kind] for kind, _ in CLASSES) * 1e3,
                          "threshold_voltages": {vt: row["vt_" + vt] for vt in THRESHOLD_VOLTAGES}})
        return units

    # Power of the cell classes
    def classes(self):
        rows = collections.defaultdict(collections.Counter)
        for name, kind in self.cell_class.items():
            for part in ("internal", "switching", "leakage", "total"):
                rows[kind][part] += self.power[name][part]
            rows[kind]["cells"] += 1
            rows[kind]["area"] += self.area(name)
        parts = ("internal", "switching", "leakage", "total")
        return [{"class": kind, "title": title, "cells": rows[kind]["cells"], "area_um2": rows[kind]["area"],
                 **{f"{part}_mw": rows[kind][part] * 1e3 for part in parts}}
                for kind, title in CLASSES]

    # Hold buffers by the path they repair
    def holds(self):
        rows = collections.defaultdict(collections.Counter)
        examples = {}
        by_group = collections.defaultdict(collections.Counter)
        for name, kind in self.cell_class.items():
            if kind != "hold":
                continue
            path, source, ends = classify_hold(self.design, name, self.gate_of_register)
            rows[path]["count"] += 1
            rows[path]["area"] += self.area(name)
            rows[path]["power"] += self.watts(name)
            end = ends[0][0] or "port"
            examples.setdefault(path, f"{source[0] or 'port ' + source[1]} -> {end}/{ends[0][1]}")
            for owner, _ in ends:
                if owner in self.endpoint_group:
                    by_group[path][self.endpoint_group[owner]] += 1 / len(ends)
        return [{"class": key, "title": title, "count": rows[key]["count"], "area_um2": rows[key]["area"],
                 "power_mw": rows[key]["power"] * 1e3, "example": examples.get(key, ""),
                 "by_group": {group: round(count, 3) for group, count in sorted(by_group[key].items())}}
                for key, title in HOLD_CLASSES]

    # Routed clock wire
    def clock_wire(self):
        rows = collections.defaultdict(collections.Counter)
        leaves = collections.defaultdict(collections.Counter)
        for net, branch in self.branch_of_net.items():
            if not self.nets[net]["routed"]:
                raise InputError(f"clock net {net} has no routed wire, so the layout is not the routed one")
            loads = [self.design.role[owner] if owner else "port" for owner, _ in self.design.loads[net]]
            if branch != "root":
                key = "gated_leaf"
                leaves[self.group_of_gate[branch]]["nets"] += 1
                leaves[self.group_of_gate[branch]]["length"] += self.nets[net]["length"]
            elif "gate" in loads:
                key = "gate_input"
            elif all(role == "buffer" for role in loads):
                key = "trunk"
            else:
                key = "ungated_leaf"
            rows[key]["nets"] += 1
            rows[key]["length"] += self.nets[net]["length"]
            rows[key]["sinks"] += len(loads)
        for buffer, branch in self.buffer_branch.items():
            if branch != "root":
                leaves[self.group_of_gate[branch]]["buffers"] += 1
        wires = [{"class": key, "title": title, "nets": rows[key]["nets"], "sinks": rows[key]["sinks"],
                  "length_um": rows[key]["length"]} for key, title in WIRE_CLASSES]
        leaf_wire = [{"group": key, "title": title, "nets": leaves[key]["nets"],
                      "clock_buffers": leaves[key]["buffers"], "length_um": leaves[key]["length"]}
                     for key, title, _, _ in self.gate_groups]
        return wires, leaf_wire

    # Power of the protection's items
    def items(self):
        protection = self.protection
        marks = [key for key, _ in protection["marks"]] + [OTHER_MARK]

        def mark(name):
            for key, pattern in protection["marks"]:
                if re.match(pattern, name):
                    return key
            return OTHER_MARK

        mark_of = {name: mark(name) for name, kind in self.cell_class.items()
                   if self.design.role[name] in ("register", "gate")}
        combinational = {name for name, kind in self.cell_class.items() if kind in ("hold", "logic")}
        keys = marks + [NO_REGISTER]
        loads = reach_groups(self.design, mark_of, keys, combinational)
        sources = read_sources(self.design, mark_of, keys, combinational)

        def bits(names):
            return sum(1 << keys.index(name) for name in names)

        rules = [(key, title, unit, bits(any_of or ()), bits(none_of or ()), bits(within) if within else None)
                 for key, title, unit, any_of, none_of, within in protection["logic"]]
        titles = {}
        rows = collections.defaultdict(collections.Counter)

        def add(key, title, name):
            titles[key] = title
            rows[key]["cells"] += 1
            rows[key]["power"] += self.watts(name)

        register_items = {key: (register_class, title) for key, register_class, title in protection["registers"]}
        gate_items = dict(protection["gates"])
        for name, kind in self.cell_class.items():
            if kind == "physical":
                continue
            if kind == "clock":
                branch = self.branch(name)
                if branch == "root":
                    add("clock_root", "clock root tree", name)
                else:
                    key = mark_of[branch]
                    add("gate_" + key, gate_items[key] + " and their clock buffers", name)
                continue
            if kind == "register":
                register_class, title = register_items[mark_of[name]]
                add(f"register_{register_class}_{mark_of[name]}", f"class {register_class} registers: {title}", name)
                continue
            if kind == "hold":
                add("hold", "hold buffers", name)
                continue
            if protection["voted_logic"].match(name):
                add("votes", "votes, reloads and gate enables inside the voted groups", name)
                continue
            unit = unit_of(name)
            if unit is None:
                unit = self.served_unit(name)[0]
            for key, title, rule_unit, any_of, none_of, within in rules:
                if unit != rule_unit:
                    continue
                if any_of and not sources[name] & any_of:
                    continue
                if none_of and sources[name] & none_of:
                    continue
                if within is not None and (loads[name] & ~within or not loads[name]):
                    continue
                add(key, title, name)
                break
            else:
                add("logic", "other logic", name)
        order = (["clock_root"] + ["gate_" + key for key, _ in protection["gates"]]
                 + [f"register_{register_class}_{key}" for key, register_class, _ in protection["registers"]]
                 + ["votes"] + [key for key, _, _, _, _, _ in protection["logic"]] + ["hold", "logic"])
        return [{"item": key, "title": titles[key], "cells": rows[key]["cells"], "power_mw": rows[key]["power"] * 1e3}
                for key in order if key in titles]

    def totals(self, classes, groups, units):
        figures = self.report["figures"]
        by_class = {row["class"]: row["total_mw"] for row in classes}
        checks = [
            ("power_mw", sum(entry["total"] for entry in self.power.values()) * 1e3, figures["power_mw"]),
            ("clock_power_mw", by_class["clock"], figures["clock_power_mw"]),
            ("sequential_power_mw", by_class["register"], figures["sequential_power_mw"]),
            ("combinational_power_mw", by_class["hold"] + by_class["logic"] + by_class["physical"],
             figures["combinational_power_mw"]),
            ("groups", sum(entry["total_mw"] for entry in groups), figures["power_mw"]),
            ("units", sum(entry["total_mw"] for entry in units), figures["power_mw"]),
        ]
        totals = []
        for key, measured, reported in checks:
            if abs(measured - reported) > 1e-6 * max(abs(reported), 1e-3):
                raise InputError(f"the {key} sum is {measured:.6f} mW and the sign-off reports {reported:.6f} mW")
            totals.append({"figure": key, "measured_mw": measured, "reported_mw": reported})
        return totals


def measure(arguments):
    level = Level(arguments)
    classes = level.classes()
    groups = level.groups()
    units = level.units()
    wires, leaf_wire = level.clock_wire()
    root_buffers = sum(1 for branch in level.buffer_branch.values() if branch == "root")
    items = level.items() if level.protection else None
    if items is not None:
        summed = sum(row["power_mw"] for row in items)
        if abs(summed - level.report["figures"]["power_mw"]) > 1e-6 * level.report["figures"]["power_mw"]:
            raise InputError(f"the protection items add up to {summed:.6f} mW, not the sign-off's power")
    result = {
        "level": level.report.get("name"),
        "inputs": {"signoff": os.path.abspath(arguments.signoff), "def": os.path.abspath(arguments.def_file),
                   "def_sha256": level.layout_hash, "lef": [os.path.abspath(path) for path in arguments.lef]},
        "cycles_per_s": level.cycles_per_s,
        "cells": len(level.cell_class),
        "totals": level.totals(classes, groups, units),
        "classes": classes,
        "groups": groups,
        "units": units,
        "inserted_cells_placed_by": dict(level.placed_by),
        "gates": level.gate_rows(),
        "hold_recognition": "instance name hold<N>, a cell of one input and one output",
        "hold_buffers": level.holds(),
        "scan_links": scan_links(level.design, level.gate_of_register),
        "clock_wire": wires,
        "gated_leaf_wire": leaf_wire,
        "clock_buffers": {"root": root_buffers, "gated": len(level.buffer_branch) - root_buffers,
                          "total": len(level.buffer_branch)},
        "clock_gates": len(level.gates),
        "wire_length_um": sum(net["length"] for net in level.nets.values()),
        "reported_wire_length_um": level.report["figures"].get("wire_length_um"),
    }
    if level.series:
        result["gates_in_series"] = len(level.series)
    if items is not None:
        result["protection_items"] = items
    return result


# Report

def table(headers, rows, formats):
    cells = [[format_cell(value, spec) for value, spec in zip(row, formats)] for row in rows]
    widths = [max(len(header), *(len(row[column]) for row in cells)) for column, header in enumerate(headers)]
    lines = ["  ".join(header.ljust(width) if column == 0 else header.rjust(width)
                       for column, (header, width) in enumerate(zip(headers, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
    return lines


def format_cell(value, spec):
    if value is None or value == "":
        return ""
    if spec == "s":
        return str(value)
    return format(value, spec)


def write_text(result):
    lines = [f"Power breakdown of {result['level']}", ""]
    lines.append(f"Sign-off data: {result['inputs']['signoff']}")
    lines.append(f"Layout: {result['inputs']['def']} (sha256 {result['inputs']['def_sha256'][:16]}, "
                 "the one that the sign-off read)")
    lines.append(f"Clock: {result['cycles_per_s'] / 1e6:.1f} MHz from the workload activity; "
                 f"{result['cells']} cells")
    lines.append("")

    lines.append("Totals against the sign-off report (mW)")
    lines += table(["figure", "measured", "report"],
                   [(row["figure"], row["measured_mw"], row["reported_mw"]) for row in result["totals"]],
                   ["s", ".4f", ".4f"])
    lines.append("")

    total = result["totals"][0]["reported_mw"]
    lines.append("By cell class (mW)")
    lines += table(["class", "cells", "area um2", "internal", "switching", "leakage", "total", "share"],
                   [(row["title"], row["cells"], row["area_um2"], row["internal_mw"], row["switching_mw"],
                     row["leakage_mw"], row["total_mw"], 100 * row["total_mw"] / total)
                    for row in result["classes"]],
                   ["s", "d", ".1f", ".4f", ".4f", ".5f", ".4f", ".1f"])
    lines.append("The sign-off's clock power is the first class, its sequential power the second, and its "
                 "combinational power the other three.")
    lines.append("")

    lines.append("By clock-gate group (mW; logic and hold buffers shared equally among the groups they feed)")
    lines += table(["group", "gates", "regs", "duty min", "duty max", "clocked", "toggle", "unchanged", "clock",
                    "registers", "hold", "logic", "total"],
                   [(row["title"], row["gates"] or None, row["registers"] or None, row.get("enable_duty_min"),
                     row.get("enable_duty_max"), row.get("clocked_per_register"), row.get("toggle_density"),
                     row.get("clocked_without_change"), row["clock_mw"], row["register_mw"], row["hold_mw"],
                     row["logic_mw"], row["total_mw"])
                    for row in result["groups"]],
                   ["s", "d", "d", ".4f", ".4f", ".4f", ".4f", ".3f", ".4f", ".4f", ".4f", ".4f", ".4f"])
    differ = [f"{row['title']} {row['gates']} (specified {row['gates_specified']})" for row in result["groups"]
              if row["gates_specified"] is not None and row["gates"] != row["gates_specified"]]
    lines.append("Gate counts differ from the specification's: " + ", ".join(differ) if differ
                 else "Every group has the specification's gate count.")
    lines.append("duty: static probability of the enable pin over the group's gates (1 on the free clock). "
                 "clocked: the same, as a mean over the group's registers. toggle: Q transitions a cycle, mean "
                 "over the registers. unchanged: 1 - toggle/clocked, the share of a bit's clocked cycles that "
                 "leave it as it was (0.5 for random data that is new in every load).")
    lines.append("")

    lines.append("By unit (mW; inserted cells go to the unit that they feed, or else the one that drives them)")
    lines += table(["unit", "cells", "area um2", "clock", "registers", "hold", "logic", "total"],
                   [(row["unit"], row["cells"], row["area_um2"], row["clock_mw"], row["register_mw"],
                     row["hold_mw"], row["logic_mw"], row["total_mw"]) for row in result["units"]],
                   ["s", "d", ".1f", ".4f", ".4f", ".4f", ".4f", ".4f"])
    lines.append("")

    counted = [row for row in result["units"] if sum(row["threshold_voltages"].values())]
    if counted:
        lines.append("Threshold voltage by unit (cells without fill and taps; ASAP7 names end in _R, _L or _SL)")
        rows = []
        for row in counted:
            counts = row["threshold_voltages"]
            rows.append((row["unit"], *(counts[vt] for vt in THRESHOLD_VOLTAGES),
                         100 * counts["L"] / sum(counts.values()), 100 * counts["SL"] / sum(counts.values())))
        totals = [sum(row["threshold_voltages"][vt] for row in counted) for vt in THRESHOLD_VOLTAGES]
        rows.append(("all units", *totals, 100 * totals[1] / sum(totals), 100 * totals[2] / sum(totals)))
        lines += table(["unit", "RVT", "LVT", "SLVT", "LVT %", "SLVT %"], rows, ["s", "d", "d", "d", ".1f", ".2f"])
        lines.append("")

    lines.append(f"Hold buffers by the path they repair ({result['hold_recognition']})")
    lines += table(["path", "buffers", "area um2", "power mW"],
                   [(row["title"], row["count"], row["area_um2"], row["power_mw"])
                    for row in result["hold_buffers"]],
                   ["s", "d", ".2f", ".4f"])
    lines.append("")

    lines.append("Scan links (scan input back through buffers to its driver)")
    lines += table(["driver", "links", "with hold buffers"],
                   [(kind, row["links"], row["with_hold_buffers"])
                    for kind, row in sorted(result["scan_links"].items())],
                   ["s", "d", "d"])
    lines.append("")

    lines.append("Clock wire, routed")
    lines += table(["nets", "count", "sinks", "wire um"],
                   [(row["title"], row["nets"], row["sinks"], row["length_um"]) for row in result["clock_wire"]],
                   ["s", "d", "d", ".1f"])
    lines.append("")
    lines.append("Gated leaf wire by group")
    lines += table(["group", "nets", "clock buffers", "wire um"],
                   [(row["title"], row["nets"], row["clock_buffers"], row["length_um"])
                    for row in result["gated_leaf_wire"]],
                   ["s", "d", "d", ".1f"])
    if result.get("gates_in_series"):
        lines.append(f"{result['gates_in_series']} gates take their clock from another gate, whose group's "
                     "leaf wire holds the net between them.")
    buffers = result["clock_buffers"]
    lines.append(f"Clock buffers: {buffers['total']} ({buffers['root']} in the root tree, {buffers['gated']} "
                 f"behind gates); clock gates: {result['clock_gates']}; clock wire "
                 f"{sum(row['length_um'] for row in result['clock_wire']):.1f} um of "
                 f"{result['wire_length_um']:.1f} um routed in all (the sign-off reports "
                 f"{result['reported_wire_length_um']} um)")

    if "protection_items" in result:
        lines.append("")
        lines.append("By item of the protection (mW; clock buffers go with the gate in front of them, logic by "
                     "the registers that it reads and feeds, first rule that fits)")
        lines += table(["item", "cells", "power mW", "share"],
                       [(row["title"], row["cells"], row["power_mw"], 100 * row["power_mw"] / total)
                        for row in result["protection_items"]],
                       ["s", "d", ".4f", ".1f"])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--clock", default="clk", help="the clock port")
    parser.add_argument("--out", help="folder for the report (default build/power_breakdown/LEVEL)")
    arguments = parser.parse_args()

    result = measure(arguments)
    out = arguments.out or os.path.join("build", "power_breakdown", result["level"] or "level")
    os.makedirs(out, exist_ok=True)
    text = write_text(result)
    with open(os.path.join(out, "power_breakdown.txt"), "w") as report:
        report.write(text)
    with open(os.path.join(out, "power_breakdown.json"), "w") as report:
        json.dump(result, report, indent=1)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"power_breakdown: FAIL: {error}")
