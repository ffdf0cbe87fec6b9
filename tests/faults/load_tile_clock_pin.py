#!/usr/bin/env python3
# Deliberate test bug: loads the slow-corner clock wire of one tile in the
# SPEF of a top (bicske_dds unless named), so that its clock pin, and its
# neighbour's on the same branch, come later than the other two.

import re
import sys

TILE, EXTRA_PF = sys.argv[1], float(sys.argv[2])
LEVEL = sys.argv[3] if len(sys.argv) > 3 else "bicske_dds"
NETLIST = f"build/{LEVEL}/final/final.v"
SPEF = f"build/{LEVEL}/final/final_slow.spef"

# The tile's clock net
netlist = open(NETLIST).read()
start = netlist.find(f"dds_tile {TILE} (")
if start < 0:
    sys.exit(f"no tile {TILE} in {NETLIST}")
end = netlist.find(");", start)
match = re.search(r"\.clk\(([^)]*)\)", netlist[start:end])
if not match:
    sys.exit(f"no clock pin on {TILE}")
net = match.group(1).strip()

# Its parasitics, found through the name map
text = open(SPEF).read()
index = re.search(r"^(\*\d+) " + re.escape(net.lstrip("\\")) + r"$", text, re.M)
if not index:
    sys.exit(f"net {net} is not in the name map of {SPEF}")
scale = float(re.search(r"^\*C_UNIT ([\d.]+) PF$", text, re.M).group(1))
header = re.search(r"^\*D_NET " + re.escape(index.group(1)) + r" ([\d.eE+-]+)$", text, re.M)
if not header:
    sys.exit(f"no *D_NET {index.group(1)} in {SPEF}")
cap = re.compile(r"^(\d+) (\S+) ([\d.eE+-]+)$", re.M)
first = cap.search(text, header.end())
if not first:
    sys.exit(f"no grounded capacitance on {net}")
extra = EXTRA_PF / scale
text = (text[:header.start(1)] + f"{float(header.group(1)) + extra:g}" + text[header.end(1):first.start(3)]
        + f"{float(first.group(3)) + extra:g}" + text[first.end(3):])
open(SPEF, "w").write(text)
print(f"{SPEF}: {EXTRA_PF} pF more on {net}, the clock of {TILE}")
