#!/usr/bin/env python3
# Deliberate test bug: swaps the port shapes of two pins in a level's hand-off
# LEF, so that both stay on their edge and out of their order.

import re
import sys

LEVEL, FIRST, SECOND = sys.argv[1], sys.argv[2], sys.argv[3]
FOLDER = sys.argv[4] if len(sys.argv) > 4 else "build/handoff"
LEF = f"{FOLDER}/{LEVEL}/{LEVEL}.lef"
PORT = re.compile(r"^ *PORT\n.*?^ *END\n", re.S | re.M)

text = open(LEF).read()
ports = []
for name in (FIRST, SECOND):
    block = re.search(rf"^ *PIN {re.escape(name)}\n.*?^ *END {re.escape(name)}\n", text, re.S | re.M)
    if block is None:
        sys.exit(f"{LEF}: no pin {name}")
    found = list(PORT.finditer(text, block.start(), block.end()))
    if len(found) != 1:
        sys.exit(f"{LEF}: pin {name} has {len(found)} ports, not one")
    ports.append(found[0])

first, second = sorted(ports, key=lambda found: found.start())
text = (text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0)
        + text[second.end():])
with open(LEF, "w") as stream:
    stream.write(text)
print(f"{LEF}: the ports of {FIRST} and {SECOND} swapped")
