#!/usr/bin/env python3
"""Worst setup and hold path of each class, from the timing tables of a sign-off run."""

import argparse
import os
import re
import sys

CLASSES = [
    ("stall to clock-gate enable", lambda start, end: re.search(r"/(ENA|GATE)$", end)),
    ("port input or output", lambda start, end: "/" not in start or "/" not in end),
    ("scan", lambda start, end: re.search(r"/(SI|SE|SCE|SCD)$", end)),
    ("header banks and lanes", lambda start, end: "u_event_header." in end or "u_event_header." in start
     and re.search(r"u_window_lane\.|u_column_history\.", end)),
    ("lane adder", lambda start, end: re.search(r"u_window_lane\.stage1_|u_column_history\.", end)),
    ("weight multiply", lambda start, end: "u_window_lane." in end),
    ("column reduction", lambda start, end: "u_column_reduce." in end),
    ("projection", lambda start, end: "u_projection." in end),
    ("control and configuration", lambda start, end: True),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name


def worst_paths(table, kind):
    worst = {}
    with open(table) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in (kind, f"output {kind}"):
                continue
            slack, end, start = float(fields[4]), fields[5], fields[6]
            name = classify(start, end)
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, start, end)
    if not worst:
        raise RuntimeError(f"{table} holds no {kind} slack")
    return worst


# Places of the paths' pins, where the table's writer gave them
def pin_places(table):
    path = os.path.join(os.path.dirname(table), "places.tsv")
    places = {}
    if os.path.exists(path):
        with open(path) as lines:
            for line in lines:
                pin, x, y = line.rstrip("\n").split("\t")
                places[pin] = (float(x), float(y))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder, e.g. build/signoff/met_asap7")
    parser.add_argument("--slow", required=True, help="the slow corner's name")
    parser.add_argument("--fast", required=True, help="the fast corner's name")
    arguments = parser.parse_args()
    for mode, corner, kind in (("func", arguments.slow, "setup"), ("func", arguments.fast, "hold"),
                               ("shift", arguments.slow, "setup"), ("shift", arguments.fast, "hold")):
        table = os.path.join(arguments.run, "timing", mode, corner, "sta.tsv")
        print(f"{mode} {kind} at {corner}")
        worst = worst_paths(table, kind)
        places = pin_places(table)
        for name, _ in CLASSES:
            if name in worst:
                slack, start, end = worst[name]
                reach = ""
                if start in places and end in places:
                    (x0, y0), (x1, y1) = places[start], places[end]
                    reach = f"  {abs(x1 - x0) + abs(y1 - y0):5.1f} um apart"
                print(f"  {name:27s} {slack:8.4f} ns{reach}  {start} -> {end}")
            else:
                print(f"  {name:27s} no path")


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError, IndexError, ValueError) as error:
        sys.exit(f"path_classes: {error}")
