#!/usr/bin/env python3
"""Strikes on neighbouring registers of the final layout, mapped from cell names to RTL names."""

import argparse
import collections
import json
import math
import random
import re
import sys

# flops, latches and clock gates; the delay cells of hold repair (dlygate) hold no state
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|slgcp)")
GATE_MASTER = re.compile(r"sg13g2_slgcp")
PAIR_DISTANCE_UM = 20.0


def read_targets(path):
    targets = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        index, kind, upset_class, group, name, width, positions = line.rstrip("\n").split("\t")
        targets[name] = {"index": int(index), "kind": kind, "class": upset_class, "group": group,
                         "width": int(width), "positions": {int(p) for p in positions.split(",")}}
    return targets


def read_components(path):
    """Sequential cells of the DEF with their placement in micrometres."""
    units = 1000.0
    cells = []
    inside = False
    statement = ""
    for line in open(path):
        line = line.strip()
        match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = float(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement += " " + line
        if not line.endswith(";"):
            continue
        fields = statement.split()
        statement = ""
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1], fields[2]
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(fields))
        if SEQUENTIAL.match(master) and place:
            cells.append((name, master, int(place.group(2)) / units, int(place.group(3)) / units))
    return cells


def rtl_name(cell, master, targets):
    """The target and bit of a cell, or None. Synthesis names a register bit after its variable,
    with the bit index in brackets or between underscores and sometimes a _reg suffix."""
    name = re.sub(r"\$_\w+_$", "", cell.replace("\\", "").replace("/", "."))
    if GATE_MASTER.match(master):
        gate = name if name.endswith(".u_cell") else name + ".u_cell"
        return (gate, 0) if gate in targets else None
    match = re.match(r"^(?P<base>.+?)(_reg)?((\[(?P<bit>\d+)\])|(_(?P<bit2>\d+)_))?(_reg)?$", name)
    if not match:
        return None
    base = match.group("base")
    bit = match.group("bit") or match.group("bit2")
    candidate = targets.get(base)
    if candidate is None:
        return None
    position = int(bit) if bit is not None else 0
    return (base, position) if position in candidate["positions"] else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--targets", required=True, help="targets.tsv of the class table generator")
    parser.add_argument("--radius", type=float, default=10.0, help="strike radius in micrometres")
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="strikes for the campaign, as JSON")
    args = parser.parse_args()

    targets = read_targets(args.targets)
    cells = read_components(args.def_file)
    if not cells:
        print(f"UPSET STRIKES FAIL: no sequential cells in {args.def_file}")
        return 1
    mapped = []
    unmapped = []
    spares = 0
    for name, master, x, y in cells:
        # spare cells drive nothing until an ECO uses them
        if name.startswith("spare_"):
            spares += 1
            continue
        found = rtl_name(name, master, targets)
        if found is None:
            unmapped.append(f"{name} ({master})")
        else:
            mapped.append((found, x, y))
    faults = [f"unmapped cell {name}" for name in unmapped]

    # Copies of one voted bit, the gates of the copies of one group, or two bits of one table
    # word, closer than the pair distance would fall to one strike. Different bits of two copies
    # may stand together, since each keeps two good copies.
    by_group = collections.defaultdict(list)
    for (name, position), x, y in mapped:
        target = targets[name]
        if target["class"] in "AB":
            word = name if target["group"] == "table" and target["kind"] == "flop" else None
            copy = re.search(r"\.g_\w*replica\[(\d)\]", name)
            key = word if word is not None else (target["group"], target["kind"], position)
            by_group[key].append((copy.group(1) if copy else None, f"{name}[{position}]", x, y))
    close = 0
    close_words = 0
    for group, members in by_group.items():
        for i in range(len(members)):
            for j in range(i + 1, len(members)):
                first, second = members[i], members[j]
                table = isinstance(group, str)
                if not table and (first[0] is None or first[0] == second[0]):
                    continue
                distance = math.dist(first[2:], second[2:])
                if distance < PAIR_DISTANCE_UM:
                    close += 1
                    close_words += table
                    if close <= 20:
                        faults.append(f"{first[1]} and {second[1]} are {distance:.1f} um apart")
    if close > 20:
        faults.append(f"... {close - 20} more pairs closer than {PAIR_DISTANCE_UM} um")

    # strikes: every mapped register within the radius of a random centre, flipped together
    rng = random.Random(args.seed)
    strikes = []
    for _ in range(args.count if mapped else 0):
        _, cx, cy = rng.choice(mapped)
        hit = [(targets[name]["index"], position) for (name, position), x, y in mapped
               if math.dist((x, y), (cx, cy)) <= args.radius]
        strikes.append(hit)
    with open(args.out, "w") as out:
        json.dump({"radius_um": args.radius, "strikes": strikes}, out)

    print(f"{len(cells)} sequential cells, {spares} of them spares, {len(mapped)} mapped, {len(strikes)} strikes of radius {args.radius} um, "
          f"{sum(len(s) for s in strikes) / max(1, len(strikes)):.1f} registers a strike")
    for line in faults[:40]:
        print(line)
    if faults:
        print(f"UPSET STRIKES FAIL: {len(unmapped)} unmapped cells, {close - close_words} pairs of copies and "
              f"{close_words} pairs of bits in one table word closer than {PAIR_DISTANCE_UM} um")
        return 1
    print("UPSET STRIKES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
