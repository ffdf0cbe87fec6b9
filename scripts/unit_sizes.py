#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap

MODULE_HEAD = re.compile(r"^=== (.+) ===$")
CELL_ROW = re.compile(r"^\s+(\d+)\s+([\d.]+|-)\s+(\S+)$")
SUBMODULE_ROW = re.compile(r"^\s+(\d+)\s+-\s+  (\S+)$")
INSTANCE = re.compile(r"^\s*\\?(\S+?)\s+\\?(\S+)\s+\($")
REGISTER_CELL = re.compile(r"^sg13g2_s?df")
STANDARD_CELL = re.compile(r"^sg13g2_")


def read_report(path):
    """Own standard cells, registers and submodules of each module in a
    report of cell usage by module."""
    modules = {}
    current = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            head = MODULE_HEAD.match(line)
            if head:
                name = head.group(1).lstrip("\\")
                current = None if name == "design hierarchy" else modules.setdefault(
                    name, {"cells": 0, "registers": 0, "children": []})
                continue
            if current is None:
                continue
            child = SUBMODULE_ROW.match(line)
            if child:
                current["children"] += [child.group(2).lstrip("\\")] * int(child.group(1))
                continue
            row = CELL_ROW.match(line)
            if row and row.group(2) != "-" and STANDARD_CELL.match(row.group(3)):
                current["cells"] += int(row.group(1))
                if REGISTER_CELL.match(row.group(3)):
                    current["registers"] += int(row.group(1))
    if not modules:
        raise ValueError(f"{path} holds no module")
    return modules


def subtree(modules, name):
    entry = modules.get(name)
    if entry is None:
        return 0, 0
    cells, registers = entry["cells"], entry["registers"]
    for child in entry["children"]:
        child_cells, child_registers = subtree(modules, child)
        cells += child_cells
        registers += child_registers
    return cells, registers


def read_instances(path, top):
    """Module of each instance in the top module of a netlist."""
    instances = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0].lstrip("\\") == top
                continue
            if inside:
                found = INSTANCE.match(line)
                if found and not STANDARD_CELL.match(found.group(1)):
                    instances[found.group(2)] = found.group(1)
    if not instances:
        raise ValueError(f"{path}: no instances in {top}")
    return instances


def read_flat_registers(path):
    """Register bits of the flat build by the instance at the top of their name."""
    counts = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or fields[1] == "removed":
                continue
            unit = fields[0].split(".")[0] if "." in fields[0] else "(top)"
            counts[unit] = counts.get(unit, 0) + 1
    return counts


def base_module(name):
    return re.sub(r"(__[0-9a-f]+|\$\d+)$", "", name)


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="cell usage by module, registers kept")
    parser.add_argument("--netlist", required=True, help="netlist of the same build")
    parser.add_argument("--free-report", required=True, help="cell usage by module, free registers")
    parser.add_argument("--flat-registers", required=True, help="register record of the flat build")
    parser.add_argument("--flat-cells", type=int, required=True, help="standard cells of the flat build")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="what the table is made from, for its note")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        modules = read_report(arguments.report)
        free = read_report(arguments.free_report)
        instances = read_instances(arguments.netlist, arguments.top)
        flat_registers = read_flat_registers(arguments.flat_registers)
    except (OSError, ValueError) as error:
        print(f"unit sizes: {error}")
        return 1
    if arguments.top not in modules:
        print(f"unit sizes: {arguments.top} is not in {arguments.report}")
        return 1

    # Units of one module are counted together
    groups = {}
    faults = []
    for instance, module in sorted(instances.items()):
        if module not in modules:
            continue
        cells, registers = subtree(modules, module)
        group = groups.setdefault(base_module(module), {"instances": [], "cells": 0, "registers": 0})
        group["instances"].append(instance)
        group["cells"] += cells
        group["registers"] += registers
        if flat_registers.get(instance, 0) != registers:
            faults.append(f"{instance}: {registers} registers by module, {flat_registers.get(instance, 0)} in the flat build")

    # The free build names its variants alike, so it is compared by module
    free_groups = {}
    for name in free:
        uses = sum(parent["children"].count(name) for parent in free.values())
        if uses and base_module(name) in groups:
            cells, registers = subtree(free, name)
            totals = free_groups.setdefault(base_module(name), [0, 0])
            totals[0] += cells * uses
            totals[1] += registers * uses

    own = modules[arguments.top]
    total_cells, total_registers = own["cells"], own["registers"]
    for group in groups.values():
        total_cells += group["cells"]
        total_registers += group["registers"]
    free_total, free_registers = subtree(free, arguments.top)

    rows = []
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["cells"]):
        count = len(group["instances"])
        label = f"``{name}``" + (f" (x{count})" if count > 1 else "")
        free_cells, free_group_registers = free_groups.get(name, [group["cells"], group["registers"]])
        rows.append([label, number(group["registers"]), number(group["cells"] - group["registers"]),
                     number(group["cells"]), f"{100.0 * group['cells'] / total_cells:.1f}%",
                     number(group["registers"] - free_group_registers), number(group["cells"] - free_cells)])
    rows.append([f"``{arguments.top}`` itself", number(own["registers"]), number(own["cells"] - own["registers"]),
                 number(own["cells"]), f"{100.0 * own['cells'] / total_cells:.1f}%",
                 number(own["registers"] - free[arguments.top]["registers"]),
                 number(own["cells"] - free[arguments.top]["cells"])])
    rows.append(["total", number(total_registers), number(total_cells - total_registers), number(total_cells),
                 "100.0%", number(total_registers - free_registers), number(total_cells - free_total)])

    header = ["unit", "registers", "logic", "cells", "share", "dead registers", "cells saved"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/unit_sizes.py from {arguments.source}. Do not edit.", "",
             arguments.title, "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    note = (f"The build by module has {number(total_cells)} standard cells and the flat build "
            f"{number(arguments.flat_cells)}, with the same registers. Dead registers are those that a "
            f"second build drops as constant, equal to another or unread, and cells saved is what that "
            f"build has fewer. Both builds optimise over the module borders, so up to some 150 cells "
            f"move between units and the module of the level itself.")
    lines += [""] + textwrap.wrap(note, 78)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for fault in faults:
        print(f"unit sizes: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
