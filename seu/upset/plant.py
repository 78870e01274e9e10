#!/usr/bin/env python3
"""Copies the RTL into a folder with one surviving mutant of the sign-off planted, for the upset bench's demonstration."""

import argparse
import os
import re
import sys

# Each mutant: file name, the text to find (a regular expression that must match exactly once)
# and its replacement. A module that serves every group is copied under a new name, so that the
# change reaches one instance alone.
MUTANTS = {
    # bit 6 of the write-back vote's copies 0 and 2 term stuck at 0
    "writeback_vote": [
        ("majority_vote.sv", r"\A([\s\S]*)\Z",
         lambda match: match[1] + "\n" + match[1].replace("module majority_vote", "module majority_vote_planted")
         .replace("(copies[0] & copies[2])", "(copies[0] & copies[2] & ~(WIDTH'(1) << 6))")),
        ("triple_register.sv", r"\A([\s\S]*)\Z",
         lambda match: match[1] + "\n" + match[1].replace("module triple_register", "module triple_register_planted")
         .replace("majority_vote #(", "majority_vote_planted #(")),
        ("config_store.sv", r"triple_register(\s*#\((?:(?!\)\s*u_\w+\s*\()[\s\S])*\)\s*u_writeback\s*\()",
         lambda match: "triple_register_planted" + match[1]),
    ],
    # copy 1 of the mask not opened by a flip request
    "mask_flip_gate": [
        ("config_store.sv", r"assign load = mask_write \| mask_differ \| copy_flip\[k\];",
         lambda match: "assign load = mask_write | mask_differ | (copy_flip[k] & (k != 1));"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    texts = {path: open(path).read() for path in args.files}
    for name, pattern, replacement in MUTANTS[args.mutant]:
        paths = [path for path in args.files if os.path.basename(path) == name]
        if len(paths) != 1:
            sys.exit(f"PLANT FAIL: {len(paths)} files named {name}")
        found = re.findall(pattern, texts[paths[0]])
        if len(found) != 1:
            sys.exit(f"PLANT FAIL: {name} holds {len(found)} matches of {pattern}, not one")
        changed = re.sub(pattern, replacement, texts[paths[0]])
        if changed == texts[paths[0]]:
            sys.exit(f"PLANT FAIL: {name} is unchanged")
        texts[paths[0]] = changed

    copies = []
    for path in args.files:
        copy = os.path.join(args.out, path.replace("/", "_"))
        with open(copy, "w") as out:
            out.write(texts[path])
        copies.append(copy)
    print(" ".join(copies))


if __name__ == "__main__":
    main()
