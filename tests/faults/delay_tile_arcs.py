#!/usr/bin/env python3
# Deliberate test bug: adds a delay to timing arcs of one pin in the tile's slow model.

import argparse
import re
import sys

LIBERTY = "build/dds_tile/views/dds_tile_slow.lib"
TABLES = ("cell_rise", "cell_fall")


def shifted(values, amount):
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                  lambda number: f"{float(number.group()) + amount:.5f}", values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", action="append", required=True)
    parser.add_argument("--add", type=float, required=True, help="ns")
    arguments = parser.parse_args()

    lines = open(LIBERTY).read().split("\n")
    pin_line = f'pin("{arguments.pin}")'
    in_pin = in_arc = in_table = False
    depth = pin_depth = 0
    changed = 0
    for number, line in enumerate(lines):
        text = line.strip()
        if text == pin_line + " {":
            in_pin, pin_depth = True, depth
        elif in_pin and text.startswith("timing_type"):
            in_arc = text.split(":")[1].strip(" ;") in arguments.timing_type
        elif in_pin and in_arc and text.split("(")[0] in TABLES:
            in_table = True
        elif in_table and text.startswith("values("):
            # A table's rows may run over several lines, each ended by a backslash
            row = number
            while True:
                lines[row] = shifted(lines[row], arguments.add)
                changed += 1
                if not lines[row].rstrip().endswith("\\"):
                    break
                row += 1
            in_table = False
        depth += line.count("{") - line.count("}")
        if in_pin and depth <= pin_depth:
            in_pin = in_arc = False

    if not changed:
        print(f"no {'/'.join(arguments.timing_type)} arc of {arguments.pin} in {LIBERTY}")
        return 1
    with open(LIBERTY, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{LIBERTY}: {changed} rows of {arguments.pin} later by {arguments.add} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
