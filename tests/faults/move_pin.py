"""Moves one port of a DEF onto the die's west edge, at the same height, in place."""

import re
import sys

def_path, port = sys.argv[1], sys.argv[2]

with open(def_path) as def_file:
    text = def_file.read()

pattern = re.compile(r"(- " + re.escape(port) + r" \+ NET .*?\+ LAYER \S+ \( (-?\d+) -?\d+ \).*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \w+ ;)",
                     re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"move_pin: no placed port {port} in {def_path}")
text = text[:match.start()] + match.group(1) + str(-int(match.group(2))) + match.group(4) + text[match.end():]

with open(def_path, "w") as def_file:
    def_file.write(text)
print(f"{port}: moved from x = {match.group(3)} to the west edge")
