#!/usr/bin/env python3
"""Lists every register bit and clock-gate latch of the elaborated RTL with its upset class."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

TOP = "bruchsal_met"
GATE_CELL = "sg13g2_slgcp_1"
GATE_INSTANCE = "u_cell"
LATCH_VARIABLE = "latched"
BENCH_ROOT = "met_tb.dut"
REGISTER_CELLS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
                  "$dffsr", "$dffsre")


STATUS_FIELDS = (("address", 7), ("uncorrectable", 1), ("mismatches", 8), ("corrected", 8))
PROBES = ("writeback", "copy_flip", "reset")
COPY = re.compile(r"(.+\.g_(?:\w+_)?replica)\[([0-2])\]\.bits")
TABLE_WORD = re.compile(r"u_config_store\.g_entry\[(\d+)\]\.value")


def read_rules(path):
    """Class rules, the registers of the status word's fields (status FIELD NAME), and the nets
    that the bench watches (probe NAME NET)."""
    rules = []
    status = {}
    probes = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if fields[0] == "status" and len(fields) == 3 and fields[1] in dict(STATUS_FIELDS):
            status[fields[1]] = fields[2]
            continue
        if fields[0] == "probe" and len(fields) == 3 and fields[1] in PROBES:
            probes[fields[1]] = fields[2]
            continue
        if len(fields) != 3 or fields[0] not in "ABC":
            sys.exit(f"{path}:{number}: expected a class, a group and a pattern")
        rules.append((fields[0], fields[1], re.compile(fields[2] + r"$"), number))
    if status and len(status) != len(STATUS_FIELDS):
        sys.exit(f"{path}: give every status field or none")
    if probes and len(probes) != len(PROBES):
        sys.exit(f"{path}: give every probe or none")
    return rules, status, probes


def classify(rules, name):
    for upset_class, group, pattern, number in rules:
        match = pattern.match(name)
        if match:
            return upset_class, group.format(**match.groupdict()), number
    return None


def elaborate(files, work):
    stub = os.path.join(work, "gate_stub.v")
    with open(stub, "w") as out:
        out.write(f"(* blackbox *)\nmodule {GATE_CELL} (input CLK, input GATE, input SCE, output GCLK);\nendmodule\n")
    netlist = os.path.join(work, "elaborated.json")
    script = f"read_verilog {stub}; read_slang {' '.join(files)} --top {TOP}; proc; write_json {netlist}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("UPSET INVENTORY FAIL: the RTL does not elaborate")
    with open(netlist) as source:
        return json.load(source)["modules"][TOP]


def hierarchical(attributes, fallback):
    name = attributes.get("hdlname")
    return ".".join(name.split(" ")) if name else fallback


def collect(module):
    """Registers as {name: [bit positions]} and gate instances, from the flattened module."""
    bit_names = {}
    nets = set()
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        public = hierarchical(net.get("attributes", {}), name)
        nets.add(public)
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append((public, position, len(net["bits"])))

    registers = collections.defaultdict(set)
    widths = {}
    gates = []
    problems = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == GATE_CELL:
            path = hierarchical(cell.get("attributes", {}), cell_name)
            if not path.endswith("." + GATE_INSTANCE):
                problems.append(f"clock gate cell outside the wrapper: {path}")
            gates.append(path[:-len(GATE_INSTANCE) - 1])
        elif kind.startswith("$mem") or "latch" in kind:
            problems.append(f"{kind} {cell_name}: no upset target of this kind")
        elif kind in REGISTER_CELLS or "dff" in kind:
            for bit in cell["connections"]["Q"]:
                names = bit_names.get(bit) if isinstance(bit, int) else None
                if not names:
                    problems.append(f"{cell_name}: a register bit without a name")
                    continue
                # the shortest public name is the variable itself, not a port further down
                name, position, width = sorted(names, key=lambda item: (item[0].count("."), len(item[0])))[0]
                registers[name].add(position)
                widths[name] = width
    return registers, widths, sorted(gates), problems, nets


def sv_flip(path, width, latch):
    target = f"{BENCH_ROOT}.{path}"
    if latch:
        return f"{target}.{LATCH_VARIABLE} = !{target}.{LATCH_VARIABLE};"
    return f"{target} = {target} ^ ({width}'(1) << position);"


def copy_groups(targets):
    """Registers kept in three copies that a flip request inverts, as {group: (width, [names])}."""
    copies = {}
    for target in targets:
        match = COPY.fullmatch(target["name"])
        if target["kind"] == "flop" and match:
            copies.setdefault(match[1], {})[int(match[2])] = target
    return {group: (found[0]["width"], [found[k]["name"] for k in range(3)])
            for group, found in sorted(copies.items()) if len(found) == 3}


def write_probes(out, targets, probes):
    """Nets and generated helpers of the write-back and copy flip checks, only where the RTL has
    them, so the bench compiles on any RTL."""
    if not probes:
        return
    out.write("\n")
    for name, net in sorted(probes.items()):
        out.write(f"`define UPSET_{name.upper()} {BENCH_ROOT}.{net}\n")

    # copy flips
    groups = copy_groups(targets)
    width = sum(group_width for group_width, _ in groups.values())
    out.write(f"\nlocalparam int COPY_BITS = {width};\n\n")
    out.write("function automatic logic [COPY_BITS-1:0] copy_state(input int copy);\n")
    out.write("  case (copy)\n")
    for copy in range(3):
        parts = ", ".join(f"{BENCH_ROOT}.{names[copy]}" for _, names in groups.values())
        out.write(f"    {copy}: return {{{parts}}};\n")
    out.write("    default: return 'x;\n")
    out.write("  endcase\n")
    out.write("endfunction\n\n")
    out.write("function automatic string copy_group(input int position);\n")
    low = width
    for group, (group_width, _) in groups.items():
        low -= group_width
        out.write(f"  if (position >= {low}) return \"{group.removesuffix('.g_replica')}\";\n")
    out.write("  return \"none\";\n")
    out.write("endfunction\n")

    # stored table words, for the end of a run
    words = sorted((int(TABLE_WORD.fullmatch(t["name"])[1]), t["name"]) for t in targets
                   if t["kind"] == "flop" and TABLE_WORD.fullmatch(t["name"]))
    out.write("\ntask automatic dump_table(input int file);\n")
    for entry, name in words:
        out.write(f"  $fdisplay(file, \"TABLE {entry} %h\", {BENCH_ROOT}.{name});\n")
    out.write("endtask\n")


def write_outputs(args, targets, level, status, probes):
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "targets.tsv"), "w") as out:
        out.write("# generated by seu/upset/inventory.py\n")
        out.write("# index kind class group name width positions\n")
        for index, target in enumerate(targets):
            positions = ",".join(str(p) for p in target["positions"])
            out.write(f"{index}\t{target['kind']}\t{target['class']}\t{target['group']}\t{target['name']}\t"
                      f"{target['width']}\t{positions}\n")

    with open(os.path.join(args.out, "upset_flip.svh"), "w") as out:
        out.write("// generated by seu/upset/inventory.py from the elaborated RTL\n")
        out.write("task automatic flip_target(input int index, input int position);\n")
        out.write("  case (index)\n")
        for index, target in enumerate(targets):
            out.write(f"    {index}: {sv_flip(target['name'], target['width'], target['kind'] == 'latch')}\n")
        out.write("    default: $fatal(1, \"no upset target %0d\", index);\n")
        out.write("  endcase\n")
        out.write("endtask\n\n")
        out.write("function automatic logic target_bit(input int index, input int position);\n")
        out.write("  case (index)\n")
        for index, target in enumerate(targets):
            path = f"{BENCH_ROOT}.{target['name']}"
            if target["kind"] == "latch":
                out.write(f"    {index}: return {path}.{LATCH_VARIABLE};\n")
            else:
                out.write(f"    {index}: return 1'({path} >> position);\n")
        out.write("    default: return 1'bx;\n")
        out.write("  endcase\n")
        out.write("endfunction\n\n")
        # The status word as a read of address 74 returns it; all ones where the RTL has none.
        out.write("function automatic logic [23:0] status_word();\n")
        if status:
            parts = ", ".join(f"{width}'({BENCH_ROOT}.{status[field]})" for field, width in STATUS_FIELDS)
            out.write(f"  return {{{parts}}};\n")
        else:
            out.write("  return '1;\n")
        out.write("endfunction\n")
        write_probes(out, targets, probes)
    with open(os.path.join(args.out, "status.txt"), "w") as out:
        out.write("# generated by seu/upset/inventory.py\n")
        for field, _ in STATUS_FIELDS:
            out.write(f"{field} {status.get(field, 'none')}\n")
    with open(os.path.join(args.out, "probes.txt"), "w") as out:
        out.write("# generated by seu/upset/inventory.py\n")
        for name in PROBES:
            out.write(f"{name} {probes.get(name, 'none')}\n")

    totals = collections.OrderedDict()
    for target in targets:
        key = (target["class"], target["group"])
        entry = totals.setdefault(key, [0, 0, 0])
        if target["kind"] == "latch":
            entry[2] += 1
        else:
            entry[0] += 1
            entry[1] += len(target["positions"])
    by_class = collections.Counter()
    latches_by_class = collections.Counter()
    for (upset_class, _), (_, bits, latches) in totals.items():
        by_class[upset_class] += bits
        latches_by_class[upset_class] += latches

    rows = [("Class", "Group", "Registers", "Bits", "Gate latches")]
    for (upset_class, group), (registers, bits, latches) in sorted(totals.items()):
        rows.append((upset_class, group, str(registers), str(bits), str(latches)))
    for upset_class in "ABC":
        rows.append((upset_class, "all", "", str(by_class[upset_class]), str(latches_by_class[upset_class])))
    widths = [max(len(row[i]) for row in rows) for i in range(5)]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. generated by seu/upset/inventory.py from the elaborated RTL of " + level + ", do not edit", "",
             "Upset classes of the registers", "==============================", "",
             f"Every register bit and clock-gate enable latch of the RTL of {level}, by class and group.", "",
             rule, "  ".join(rows[0][i].ljust(widths[i]) for i in range(5)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(row[i].ljust(widths[i]) for i in range(5)).rstrip())
    lines.append(rule)
    lines.append("")
    os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
    with open(args.rst, "w") as out:
        out.write("\n".join(lines))
    return by_class, latches_by_class, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True, help="folder for the target list and the bench's flip task")
    parser.add_argument("--rst", required=True, help="class table")
    parser.add_argument("--level", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rules, status, probes = read_rules(args.rules)
    with tempfile.TemporaryDirectory(dir="/tmp") as work:
        module = elaborate([os.path.abspath(f) for f in args.files], work)
    registers, widths, gates, problems, nets = collect(module)
    absent = [name for name in status.values() if name not in registers]
    if absent:
        print(f"status registers not in this RTL: {', '.join(absent)}")
        status = {}
    absent = [name for name in probes.values() if name not in nets]
    if absent:
        print(f"probes not in this RTL: {', '.join(absent)}")
        probes = {}

    targets = []
    unclassified = []
    for name in sorted(registers):
        found = classify(rules, name)
        if not found:
            unclassified.append(f"register {name}")
            continue
        targets.append({"kind": "flop", "class": found[0], "group": found[1], "name": name,
                        "width": widths[name], "positions": sorted(registers[name])})
    for gate in gates:
        found = classify(rules, gate)
        if not found:
            unclassified.append(f"clock gate {gate}")
            continue
        targets.append({"kind": "latch", "class": found[0], "group": found[1], "name": gate + "." + GATE_INSTANCE,
                        "width": 1, "positions": [0]})

    by_class, latches_by_class, totals = write_outputs(args, targets, args.level, status, probes)
    for upset_class in "ABC":
        print(f"class {upset_class}: {by_class[upset_class]} register bits, {latches_by_class[upset_class]} gate latches, "
              f"{sum(1 for key in totals if key[0] == upset_class)} groups")
    if not status:
        print("no status registers named: the bench cannot count corrections")
    for problem in problems:
        print(f"not a target: {problem}")
    for name in unclassified:
        print(f"unclassified: {name}")
    if problems or unclassified or not targets:
        print(f"UPSET INVENTORY FAIL: {len(unclassified)} unclassified, {len(problems)} other faults")
        return 1
    print(f"UPSET INVENTORY PASS: {len(targets)} targets, {sum(by_class.values())} register bits, "
          f"{sum(latches_by_class.values())} gate latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
