#!/usr/bin/env python3
"""Adds the saturated-tower term of stage 2 to every window lane of a synthesized ASAP7 netlist."""

# The derivative keeps the product's netlist, whose lanes are mapped with their full adders, and
# adds the one change of release 1.3 as ordinary cells: a lane's stage 2 takes the hard weight
# when all ten bits of its stage 1 tower are set. Stage 1 registers drive only their inverted
# output, so the gates work on complements: five NOR2 give the pairs of set bits, a NAND3 and a
# NAND2 combine them, and an OA21 gives NOT (hard OR saturated), which replaces the hard
# register's output at every one of its loads.

import argparse
import re
import sys

LANES = 8
ENERGY_BITS = 10
CELLS = {
    "nor2": "NOR2x1_ASAP7_75t_R",
    "nand3": "NAND3x1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "oa21": "OA21x2_ASAP7_75t_R",
}

INSTANCE = re.compile(r"^  (\w+) (\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def fail(text):
    print(f"saturation gates: {text}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the product")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.base) as netlist:
        text = netlist.read()
    if text.count("endmodule") != 1:
        fail(f"{arguments.base} does not hold exactly one module")

    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            loads.setdefault(net.strip(), []).append((name, pin))

    def register_output(lane, register):
        name = escaped(f"g_lane[{lane}].u_window_lane.{register}$_DFF_P_").strip()
        if name not in instances:
            fail(f"lane {lane} has no register {register}")
        cell, pins, _ = instances[name]
        if "QN" not in pins or "Q" in pins:
            fail(f"register {register} of lane {lane} ({cell}) has no inverted output alone")
        return name, pins["QN"]

    moves = {}
    wires = []
    added = []
    for lane in range(LANES):
        prefix = f"g_lane[{lane}].u_window_lane.saturated"
        energy_n = [register_output(lane, f"stage1_energy[{bit}]")[1] for bit in range(ENERGY_BITS)]
        hard_register, hard_n = register_output(lane, "stage1_hard")

        def net(label):
            name = escaped(f"{prefix}_{label}")
            wires.append(name)
            return name

        pairs = []
        for pair in range(ENERGY_BITS // 2):
            output = net(f"pair{pair}")
            added.append((CELLS["nor2"], f"{prefix}_pair{pair}_gate",
                          {"A": energy_n[2 * pair], "B": energy_n[2 * pair + 1], "Y": output}))
            pairs.append(output)
        low_n = net("low_n")
        added.append((CELLS["nand3"], f"{prefix}_low_gate", {"A": pairs[0], "B": pairs[1], "C": pairs[2], "Y": low_n}))
        high_n = net("high_n")
        added.append((CELLS["nand2"], f"{prefix}_high_gate", {"A": pairs[3], "B": pairs[4], "Y": high_n}))
        class_n = net("class_n")
        added.append((CELLS["oa21"], f"{prefix}_class_gate", {"A1": low_n, "A2": high_n, "B": hard_n, "Y": class_n}))

        # every load of the hard register moves to the class
        hard_loads = [load for load in loads.get(hard_n.strip(), []) if load[0] != hard_register]
        if not hard_loads:
            fail(f"the hard register of lane {lane} drives nothing")
        for name, pin in hard_loads:
            moves.setdefault(name, {})[pin] = class_n

    # Rewrite the moved loads, then declare the new nets and cells before the module's end
    pieces = []
    last = 0
    for name in sorted(moves, key=lambda name: instances[name][2].start()):
        cell, pins, match = instances[name]
        body = match.group(3)
        for pin, new_net in moves[name].items():
            body, count = re.subn(r"\.%s\(\s*(\\\S+ |[^()\s]+)\s*\)" % pin, lambda _: f".{pin}({new_net})", body)
            if count != 1:
                fail(f"pin {pin} of {name} found {count} times")
        pieces.append(text[last:match.start(3)])
        pieces.append(body)
        last = match.end(3)
    pieces.append(text[last:])
    text = "".join(pieces)

    lines = [f"  wire {wire};\n" for wire in wires]
    for cell, name, pins in added:
        connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {cell} {escaped(name)} (\n{connections}\n  );\n")
    text = text.replace("endmodule", "".join(lines) + "endmodule")

    with open(arguments.out, "w") as netlist:
        netlist.write(text)
    moved = sum(len(pins) for pins in moves.values())
    print(f"Saturation gates: {len(added)} cells in {LANES} lanes, {moved} loads of the hard registers moved")


if __name__ == "__main__":
    main()
