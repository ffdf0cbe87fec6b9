#!/usr/bin/env python3
# Deliberate test bug: swaps the places of two signal pins in the placed DEF
# of a top, so that both stay on their edge and out of their order.

import re
import sys

LEVEL, FIRST, SECOND = sys.argv[1], sys.argv[2], sys.argv[3]
DEF = f"build/{LEVEL}/placed.def"
PLACE = re.compile(r"\+ LAYER .*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", re.S)

text = open(DEF).read()
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
if section is None:
    sys.exit(f"{DEF}: no pin section")
entries = {}
for found in re.finditer(r"^ *- (\S+) .*?;\n", section.group(1), re.S | re.M):
    entries[found.group(1)] = (section.start(1) + found.start(), section.start(1) + found.end())
places = []
for name in (FIRST, SECOND):
    if name not in entries:
        sys.exit(f"{DEF}: no pin {name}")
    start, end = entries[name]
    place = list(PLACE.finditer(text, start, end))
    if len(place) != 1:
        sys.exit(f"{DEF}: pin {name} has {len(place)} placed shapes, not one")
    places.append(place[0])

first, second = sorted(places, key=lambda found: found.start())
text = (text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0)
        + text[second.end():])
with open(DEF, "w") as stream:
    stream.write(text)
print(f"{DEF}: {FIRST} and {SECOND} swapped places")
