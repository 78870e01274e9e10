#!/usr/bin/env python3
"""Distance between the registers and latches that one strike must not upset together."""

import argparse
import itertools
import math
import re
import sys
from collections import defaultdict

SEPARATION_UM = 20.0

# Sequential masters of the kit: flops, scan flops and latches
SEQUENTIAL = r"^sg13g2_(s?dfr|dfrbp|sdfbbp|dlh|dll)"

# Names as the netlist writes them, with the escapes taken out
# A copy is the generate block g_replica[k] of triple_register, or one named g_NAME_replica[k].
COPY_BIT = re.compile(r"^(?P<group>.+\.g_(?:\w+_)?replica)\[(?P<copy>\d+)\]\.bits(?P<bit>\[\d+\])?(\$\S*)?$")
COPY_GATE = re.compile(r"^(?P<group>.+\.g_(?:\w+_)?replica)\[(?P<copy>\d+)\]\.(?:g_gated\.)?u_gate\.u_cell$")
ENTRY_GATE = re.compile(r"^(?P<table>.+)\.g_entry\[(?P<entry>\d+)\]\.u_(?P<which>first|second)_gate\.u_cell$")
ENTRY_BIT = re.compile(r"^(?P<table>.+)\.g_entry\[(?P<entry>\d+)\]\.(?P<register>[A-Za-z]\w*)(\[(?P<bit>\d+)\])?(\$\S*)?$")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Components as name -> (master, status, x, y, orientation), in database units."""
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path} has no UNITS or no COMPONENTS section")
    components = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not head:
            raise ValueError(f"unparsed component in {path}: {statement[:80]}")
        name = head.group(1).replace("\\", "")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            components[name] = (head.group(2), place.group(1), int(place.group(2)), int(place.group(3)),
                                place.group(4))
        else:
            components[name] = (head.group(2), "UNPLACED", 0, 0, "N")
    return int(units.group(1)), components


def centre(component, sizes, dbu):
    master, _, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu + width / 2.0, y / dbu + height / 2.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--min-um", type=float, default=SEPARATION_UM)
    parser.add_argument("--copies", type=int, default=3, help="copies of every protected register")
    parser.add_argument("--words", type=int, default=72, help="words of the table")
    parser.add_argument("--word-bits", type=int, default=30, help="stored bits of a table word")
    parser.add_argument("--read-step", action="append", metavar="REGISTER:WIDTH",
                        help="a read step register whose bits form words of WIDTH bits "
                             "(default u_config_store.group_entry:24)")
    parser.add_argument("--sequential", default=SEQUENTIAL, help="pattern of the register and latch masters")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    dbu, components = read_def(args.def_file)
    sequential = re.compile(args.sequential)
    faults = []

    # Sets of cells that one strike must not reach together, by kind: the pairs of a set are
    # measured, and "across" sets measure only pairs from different sides.
    kinds = {
        "copy bits": defaultdict(dict),
        "copy gates": defaultdict(dict),
        "copy gate to other copy": {},
        "table word gates": defaultdict(dict),
        "table word bits": defaultdict(dict),
        "read step word bits": defaultdict(dict),
    }
    group_bits = defaultdict(lambda: defaultdict(list))
    read_steps = {}
    for item in args.read_step or ["u_config_store.group_entry:24"]:
        register, _, width = item.rpartition(":")
        read_steps[register] = int(width)

    for name, component in components.items():
        master = component[0]
        if master not in sizes:
            faults.append(f"{name}: master {master} is in no LEF")
            continue
        is_register = bool(sequential.search(master))
        match = COPY_GATE.match(name)
        if match:
            kinds["copy gates"][match["group"]][int(match["copy"])] = name
            continue
        match = COPY_BIT.match(name)
        if match and is_register:
            bit = match["bit"] or ""
            kinds["copy bits"][(match["group"], bit)][int(match["copy"])] = name
            group_bits[match["group"]][int(match["copy"])].append(name)
            continue
        match = ENTRY_GATE.match(name)
        if match:
            key = (match["table"], int(match["entry"]))
            kinds["table word gates"][key][match["which"]] = name
            continue
        match = ENTRY_BIT.match(name)
        if match and is_register and ".u_" not in match["register"]:
            key = (match["table"], int(match["entry"]))
            kinds["table word bits"][key][(match["register"], match["bit"])] = name
            continue
        if is_register:
            for register, width in read_steps.items():
                step = re.match(re.escape(register) + r"\[(\d+)\](?:\[(\d+)\])?(\$\S*)?$", name)
                if step:
                    if step.group(2) is not None:
                        word, bit = int(step.group(1)), int(step.group(2))
                    else:
                        word, bit = divmod(int(step.group(1)), width)
                    kinds["read step word bits"][(register, word)][bit] = name

    # A gate against the bits of the other copies of its group
    for group, gates in kinds["copy gates"].items():
        for copy, gate in gates.items():
            others = [bit for other, bits in group_bits[group].items() if other != copy for bit in bits]
            kinds["copy gate to other copy"][(group, copy)] = (gate, others)

    # Completeness: a merged copy or a lost gate or bit shows here
    for key, copies in kinds["copy bits"].items():
        if len(copies) != args.copies:
            faults.append(f"copy bits: {key[0]}{key[1]} has copies {sorted(copies)}, not {args.copies}")
    for key, gates in kinds["copy gates"].items():
        if len(gates) != args.copies:
            faults.append(f"copy gates: {key} has gates of copies {sorted(gates)}, not {args.copies}")
    for key, gates in kinds["table word gates"].items():
        if len(gates) != 2:
            faults.append(f"table word gates: {key[0]}.g_entry[{key[1]}] has {sorted(gates)}, not first and second")
    if len(kinds["table word bits"]) != args.words:
        faults.append(f"table word bits: {len(kinds['table word bits'])} table words, not {args.words}")
    for key, bits in kinds["table word bits"].items():
        if len(bits) != args.word_bits:
            faults.append(f"table word bits: {key[0]}.g_entry[{key[1]}] has {len(bits)} registers, "
                          f"not {args.word_bits}")
    for register in read_steps:
        if not any(key[0] == register for key in kinds["read step word bits"]):
            faults.append(f"read step word bits: no register {register}[N] in the DEF")

    # Measure
    position = {}

    def where(name):
        if name not in position:
            component = components[name]
            if component[1] == "UNPLACED":
                faults.append(f"{name} is not placed")
            position[name] = centre(component, sizes, dbu)
        return position[name]

    def distance(a, b):
        (xa, ya), (xb, yb) = where(a), where(b)
        return math.hypot(xa - xb, ya - yb)

    print(f"Separation: at least {args.min_um:g} um centre to centre, in {args.def_file}")
    print(f"{'kind':<26} {'sets':>6} {'pairs':>7} {'minimum_um':>11}  closest pair")
    violations = []
    for kind, sets in kinds.items():
        pairs = 0
        closest = (math.inf, None, None)
        for key, members in sets.items():
            if kind == "copy gate to other copy":
                gate, others = members
                candidates = [(gate, other) for other in others]
            else:
                candidates = itertools.combinations(sorted(members.values()), 2)
            for a, b in candidates:
                pairs += 1
                gap = distance(a, b)
                if gap < closest[0]:
                    closest = (gap, a, b)
                if gap < args.min_um:
                    violations.append((kind, gap, a, b))
        if pairs == 0:
            faults.append(f"{kind}: no pair found")
            print(f"{kind:<26} {len(sets):>6} {pairs:>7} {'-':>11}")
        else:
            print(f"{kind:<26} {len(sets):>6} {pairs:>7} {closest[0]:>11.2f}  {closest[1]} {closest[2]}")

    for kind, gap, a, b in sorted(violations, key=lambda item: item[1]):
        print(f"FAIL {kind}: {a} and {b} are {gap:.2f} um apart")
    for fault in faults:
        print(f"FAIL {fault}")
    if violations or faults:
        print(f"SEPARATION FAIL: {len(violations)} pairs closer than {args.min_um:g} um, {len(faults)} other faults")
        return 1
    print("SEPARATION PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print("SEPARATION FAIL: the check could not run")
        sys.exit(1)
