#!/usr/bin/env python3
"""Endpoints of a stage's path table (flow/stage_paths.tcl) grouped by class."""

import argparse
import csv
import re
import sys

# First match wins. Each rule is a class name, a start pattern and an end
# pattern; None matches anything.
CLASSES = [
    ("straps into the update and realign logic", r"^position\[", None),
    ("reset bypass into the APB side's synchronizer", None, r"^u_apb_regs\.u_core_reset_sync\.first_stage"),
    ("sine and scaling pipeline", r"^u_amplitude\.delay_line", None),
    ("sine and scaling pipeline", None, r"^u_lane\d+\."),
    ("phase accumulator", None, r"^u_phase\."),
    ("time compares and realign", r"^u_(update|realign)\.", None),
    ("SRAM read data", None, r"^u_sram\d+\.read_data"),
    ("merge into the chain head", None, r"^u_chain_merge\.chain_head"),
    ("chain head fan-out", r"^u_chain_merge\.chain_head", None),
    ("player scheduling", r"^u_player\d+\.", r"^u_player\d+\."),
    ("tile boundary", r"^u_tile\d+/", None),
    ("tile boundary", None, r"^u_tile\d+/"),
    ("chain ports", r"^chain_in\[", None),
    ("chain ports", None, r"^chain_out\["),
]


def class_of(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


COLUMNS = {"scene", "start", "end", "slack_ns", "depth", "buffers", "wire_um", "span_um"}


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = COLUMNS - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"{path}: no column {', '.join(sorted(missing))}")
        return list(reader)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="path tables of one stage and level")
    parser.add_argument("--below", type=float, default=None,
                        help="only endpoints with less slack than this, in ns")
    arguments = parser.parse_args()

    groups = {}
    for table in arguments.tables:
        for row in read_table(table):
            slack = float(row["slack_ns"])
            if arguments.below is not None and slack >= arguments.below:
                continue
            name = class_of(row["start"], row["end"])
            groups.setdefault((row["scene"], name), []).append((slack, row))

    header = ("scene", "class", "endpoints", "gates", "below 0", "worst ns", "worst start",
              "worst end", "depth", "wire um")
    lines = []
    for (scene, name), members in sorted(groups.items(), key=lambda item: min(s for s, _ in item[1])):
        members.sort(key=lambda member: member[0])
        slack, worst = members[0]
        gates = sum(1 for _, row in members if row["end"].endswith("/GATE"))
        below_zero = sum(1 for s, _ in members if s < 0)
        lines.append((scene, name, str(len(members)), str(gates), str(below_zero), f"{slack:+.3f}",
                      worst["start"], worst["end"], worst["depth"], worst["wire_um"]))
    if not lines:
        print("no endpoint in the tables")
        return
    widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
