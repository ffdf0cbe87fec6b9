#!/usr/bin/env python3

import argparse
import re
import sys

CELL_TYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
FUNCTIONAL_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) D\) ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--scan-cell", default=r"sg13g2_sdf")
    arguments = parser.parse_args()
    scan_cell = re.compile(arguments.scan_cell)

    # The scan enable is high through the whole shift, so the D pin of a scan
    # flop is never selected. The kit's models check D without a condition,
    # so its rows are left out; every SCD, SCE, clock and reset row stays.
    cell_type = None
    kept = dropped = scan_flops = 0
    try:
        with open(arguments.source) as source, open(arguments.output, "w") as output:
            for line in source:
                found = CELL_TYPE.match(line)
                if found:
                    cell_type = found.group(1)
                    if scan_cell.match(cell_type):
                        scan_flops += 1
                if cell_type and scan_cell.match(cell_type) and FUNCTIONAL_CHECK.match(line):
                    dropped += 1
                    continue
                output.write(line)
                kept += 1
    except OSError as error:
        print(f"shift SDF: {error}")
        return 1

    print(f"shift SDF: {scan_flops} scan flops, {dropped} setup and hold rows of their D pins left out")
    if scan_flops == 0 or dropped == 0:
        print("shift SDF: no scan flop or no D row found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
