#!/usr/bin/env python3
# Deliberate test bug: loads the fast-corner clock wire of one chain flop with
# 3 pF, so that its clock arrives late and the chain shifts wrong bits.

import re
import sys

LEVEL, CHAIN, POSITION = sys.argv[1], sys.argv[2], int(sys.argv[3])
CHAINS = f"build/{LEVEL}/scan/chains.txt"
NETLIST = f"build/{LEVEL}/final/final.v"
SPEF = f"build/{LEVEL}/final/final_fast.spef"
EXTRA_PF = 3.0

# Flop and its clock net
flops = [line.split(maxsplit=1)[1].strip() for line in open(CHAINS) if line.split()[0] == CHAIN]
flop = flops[POSITION]
netlist = open(NETLIST).read()
name = flop if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", flop) else "\\" + flop + " "
start = netlist.find(name + " (")
if start < 0:
    sys.exit(f"no instance {flop} in {NETLIST}")
match = re.search(r"\.CLK\(([^)]*)\)", netlist[start:start + 2000])
if not match:
    sys.exit(f"no clock pin on {flop}")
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
print(f"{SPEF}: {EXTRA_PF} pF more on {net}, the clock of {flop}")
