#!/usr/bin/env python3
# Deliberate test bug: ties the enable pin of one clock gate high in a final
# netlist, so that its bank loads at every capture edge. The net that drove
# the pin keeps its driver.

import re
import sys

LEVEL, GATE = sys.argv[1], sys.argv[2]
NETLIST = f"build/{LEVEL}/final/final.v"
CELL = GATE + ".u_cell"

STATEMENT = re.compile(r"^ *(sg13g2_\w+) +(\\\S+|\w+) *\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")

text = open(NETLIST).read()
found = next((match for match in STATEMENT.finditer(text) if match.group(2).lstrip("\\") == CELL), None)
if found is None:
    sys.exit(f"{NETLIST}: no instance {CELL}")
pins = {pin: net.strip() for pin, net in CONNECTION.findall(found.group(3))}
if found.group(1) != "sg13g2_slgcp_1" or "GATE" not in pins:
    sys.exit(f"{NETLIST}: {CELL} is a {found.group(1)}, not a clock gate")
if pins["GATE"].startswith("1'b"):
    sys.exit(f"{NETLIST}: the enable of {CELL} is already the constant {pins['GATE']}")

statement = found.group(0)
stuck = statement.replace(f".GATE({pins['GATE']})", ".GATE(1'b1)", 1)
with open(NETLIST, "w") as stream:
    stream.write(text[:found.start()] + stuck + text[found.end():])
print(f"{NETLIST}: {CELL} takes its enable from 1'b1 instead of {pins['GATE']}")
