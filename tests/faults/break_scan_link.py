#!/usr/bin/env python3
# Deliberate test bug: ties the scan input of one flop in a final netlist low, which cuts its chain there.

import re
import sys

level, chain, position = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
netlist = f"build/{level}/final/final.v"
chains = f"build/{level}/scan/chains.txt"

members = [line.split()[1] for line in open(chains) if line.split() and int(line.split()[0]) == chain]
flop = members[position]
if "/" in flop:
    print(f"{chains}: chain {chain} position {position} is {flop}, inside a tile")
    sys.exit(1)

text = open(netlist).read()
start = text.find(f" \\{flop} ")
if start < 0:
    start = text.find(f" {flop} (")
if start < 0:
    print(f"{netlist}: no instance {flop}")
    sys.exit(1)
end = text.find(";", start)
cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    print(f"{netlist}: no scan input found on {flop}")
    sys.exit(1)
with open(netlist, "w") as stream:
    stream.write(text[:start] + cut + text[end:])
print(f"{netlist}: {flop} (chain {chain}, flop {position}) takes its scan input from 1'b0")
