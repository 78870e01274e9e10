"""Writes a copy of a DEF in which copy 1 of the first protected bit abuts copy 0, in its row.

Usage: bad_separation.py IN.def OUT.def LEF...
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from separation import read_lef_sizes  # noqa: E402

COPY_BIT = re.compile(r"^(\s*-\s+)(\S+\.g_(?:\w+_)?replica\\\[)([01])(\\\]\.bits\S*)(\s+)(\S+)(\s+\+\s+\w+\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s+)(\S+)")


def main(source, target, lefs):
    widths = {master: size[0] for master, size in read_lef_sizes(lefs).items()}
    with open(source) as def_file:
        lines = def_file.readlines()
    dbu = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", "".join(lines), re.M).group(1))

    # copy 0 of the first bit that has one, and the line of its copy 1
    first = {}
    for index, line in enumerate(lines):
        match = COPY_BIT.match(line)
        if match:
            key = match.group(2) + "|" + match.group(4)
            first.setdefault(key, {})[match.group(3)] = (index, match)
            if len(first[key]) == 2:
                break
    else:
        sys.exit(f"{source}: no protected bit with copies 0 and 1")
    (_, zero), (line_index, one) = first[key]["0"], first[key]["1"]

    x = int(zero.group(8)) + round(widths[zero.group(6)] * dbu)
    moved = (one.group(1) + one.group(2) + one.group(3) + one.group(4) + one.group(5) + one.group(6)
             + one.group(7) + str(x) + one.group(9) + zero.group(10) + one.group(11) + zero.group(12))
    lines[line_index] = moved + lines[line_index][one.end():]
    with open(target, "w") as def_file:
        def_file.writelines(lines)
    name = (one.group(2) + one.group(3) + one.group(4)).replace("\\", "")
    print(f"bad_separation: {name} moved to ({x / dbu:.3f}, {int(zero.group(10)) / dbu:.3f}), beside copy 0")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
