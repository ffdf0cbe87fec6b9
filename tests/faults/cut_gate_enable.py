#!/usr/bin/env python3
# Deliberate test bug: a tie-low cell drives the enable net of one clock gate
# in a final netlist, and the cell that drove the net drives a dangling wire
# instead. The gate then never opens in capture, so its bank is never seen
# loading, while the DEF that the directed states are solved on is unchanged.

import re
import sys

LEVEL, GATE = sys.argv[1], sys.argv[2]
NETLIST = f"build/{LEVEL}/final/final.v"
CELL = GATE + ".u_cell"
CUT = "fault_cut_enable"

STATEMENT = re.compile(r"^ *(sg13g2_\w+) +(\\\S+|\w+) *\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PIN = {"X", "Y", "Q", "Q_N"}

text = open(NETLIST).read()
statements = list(STATEMENT.finditer(text))
gate = next((found for found in statements if found.group(2).lstrip("\\") == CELL), None)
if gate is None:
    sys.exit(f"{NETLIST}: no instance {CELL}")
pins = {pin: net.strip() for pin, net in CONNECTION.findall(gate.group(3))}
if gate.group(1) != "sg13g2_slgcp_1" or "GATE" not in pins:
    sys.exit(f"{NETLIST}: {CELL} is a {gate.group(1)}, not a clock gate")
enable = pins["GATE"]
if enable.startswith("1'b"):
    sys.exit(f"{NETLIST}: the enable of {CELL} is the constant {enable}")

# The enable's driver
drivers = []
for found in statements:
    for pin, net in CONNECTION.findall(found.group(3)):
        if pin in OUTPUT_PIN and net.strip() == enable:
            drivers.append((found, pin))
if len(drivers) != 1:
    sys.exit(f"{NETLIST}: net {enable} has {len(drivers)} cell drivers")
driver, pin = drivers[0]
statement = driver.group(0)
cut = re.sub(rf"\.{pin}\(\s*{re.escape(enable)}\s*\)", f".{pin}({CUT})", statement, count=1)
if cut == statement:
    sys.exit(f"{NETLIST}: cannot rewire {driver.group(2)}/{pin}")

tie = f" sg13g2_tielo fault_tie_enable (.L_LO({enable}));\n"
edited = text[:driver.start()] + cut + text[driver.end():]
end = edited.rindex("endmodule")
edited = edited[:end] + tie + edited[end:]
header = re.search(r"^module [^;]*;\n", edited, re.M | re.S)
edited = edited[:header.end()] + f" wire {CUT};\n" + edited[header.end():]
with open(NETLIST, "w") as stream:
    stream.write(edited)
print(f"{NETLIST}: {enable} on {CELL} is tied low; {driver.group(1)} {driver.group(2).lstrip(chr(92))} "
      f"drives {CUT} instead")
