#!/usr/bin/env python3
"""Metal and via layers whose shapes an ECO changed, from the base and variant DEF."""

import argparse
import collections
import re
import sys


def read_lef(path):
    """Layer names in order, and the layers of each via."""
    layers = []
    vias = {}
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and len(words) == 2 and via is None:
                layers.append(words[1])
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif keyword == "LAYER" and via is not None:
                vias[via].add(words[1].rstrip(";"))
            elif keyword == "END" and via is not None and len(words) == 2 and words[1] == via:
                via = None
    return layers, vias


def statements(text, section):
    """Statements '- NAME ... ;' of a DEF section, as name and words."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return {}
    found = {}
    for body in re.split(r"^\s*-\s+", match.group(1), flags=re.M)[1:]:
        words = body.replace(";", " ; ").split()
        found[words[0]] = words[1:]
    return found


def def_vias(text, layers):
    """Layers of the vias that the DEF defines itself."""
    vias = {}
    for name, words in statements(text, "VIAS").items():
        vias[name] = {word for word in words if word in layers}
    return vias


WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SHAPES = {"RECT", "POLYGON", "VIA"}
INSIDE = {"SHAPE", "MASK", "STYLE"}


def route_elements(words):
    """Each wire, via or patch of a net as its words, from ROUTED or NEW to the next one."""
    elements = []
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in INSIDE and current is not None:
                current.extend(words[index:index + 3])
                index += 3
                continue
            current = [] if keyword in WIRING else [keyword] if keyword in SHAPES else None
            if current is not None:
                elements.append(current)
            index += 2
            continue
        if word == "NEW":
            current = []
            elements.append(current)
        elif word == ";":
            current = None
        elif current is not None:
            current.append(word)
        index += 1
    return [" ".join(element) for element in elements if element]


PLAIN = {"(", ")", "*", "RECT", "VIRTUAL", "TAPER", "POLYGON", "VIA", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NAMED = {"TAPERRULE", "SHAPE", "MASK", "STYLE", "+"}


def layer_shapes(words, layers, vias):
    """Elements of one net by layer; a via counts on each layer of its definition."""
    shapes = collections.defaultdict(collections.Counter)
    for element in route_elements(words):
        touched = set()
        element_words = element.split()
        for index, word in enumerate(element_words):
            if word in layers:
                touched.add(word)
            elif word in vias:
                touched |= vias[word]
            elif not (word in PLAIN or word in NAMED or re.fullmatch(r"-?\d+", word)
                      or (index > 0 and element_words[index - 1] in NAMED)):
                sys.exit(f"ECO layers: '{word}' in a route is neither a layer nor a known via")
        for layer in touched:
            shapes[layer][element] += 1
    return shapes


def pin_shapes(words, layers):
    shapes = collections.defaultdict(collections.Counter)
    element = " ".join(words)
    for layer in {word for word in words if word in layers}:
        shapes[layer][element] += 1
    return shapes


def placements(text):
    """Every component's master, status, place and orientation, whatever its name."""
    found = collections.Counter()
    for words in statements(text, "COMPONENTS").values():
        place = next((index for index, word in enumerate(words)
                      if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), len(words))
        found[" ".join([words[0]] + words[place:place + 6])] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--base", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--renames", required=True, help="renames.txt of the ECO")
    parser.add_argument("--rerouted", required=True, help="rerouted.txt of the ECO")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layers, vias = read_lef(arguments.lef)
    layer_set = set(layers)
    renamed = {}
    with open(arguments.renames) as renames:
        for line in renames:
            words = line.split()
            if len(words) == 3 and words[0] == "net":
                renamed[words[1]] = words[2]
    with open(arguments.rerouted) as rerouted:
        new_pins = {line.split()[0] for line in rerouted if line.strip() and not line.startswith("#")}

    designs = []
    for path in (arguments.base, arguments.variant):
        with open(path) as handle:
            text = handle.read()
        via_layers = dict(vias)
        via_layers.update(def_vias(text, layer_set))
        sections = {}
        for section in ("NETS", "SPECIALNETS"):
            sections[section] = {name: layer_shapes(words, layer_set, via_layers)
                                 for name, words in statements(text, section).items()}
        sections["PINS"] = {name: pin_shapes(words, layer_set) for name, words in statements(text, "PINS").items()}
        sections["COMPONENTS"] = placements(text)
        if not sections["NETS"] or not sections["COMPONENTS"]:
            sys.exit(f"ECO layers: no routed nets or no components in {path}")
        designs.append(sections)
    base, variant = designs

    # Base layers, by master and place alone, since renames change no mask
    if base["COMPONENTS"] != variant["COMPONENTS"]:
        moved = (base["COMPONENTS"] - variant["COMPONENTS"]) + (variant["COMPONENTS"] - base["COMPONENTS"])
        for entry in list(moved)[:10]:
            print(f"ECO base layers: {entry}")
        sys.exit(f"ECO base layers differ from the base DEF in {sum(moved.values())} placements")

    # Masks: every shape of a layer, whichever net it belongs to
    changed_layers = []
    for layer in layers:
        shapes = []
        for design in (base, variant):
            total = collections.Counter()
            for section in ("NETS", "SPECIALNETS", "PINS"):
                for net in design[section].values():
                    total.update(net.get(layer, {}))
            shapes.append(total)
        if shapes[0] != shapes[1]:
            changed_layers.append(layer)

    # Nets, with the ECO's renames
    changed = collections.defaultdict(set)
    for section in ("NETS", "SPECIALNETS", "PINS"):
        names = {renamed.get(name, name) if section == "NETS" else name: name for name in base[section]}
        for name in set(names) | set(variant[section]):
            old = base[section].get(names.get(name), {})
            new = variant[section].get(name, {})
            for layer in set(old) | set(new):
                if old.get(layer, collections.Counter()) != new.get(layer, collections.Counter()):
                    changed[section].add(name)

    # The highest changed layer, and the nets whose new wires reach it
    top = changed_layers[-1] if changed_layers else None
    top_nets = []
    if top is not None:
        names = {renamed.get(name, name): name for name in base["NETS"]}
        for name, new in variant["NETS"].items():
            old = base["NETS"].get(names.get(name), {})
            if new.get(top) and new.get(top) != old.get(top, collections.Counter()):
                top_nets.append(name)
        top_nets.sort()

    nets_changed = changed["NETS"]
    special = sorted(changed["SPECIALNETS"])
    pins = sorted(changed["PINS"])
    beside = sorted(nets_changed - new_pins)
    with open(arguments.out, "w") as out:
        out.write("# Layers whose shapes differ between the base and the ECO variant, "
                  "written by flow/eco/changed_layers.py\n")
        for layer in changed_layers:
            out.write(f"layer {layer}\n")
        for name in sorted(nets_changed):
            out.write(f"net {name}{'' if name in new_pins else ' moved'}\n")
        for name in special:
            out.write(f"special {name}\n")
        for name in pins:
            out.write(f"pin {name}\n")
        for name in top_nets:
            out.write(f"top {top} {name}\n")
    print(f"ECO layers changed: {len(changed_layers)} ({' '.join(changed_layers) or 'none'})")
    print(f"ECO nets whose wires changed: {len(nets_changed)}, of which {len(beside)} without new pins;"
          f" special nets {len(special)}, pins {len(pins)}")
    if top is not None:
        shown = ", ".join(top_nets[:8]) + (", ..." if len(top_nets) > 8 else "")
        print(f"ECO highest layer changed: {top}, by the new wires of {len(top_nets)} nets"
              f"{': ' + shown if top_nets else ' (none: only special nets or pins)'}")

if __name__ == "__main__":
    main()
