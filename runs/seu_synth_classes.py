#!/usr/bin/env python3
"""Cells, registers and area of a synthesized netlist of the upset-protected derivative, by upset
class, and the protection's cells by item.

Classes by instance name: A is the table (u_config_store.g_entry) and the mask and floor copies,
B every other voted copy (g_replica), C the rest. The items inside u_config_store's own logic are
told apart by their cones: the check-bit pick is driven by check bits and not by the read step,
the decoder and write-back by both, the encoder by neither but feeds the table's data inputs.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dfrbp|sdfbbp|dlh|dll)")
GATE = re.compile(r"^sg13g2_slgcp")


def read_liberty(path):
    """Area and output pins of each cell."""
    cells = {}
    name = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                cells[name] = {"area": 0.0, "outputs": set()}
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and name and not cells[name]["area"]:
                cells[name]["area"] = float(match.group(1))
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
            if re.match(r"\s*direction\s*:\s*\"?output", line) and name and pin:
                cells[name]["outputs"].add(pin)
    return cells


def read_netlist(path, library):
    """Instances as name -> (master, {pin: net})."""
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master not in library:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        instances[name] = (master, pins)
    return instances


def upset_class(name):
    if name.startswith("u_config_store.g_entry[") or re.match(r"u_config_store\.g_(mask|floor)_replica\[", name):
        return "A"
    if re.search(r"\.g_\w*replica\[", name):
        return "B"
    return "C"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances = read_netlist(args.netlist, library)
    if not instances:
        sys.exit(f"{args.netlist}: no cell of {args.liberty}")

    # Classes
    table = defaultdict(lambda: [0, 0, 0.0])
    for name, (master, _) in instances.items():
        row = table[upset_class(name)]
        row[0] += 1
        row[1] += bool(SEQUENTIAL.match(master))
        row[2] += library[master]["area"]
    print(f"{'class':<6} {'cells':>7} {'registers':>10} {'area_um2':>11}")
    for key in "ABC":
        cells, registers, area = table[key]
        print(f"{key:<6} {cells:>7} {registers:>10} {area:>11.1f}")
    total = [sum(row[i] for row in table.values()) for i in range(3)]
    print(f"{'all':<6} {total[0]:>7} {total[1]:>10} {total[2]:>11.1f}")

    # Items
    items = defaultdict(lambda: [0, 0.0])
    voted = {re.sub(r"\.g_replica\[\d\]\..*", "", name) for name in instances if ".g_replica[" in name}

    def count(item, name):
        items[item][0] += 1
        items[item][1] += library[instances[name][0]]["area"]

    for name, (master, _) in instances.items():
        copy = re.search(r"\.g_\w*replica\[(\d)\]\.", name)
        if copy and SEQUENTIAL.match(master) and copy.group(1) != "0":
            count("added copies (registers of copies 1 and 2)", name)
        elif re.search(r"\.g_\w*replica\[\d\]\.(g_gated\.)?u_gate\.", name):
            count("copy gates and their enables (3 a register)", name)
        elif re.search(r"\.g_\w*replica\[\d\]\.", name) and not SEQUENTIAL.match(master):
            count("copy load logic (hold, flip, reset)", name)
        elif re.match(r"u_config_store\.g_entry\[\d+\]\.value\[(2[4-9])\]", name):
            count("check bits (6 an entry)", name)
        elif re.match(r"u_config_store\.g_entry\[\d+\]\.u_second_gate\.", name):
            count("second gates of the entries and their enables", name)
        elif re.sub(r"\._\d+_$", "", name) in voted:
            count("votes, differ flags and load logic of the copies", name)
        elif re.match(r"u_config_store\.(corrected_count|mismatch_count|mismatch|uncorrectable|uncorrectable_index|copy_flip|error_inject)\[?", name):
            count("status and injection registers", name)

    # Cones inside config_store's own logic
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in library[master]["outputs"]:
                drivers[net] = name
            else:
                loads[net].append(name)
    own = {name for name in instances if re.match(r"u_config_store\._\d+_$", name)}

    def forward(starts):
        seen = set()
        stack = list(starts)
        while stack:
            name = stack.pop()
            master, pins = instances[name]
            for pin, net in pins.items():
                if pin not in library[master]["outputs"]:
                    continue
                for load in loads[net]:
                    if load in own and load not in seen:
                        seen.add(load)
                        stack.append(load)
        return seen

    def backward(ends):
        seen = set()
        stack = list(ends)
        while stack:
            name = stack.pop()
            master, pins = instances[name]
            for pin, net in pins.items():
                if pin in library[master]["outputs"]:
                    continue
                driver = drivers.get(net)
                if driver in own and driver not in seen:
                    seen.add(driver)
                    stack.append(driver)
        return seen

    check_regs = [n for n in instances if re.match(r"u_config_store\.g_entry\[\d+\]\.value\[(2[4-9])\]", n)]
    step_regs = [n for n in instances if n.startswith("u_config_store.group_entry[")]
    table_regs = [n for n in instances if re.match(r"u_config_store\.g_entry\[\d+\]\.value\[", n)]
    from_check = forward(check_regs)
    from_step = forward(step_regs)
    into_table = backward(table_regs)
    for name in from_check - from_step:
        count("check-bit pick", name)
    for name in from_check & from_step:
        count("decoder, write-back and status logic", name)
    for name in into_table - from_check - from_step:
        count("encoder, injection and write bus", name)
    copies = [n for n in instances if re.match(r"u_config_store\.g_(mask|floor)_replica\[\d\]\.bits", n)]
    for name in forward(copies) - from_check - from_step - into_table:
        count("mask and floor votes and differ flags", name)

    print()
    print(f"{'protection item':<52} {'cells':>6} {'area_um2':>10}")
    for item, (cells, area) in items.items():
        print(f"{item:<52} {cells:>6} {area:>10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
