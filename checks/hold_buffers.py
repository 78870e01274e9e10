#!/usr/bin/env python3
"""Hold buffers of a final layout by the path they repair, against a bar on those of the scan links."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "runs"))
import power_breakdown as layout  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--clock", default="clk", help="the clock port")
    parser.add_argument("--scan-max", type=int, required=True,
                        help="most hold buffers allowed on scan links, across and within gate branches")
    arguments = parser.parse_args()

    try:
        macros = layout.read_lefs(arguments.lef)
        components, ports, nets = layout.read_def(arguments.def_file)
        design = layout.Design(components, ports, nets, macros)
        _, _, gate_of_register, _, _ = layout.trace_clock(design, arguments.clock)
        counts = collections.Counter()
        for name in design.role:
            if layout.HOLD_NAME.match(name):
                if len(design.input_pins(name)) != 1 or len(design.output_nets(name)) != 1:
                    raise layout.InputError(f"{name} is named as a hold buffer but is not a one-input buffer")
                kind, _, _ = layout.classify_hold(design, name, gate_of_register)
                counts[kind] += 1
    except layout.InputError as error:
        print(f"HOLD BUFFERS FAIL: {error}")
        return 1

    for kind, text in layout.HOLD_CLASSES:
        print(f"{text:40s} {counts[kind]:6d}")
    scan = counts["scan_across"] + counts["scan_within"]
    total = sum(counts.values())
    print(f"{'total':40s} {total:6d}")
    if scan > arguments.scan_max:
        print(f"HOLD BUFFERS FAIL: {scan} on scan links, more than {arguments.scan_max}")
        return 1
    print(f"HOLD BUFFERS PASS: {scan} on scan links, at most {arguments.scan_max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
