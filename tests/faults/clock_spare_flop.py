#!/usr/bin/env python3
# Deliberate test bug: clocks one spare flop from the clock leaf of its nearest chain flop in the final DEF and
# netlist, as a spare taken into use, and leaves it off the chains.

import re
import sys

level = sys.argv[1]
spare = sys.argv[2] if len(sys.argv) > 2 else "spare_regs_0_sdfrbpq_0"
core_chains = 4
def_file = f"build/{level}/final/final.def"
netlist = f"build/{level}/final/final.v"
chains = f"build/{level}/scan/chains.txt"

# Nearest flop of a core clock chain
members = [line.split()[1] for line in open(chains) if line.split() and int(line.split()[0]) < core_chains]
members = {name for name in members if "/" not in name}
text = open(def_file).read()
places = {found.group(1): (int(found.group(2)), int(found.group(3)))
          for found in re.finditer(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}
if spare not in places:
    sys.exit(f"{def_file}: no placed {spare}")
x, y = places[spare]
chained = sorted((abs(px - x) + abs(py - y), name) for name, (px, py) in places.items() if name in members)
if not chained:
    sys.exit(f"{def_file}: no chain flop is placed")
neighbour = chained[0][1]


# The net statement that holds a pin in the DEF's NETS section
nets = text.find("\nNETS ")


def def_net(pin_text):
    at = text.find(pin_text, nets)
    if nets < 0 or at < 0:
        return None
    line = text.rfind("\n", 0, at)
    while not text[line + 1:at].lstrip().startswith("- "):
        line = text.rfind("\n", 0, line)
    return text[line + 1:at].split()[1]


clock = def_net(f"( {neighbour} CLK )")
tie = def_net(f"( {spare} CLK )")
if clock is None or tie is None:
    sys.exit(f"{def_file}: no clock net on {neighbour} or {spare}")
text = text[:nets] + text[nets:].replace(f" ( {spare} CLK )", "", 1)
start = re.compile(r"^\s*- " + re.escape(clock) + r" ", re.M).search(text, nets)
text = text[:start.end()] + f"( {spare} CLK ) " + text[start.end():]
with open(def_file, "w") as stream:
    stream.write(text)

# The same in the netlist
verilog = open(netlist).read()


def statement(name):
    name = name.replace("\\", "")
    escaped = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    begin = verilog.find(" " + escaped + " (")
    if begin < 0:
        sys.exit(f"{netlist}: no instance {name}")
    return begin, verilog.find(";", begin)


begin, end = statement(neighbour)
found = re.search(r"\.CLK\(([^()]*)\)", verilog[begin:end])
if not found:
    sys.exit(f"{netlist}: no clock pin on {neighbour}")
clock_verilog = found.group(1).strip()
begin, end = statement(spare)
rewired, count = re.subn(r"\.CLK\([^()]*\)", f".CLK({clock_verilog})", verilog[begin:end])
if count != 1:
    sys.exit(f"{netlist}: no clock pin on {spare}")
with open(netlist, "w") as stream:
    stream.write(verilog[:begin] + rewired + verilog[end:])
print(f"{spare} clocked from {clock} (the clock of {neighbour}) instead of {tie}, on no chain")
