#!/usr/bin/env python3
# Deliberate test bug: ties the test enable of one clock gate low in a final
# netlist, so that its bank shifts only when the gate's own enable is on.

import re
import sys

LEVEL, GATE = sys.argv[1], sys.argv[2]
NETLIST = f"build/{LEVEL}/final/final.v"
SPEF = f"build/{LEVEL}/final/final_fast.spef"
CHAINS = f"build/{LEVEL}/scan/chains.txt"
CELL = GATE + ".u_cell"

STATEMENT = re.compile(r"^ *(sg13g2_\w+) +(\\\S+|\w+) *\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFER = re.compile(r"sg13g2_buf_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")

# Gate cell and the loads of every net
text = open(NETLIST).read()
loads = {}
gate = None
for found in STATEMENT.finditer(text):
    cell, name = found.group(1), found.group(2).lstrip("\\")
    pins = {pin: net.strip() for pin, net in CONNECTION.findall(found.group(3))}
    if name == CELL:
        gate = (cell, pins, found)
    for pin in ("A", "CLK"):
        if pin in pins:
            loads.setdefault(pins[pin], []).append((cell, name, pin, pins))
if gate is None:
    sys.exit(f"{NETLIST}: no instance {CELL}")
cell, pins, found = gate
if cell != "sg13g2_slgcp_1" or "SCE" not in pins or "GCLK" not in pins:
    sys.exit(f"{NETLIST}: {CELL} is a {cell}, not a gate with a test enable")

# Flops below the gate, through the buffers of its subtree
bank = []
nets = [pins["GCLK"]]
while nets:
    for load_cell, load_name, pin, load_pins in loads.get(nets.pop(), []):
        if BUFFER.match(load_cell) and pin == "A":
            nets.append(load_pins["X"])
        elif SCAN_FLOP.match(load_cell) and pin == "CLK":
            bank.append(load_name)
members = {}
for line in open(CHAINS):
    fields = line.split()
    if len(fields) == 2:
        members[fields[1]] = int(fields[0])
chains = sorted({members[flop] for flop in bank if flop in members})
if not chains:
    sys.exit(f"{CHAINS}: none of the {len(bank)} flops below {GATE} is on a chain")

# Test enable tied low
statement = found.group(0)
held = statement.replace(f".SCE({pins['SCE']})", ".SCE(1'b0)", 1)
if held == statement:
    sys.exit(f"{NETLIST}: no test enable pin found on {CELL}")
with open(NETLIST, "w") as stream:
    stream.write(text[:found.start()] + held + text[found.end():])
print(f"{NETLIST}: {CELL} takes its test enable from 1'b0 instead of {pins['SCE']}; "
      f"{len(bank)} flops below it, on chain{'s' if len(chains) > 1 else ''} {', '.join(map(str, chains))}")

# The pin leaves its net in the parasitics that the timed shift reads too.
# The router may have run the net through the pin on its way to other loads,
# so the pin's node stays in the net's own network as an inner node, and
# only the pin itself and the coupling of other nets to it go.
lines = open(SPEF).read().split("\n")
index = next((line.split()[0] for line in lines
              if re.fullmatch(r"\*\d+ \S+", line) and line.split()[1].replace("\\", "") == CELL), None)
if index is None:
    sys.exit(f"{SPEF}: {CELL} is not in the name map")
pin_node = f"{index}:SCE"
node = re.compile(re.escape(pin_node) + r"(?=\s|$)")
owner = None
net = None
for line in lines:
    if line.startswith("*D_NET "):
        net = line.split()[1]
    elif line.startswith("*I ") and line.split()[1] == pin_node:
        owner = net
if owner is None:
    sys.exit(f"{SPEF}: {pin_node} is on no net")
inner = [int(found) for found in re.findall(re.escape(owner) + r":(\d+)\b", "\n".join(lines))]
inner_node = f"{owner}:{max(inner, default=0) + 1}"
edited = []
removed = renamed = 0
net = None
for line in lines:
    if line.startswith("*D_NET "):
        net = line.split()[1]
    if not node.search(line):
        edited.append(line)
    elif net == owner and not line.startswith("*I "):
        edited.append(node.sub(inner_node, line))
        renamed += 1
    else:
        removed += 1
if not removed:
    sys.exit(f"{SPEF}: no parasitics on {pin_node}")
with open(SPEF, "w") as stream:
    stream.write("\n".join(edited))
print(f"{SPEF}: {CELL}/SCE taken off its net, {removed} lines removed and {renamed} kept as inner node {inner_node}")
