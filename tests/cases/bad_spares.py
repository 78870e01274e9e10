#!/usr/bin/env python3
"""Copy of a DEF with its spare cells broken in one way: moved, ninth_tie_load, loaded_output or dropped_cluster."""

import re
import sys

CONNECTION = r"\(\s+{}\s+{}\s+\)"


def sections(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not found:
        sys.exit(f"bad_spares: no {name} section")
    return found


def statements(body):
    # One statement a '- ' line and those that follow it
    parts = []
    for line in body.splitlines(keepends=True):
        if line.lstrip().startswith("- ") or not parts:
            parts.append(line)
        else:
            parts[-1] += line
    return parts


def replace_section(text, name, parts):
    found = sections(text, name)
    return text[:found.start()] + f"{name} {len(parts)} ;\n" + "".join(parts) + f"END {name}\n" + text[found.end():]


def statement_name(part):
    return part.split()[1].replace("\\", "")


def connections(part):
    head = part.split(" + ")[0]
    return re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", head)


def move(text, cluster):
    step = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M).group(1))
    parts = statements(sections(text, "COMPONENTS").group(2))
    for index, part in enumerate(parts):
        if statement_name(part) == f"spare_{cluster}_nand2_0":
            found = re.search(r"\( (-?\d+) (-?\d+) \)", part)
            parts[index] = part[:found.start(1)] + str(int(found.group(1)) + step) + part[found.end(1):]
            print(f"spare_{cluster}_nand2_0 moved by one site ({step} database units)")
            return replace_section(text, "COMPONENTS", parts)
    sys.exit(f"bad_spares: no spare_{cluster}_nand2_0")


def ninth_tie_load(text, cluster):
    parts = statements(sections(text, "NETS").group(2))
    ties = {index: connections(part) for index, part in enumerate(parts)
            if re.fullmatch(rf"spare_{cluster}_tielo_\d+_out", statement_name(part))}
    if len(ties) < 2:
        sys.exit(f"bad_spares: cluster {cluster} has fewer than two tie-low nets")
    target = max(ties, key=lambda index: len(ties[index]) - 1)
    source = next(index for index in ties if index != target)
    needed = 9 - (len(ties[target]) - 1)
    moved = [(owner, pin) for owner, pin in ties[source] if not owner.startswith(f"spare_{cluster}_tielo")][:needed]
    for owner, pin in moved:
        parts[source] = re.sub(CONNECTION.format(re.escape(owner), re.escape(pin)), "", parts[source], count=1)
    name = parts[target].split()[1]
    additions = " ".join(f"( {owner} {pin} )" for owner, pin in moved)
    parts[target] = parts[target].replace(f"- {name} ", f"- {name} {additions} ", 1)
    print(f"{len(moved)} loads moved from {statement_name(parts[source])} to {name}, which now has 9")
    return replace_section(text, "NETS", parts)


def loaded_output(text, cluster):
    # The inverter's output drives the buffer's input, which leaves its tie net.
    parts = statements(sections(text, "NETS").group(2))
    load = (f"spare_{cluster}_buf_0", "A")
    for index, part in enumerate(parts):
        if load in connections(part):
            parts[index] = re.sub(CONNECTION.format(*map(re.escape, load)), "", part, count=1)
            break
    else:
        sys.exit(f"bad_spares: spare_{cluster}_buf_0/A is on no net")
    parts.append(f"    - spare_{cluster}_inv_0_out ( spare_{cluster}_inv_0 Y ) ( {load[0]} {load[1]} )"
                 " + USE SIGNAL ;\n")
    print(f"spare_{cluster}_inv_0/Y drives {load[0]}/{load[1]}")
    return replace_section(text, "NETS", parts)


def dropped_cluster(text, cluster):
    prefix = f"spare_{cluster}_"
    parts = statements(sections(text, "COMPONENTS").group(2))
    kept = [part for part in parts if not statement_name(part).startswith(prefix)]
    if len(kept) == len(parts):
        sys.exit(f"bad_spares: cluster {cluster} has no cells")
    print(f"{len(parts) - len(kept)} cells of cluster {cluster} deleted")
    text = replace_section(text, "COMPONENTS", kept)

    # Nets of the cluster alone go, and its pins leave the nets that it shares.
    nets = statements(sections(text, "NETS").group(2))
    kept_nets = []
    for part in nets:
        pins = connections(part)
        if pins and all(owner.replace("\\", "").startswith(prefix) for owner, _ in pins):
            continue
        for owner, pin in pins:
            if owner.startswith(prefix):
                part = re.sub(CONNECTION.format(re.escape(owner), re.escape(pin)), "", part, count=1)
        kept_nets.append(part)
    print(f"{len(nets) - len(kept_nets)} nets of cluster {cluster} deleted")
    return replace_section(text, "NETS", kept_nets)


FAULTS = {"moved": move, "ninth_tie_load": ninth_tie_load, "loaded_output": loaded_output,
          "dropped_cluster": dropped_cluster}


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: bad_spares.py {'|'.join(FAULTS)} IN.def OUT.def [CLUSTER]")
    fault, source, target = sys.argv[1:4]
    cluster = sys.argv[4] if len(sys.argv) == 5 else "c00"
    with open(source) as layout:
        text = layout.read()
    text = FAULTS[fault](text, cluster)
    with open(target, "w") as layout:
        layout.write(text)


if __name__ == "__main__":
    main()
