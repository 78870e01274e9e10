"""Gives the wire into one register's clock pin a resistance of its own in a SPEF, in place."""

import re
import sys

spef_path, instance, pin, ohms = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

with open(spef_path) as spef:
    lines = spef.read().split("\n")

# the instance's index in the name map, or its plain name
escaped = re.sub(r"([.$\[\]])", r"\\\1", instance)
index = next((line.split()[0] for line in lines if line.split()[1:] == [escaped]), escaped)
node = f"{index}:{pin}"

# resistors that end on the pin, in the net that the pin belongs to
changed = 0
in_net = section = None
for number, line in enumerate(lines):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "*D_NET":
        in_net, section = False, None
    elif fields[0] == "*I" and fields[1] == node:
        in_net = True
    elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
        section = fields[0]
    elif in_net and section == "*RES" and len(fields) == 4 and node in fields[1:3]:
        lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {ohms:g}"
        changed += 1

if not changed:
    sys.exit(f"slow_clock_pin: no resistor ends on {instance}/{pin} in {spef_path}")
with open(spef_path, "w") as spef:
    spef.write("\n".join(lines))
print(f"{instance}/{pin}: {changed} resistor(s) set to {ohms:g} ohm")
