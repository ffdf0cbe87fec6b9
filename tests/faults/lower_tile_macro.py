#!/usr/bin/env python3
# Deliberate test bug: moves tile u_tile1 20 um south of the tile row in the placed DEF of a top (bicske_dds unless named).

import re
import sys

LEVEL = sys.argv[1] if len(sys.argv) > 1 else "bicske_dds"
DEF = f"build/{LEVEL}/placed.def"
TILE = "u_tile1"
DROP = 20000  # database units

text = open(DEF).read()
pattern = re.compile(rf"(- {TILE} dds_tile \+ FIXED \( )(\d+) (\d+)( \))")
found = pattern.search(text)
if not found:
    print(f"{DEF}: no fixed {TILE}")
    sys.exit(1)
y = int(found.group(3)) - DROP
text = text[:found.start()] + f"{found.group(1)}{found.group(2)} {y}{found.group(4)}" + text[found.end():]
with open(DEF, "w") as stream:
    stream.write(text)
print(f"{DEF}: {TILE} moved to y {y / 1000:.2f} um")
