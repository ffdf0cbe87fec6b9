#!/usr/bin/env python3
"""Tables of the spare clusters of a layout, or of those that a metal-only
change used, before and after.

The netlists are those that the router writes from its databases, so the
tables follow the layout, not the plan.
"""
import argparse
import collections
import re
import sys

SPARE_PATTERN = re.compile(r"^(spare_[a-z0-9]+(?:_[0-9]+)+?)_([a-z0-9]+)_([0-9]+)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


class PlanError(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        start = self.text.index(";", self.text.index("module ")) + 1
        self.instances = {}
        self.order = []
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(self.text, start):
            master, raw_name, body = match.group(1), match.group(2), match.group(3)
            if master in ("input", "output", "wire", "inout", "assign", "endmodule"):
                continue
            name = raw_name.strip().lstrip("\\")
            pins = collections.OrderedDict()
            for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
            self.instances[name] = {"master": master, "pins": pins, "span": match.span()}
            self.order.append(name)
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name in self.order:
            for pin, net in self.instances[name]["pins"].items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# PLACEMENT
def read_locations(path):
    locations = {}
    units = 1000.0
    section = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not locations:
        raise PlanError(f"{path}: no placed components")
    return locations


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def cluster_cells(netlist):
    clusters = collections.defaultdict(list)
    for name in netlist.order:
        match = SPARE_PATTERN.match(name)
        if match and match.group(2) != "tie":
            clusters[match.group(1)].append(name)
    return clusters


def is_tie(netlist, net):
    driver = netlist.driver.get(net)
    return bool(driver) and netlist.instances[driver[0]]["master"].startswith("sg13g2_tie")


def role(netlist, name):
    pins = netlist.instances[name]["pins"]
    inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
    outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS and net]
    if all(is_tie(netlist, net) for net in inputs.values()) and not outputs:
        return None
    return outputs[0] if outputs else "?"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# Every cluster of a layout with its place and its cells by kind, each of
# which must still be tied and unread
def inventory(arguments):
    netlist = Netlist(arguments.start)
    try:
        locations = read_locations(arguments.def_file)
    except PlanError as error:
        print(f"spare table: {error}", file=sys.stderr)
        return 1
    clusters = cluster_cells(netlist)
    if not clusters:
        print(f"spare table: {arguments.start} has no spare cluster", file=sys.stderr)
        return 1
    kinds = sorted({SPARE_PATTERN.match(name).group(2) for cells in clusters.values() for name in cells})
    rows = []
    totals = collections.Counter()
    for cluster in sorted(clusters, key=lambda name: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", name)]):
        count = collections.Counter()
        points = []
        for name in clusters[cluster]:
            if role(netlist, name) is not None:
                print(f"spare table: {name} is in use", file=sys.stderr)
                return 1
            if name not in locations:
                print(f"spare table: {name} is not placed in {arguments.def_file}", file=sys.stderr)
                return 1
            count[SPARE_PATTERN.match(name).group(2)] += 1
            points.append(locations[name])
        x, y = centroid(points)
        totals.update(count)
        rows.append((cluster, f"{x:.0f}", f"{y:.0f}", sum(count.values()), *(count[kind] for kind in kinds)))
    rows.append(("all", "", "", sum(totals.values()), *(totals[kind] for kind in kinds)))
    with open(arguments.output, "w") as sink:
        sink.write(f".. Generated by scripts/spare_table.py from the netlist and DEF of {arguments.run}; do not edit.\n\n")
        sink.write(table(rows, ("cluster", "x (um)", "y (um)", "cells", *kinds)) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the start database, or of the layout")
    parser.add_argument("--eco", help="netlist of the changed database; without it, the layout's clusters")
    parser.add_argument("--def", dest="def_file", help="DEF of the layout, for the clusters' places")
    parser.add_argument("--run", required=True, help="the build that wrote the files, named in the output")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.eco is None:
        if arguments.def_file is None:
            parser.error("a table of the layout's clusters needs --def")
        return inventory(arguments)

    start = Netlist(arguments.start)
    eco = Netlist(arguments.eco)
    start_clusters = cluster_cells(start)
    eco_clusters = cluster_cells(eco)
    if sorted(start_clusters) != sorted(eco_clusters):
        print("spare table: the two netlists hold other clusters", file=sys.stderr)
        return 1

    sections = []
    summary = []
    for cluster in sorted(start_clusters):
        if sorted(start_clusters[cluster]) != sorted(eco_clusters[cluster]):
            print(f"spare table: {cluster} has other cells after the change", file=sys.stderr)
            return 1
        rows = []
        free = collections.Counter()
        total = collections.Counter()
        for name in start_clusters[cluster]:
            kind = SPARE_PATTERN.match(name).group(2)
            before = role(start, name)
            after = role(eco, name)
            if before is not None:
                print(f"spare table: {name} was in use at the start", file=sys.stderr)
                return 1
            total[kind] += 1
            if after is None:
                free[kind] += 1
                continue
            function = re.sub(r"^eco_", "", after)
            loads = eco.loads.get(after, [])
            rows.append((name[len(cluster) + 1:], eco.instances[name]["master"], "tied", function, len(loads)))
        if rows:
            sections.append(f"``{cluster}``\n\n" + table(sorted(rows), ("cell", "master", "before", "after (net)", "loads")))
        summary.append((cluster, sum(total.values()) - sum(free.values()),
                        " ".join(f"{kind} {free[kind]}" for kind in sorted(total))))

    joins = []
    for cluster in sorted(eco_clusters):
        for name in eco_clusters[cluster]:
            if SPARE_PATTERN.match(name).group(2) != "sdfrbpq" or role(eco, name) is None:
                continue
            pins = eco.instances[name]["pins"]
            for pin in ("CLK", "RESET_B", "SCE", "SCD"):
                net = pins[pin]
                joins.append((f"{name}/{pin}", net, len(start.loads.get(net, [])), len(eco.loads.get(net, []))))
            for load, pin in eco.loads.get(pins["Q"], []):
                if pin == "SCD":
                    joins.append((f"{name}/Q", f"{load}/SCD", "", ""))

    with open(arguments.output, "w") as sink:
        sink.write(f".. Generated by scripts/spare_table.py from the netlists of {arguments.run}; do not edit.\n\n")
        sink.write("Spare cells in use and left, by cluster:\n\n")
        sink.write(table(summary, ("cluster", "used", "left by kind")) + "\n\n")
        sink.write("Cells of each cluster in use, with the net that each now drives (``eco_`` dropped):\n\n")
        sink.write("\n\n".join(sections) + "\n")
        if joins:
            sink.write("\nPins of the flops in use, with the loads of each net before and after:\n\n")
            sink.write(table(joins, ("pin", "net", "before", "after")) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
