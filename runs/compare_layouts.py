#!/usr/bin/env python3
"""Compare the final DEF and GDS of every level and ECO between two build folders."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

LAYOUTS = [
    "met_asap7/final",
    "met_ihp/final",
    "met_asap7_wide/final",
    "met_asap7_1120/final",
    "met_ihp_seu/final",
    "met_asap7/eco/asap7_rehearsal",
    "met_ihp/eco/ihp_rehearsal",
    "met_asap7_wide/eco/wide_rehearsal",
]

# GDS records that carry the time of writing: BGNLIB and BGNSTR
TIMESTAMPED = {0x0102, 0x0502}


def gds_digest(path):
    """SHA-256 of a GDS stream with the write times of the library and its cells left out."""
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if kind in TIMESTAMPED:
            digest.update(data[offset:offset + 4])
        else:
            digest.update(data[offset:offset + length])
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path, help="a build folder")
    parser.add_argument("second", type=Path, help="another build folder")
    parser.add_argument("--layout", action="append", help="a layout folder below build/, default all")
    arguments = parser.parse_args()

    differ = 0
    for layout in arguments.layout or LAYOUTS:
        for view, digest in (("def", file_digest), ("gds", gds_digest)):
            name = f"{layout}/bruchsal_met.{view}"
            paths = [arguments.first / name, arguments.second / name]
            missing = [str(path) for path in paths if not path.is_file()]
            if missing:
                print(f"missing  {name}: {', '.join(missing)}")
                differ += 1
                continue
            try:
                sums = [digest(path) for path in paths]
            except ValueError as error:
                print(f"unread   {name}: {error}")
                differ += 1
                continue
            state = "equal" if sums[0] == sums[1] else "differ"
            if state == "differ":
                differ += 1
            print(f"{state:8s} {name} {sums[0][:12]} {sums[1][:12]}")

    if differ:
        print(f"LAYOUTS DIFFER: {differ} files differ, are missing or cannot be read")
        return 1
    print("LAYOUTS EQUAL: every DEF, and every GDS but its write times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
