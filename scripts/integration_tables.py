#!/usr/bin/env python3

import argparse
import os
import re
import sys

LEVEL = "bicske_dds"
TILE = "dds_tile"
MARK = re.compile(r"^\.\. generated: (\w+)\n.*?^\.\. end generated: \1\n", re.MULTILINE | re.DOTALL)


class TableError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def number(value):
    return f"{value:,.2f}".rstrip("0").rstrip(".")


def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# ABSTRACT
def read_lef(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        raise TableError(f"{path}: no SIZE")
    pins = {}
    for found in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.MULTILINE | re.DOTALL):
        body = found.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if match:
                shapes.append((layer, *map(float, match.groups())))
        if not direction or not shapes:
            raise TableError(f"{path}: pin {found.group(1)} has no direction or no shape")
        pins[found.group(1)] = {"direction": direction.group(1).lower(), "use": use.group(1) if use else "SIGNAL",
                                "shapes": shapes}
    if not pins:
        raise TableError(f"{path}: no pins")
    return float(size.group(1)), float(size.group(2)), pins


def side(shape, width, height):
    _, x0, y0, x1, y1 = shape
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 0.01:
        raise TableError(f"a pin shape at ({x0}, {y0}) does not touch the outline")
    return edge


def pin_table(width, height, pins):
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = groups.setdefault(bus(name), {"direction": pin["direction"], "count": 0, "sides": set(),
                                               "layers": set(), "along": []})
        group["count"] += 1
        for shape in pin["shapes"]:
            edge = side(shape, width, height)
            group["sides"].add(edge)
            group["layers"].add(shape[0])
            _, x0, y0, x1, y1 = shape
            group["along"].append((x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2)
    rows = []
    for name in sorted(groups, key=lambda name: (sorted(groups[name]["sides"]), name)):
        group = groups[name]
        rows.append([f"``{name}``", group["direction"], group["count"], ", ".join(sorted(group["sides"])),
                     ", ".join(sorted(group["layers"])),
                     f"{number(min(group['along']))} to {number(max(group['along']))}"])
    return grid(["port", "dir", "width", "side", "layers", "centres along the edge (um)"], rows)


def supply_table(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_width = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            horizontal = x1 - x0 > y1 - y0
            thickness = round(y1 - y0 if horizontal else x1 - x0, 3)
            key = (layer, "horizontal" if horizontal else "vertical", thickness)
            by_width.setdefault(key, []).append((x0, y0, x1, y1))
        for (layer, direction, thickness), shapes in sorted(by_width.items()):
            across = sorted(shape[1] if direction == "horizontal" else shape[0] for shape in shapes)
            steps = sorted({round(b - a, 3) for a, b in zip(across, across[1:])})
            span = (min(shape[0] for shape in shapes), max(shape[2] for shape in shapes)) if direction == "horizontal" \
                else (min(shape[1] for shape in shapes), max(shape[3] for shape in shapes))
            rows.append([name, layer, direction, len(shapes), number(thickness),
                         "none" if len(shapes) < 3 else ", ".join(number(step) for step in steps)
                         if len(steps) <= 2 else "irregular",
                         f"{number(across[0])} to {number(across[-1])}", f"{number(span[0])} to {number(span[1])}"])
    return grid(["net", "layer", "direction", "shapes", "width (um)", "pitch (um)", "first to last edge (um)",
                 "span (um)"], rows)


# CONSTRAINTS
DELAY = re.compile(r"^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\]( -min| -max)?"
                   r".*\[get_ports \{([^}]+)\}\]\s*$")
PERIOD = re.compile(r"^create_clock -name (\w+) -period ([\d.]+)")


def read_sdc(path):
    budgets = {}
    periods = {}
    for line in read(path).splitlines():
        found = PERIOD.match(line)
        if found:
            periods[found.group(1)] = float(found.group(2))
            continue
        found = DELAY.match(line)
        if not found:
            if line.startswith(("set_input_delay", "set_output_delay")):
                raise TableError(f"{path}: unread line {line[:100]}")
            continue
        kind, value, clock, limit, port = found.groups()
        entry = budgets.setdefault(bus(port), {"kind": kind, "clock": set(), "max": set(), "min": set()})
        entry["clock"].add(clock)
        for which in ([limit.strip()[1:]] if limit else ["max", "min"]):
            entry[which].add(float(value))
    if not budgets or not periods:
        raise TableError(f"{path}: no port delays or no clocks")
    return periods, budgets


def values(entry, which):
    if entry is None or not entry[which]:
        return "none"
    return ", ".join(number(value) for value in sorted(entry[which]))


def budget_table(modes):
    names = sorted(set().union(*(budgets for _, budgets in modes.values())))
    rows = []
    for name in names:
        func = modes["func"][1].get(name)
        shift = modes["shift"][1].get(name)
        either = func or shift
        clocks = sorted(set().union(*(entry["clock"] for entry in (func, shift) if entry)))
        rows.append([f"``{name}``", either["kind"], ", ".join(clocks), values(func, "max"), values(func, "min"),
                     values(shift, "max"), values(shift, "min")])
    return grid(["port", "delay", "clock", "func max (ns)", "func min (ns)", "shift max (ns)", "shift min (ns)"],
                rows)


# BOUNDARY AND CLOCK FIGURES
def read_boundary(path):
    ports = {}
    latency = {}
    ended = False
    for number_, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if words[:1] == ["port"] and len(words) == 7:
            _, scene, group, direction, count, setup, hold = words
            ports[(scene, group)] = (direction, int(count), setup, hold)
        elif words[:1] == ["latency"] and len(words) == 6:
            latency[(words[1], words[2])] = (int(words[3]), float(words[4]), float(words[5]))
        elif words == ["end"]:
            ended = True
        else:
            raise TableError(f"{path}:{number_}: unread line {line}")
    if not ended:
        raise TableError(f"{path} ends early")
    return ports, latency


def boundary_table(ports, groups, scenes):
    rows = []
    for group in groups:
        cells = []
        for scene in scenes:
            if (scene, group) not in ports:
                raise TableError(f"no figures for {group} in {scene}")
            _, _, setup, hold = ports[(scene, group)]
            cells.extend([setup, hold])
        direction = ports[(scenes[0], group)][0]
        rows.append([f"``{group}``", direction, *cells])
    header = ["port", "dir"]
    for scene in scenes:
        header.extend([f"{scene} setup (ns)", f"{scene} hold (ns)"])
    return grid(header, rows)


def read_blocks(path):
    """Clock arrival at the tiles' flops, by scene, from the final stage's
    block clock report."""
    flops = {}
    scene = None
    for line in read(path).splitlines():
        found = re.match(r"(\w+): \d+ registers of the top", line)
        if found:
            scene = found.group(1)
            continue
        found = re.match(r"\s+(\w+): pin .* flops ([\d.]+) to ([\d.]+) ns", line)
        if found and scene:
            low, high = flops.get(scene, (1e9, 0.0))
            flops[scene] = (min(low, float(found.group(2))), max(high, float(found.group(3))))
    if not flops:
        raise TableError(f"{path}: no tile flop arrivals")
    return flops


def clock_table(periods, latency, flops):
    rows = []
    for clock in sorted(periods["func"]):
        for corner in ("slow", "fast"):
            scene = f"func_{corner}"
            if (scene, clock) not in latency:
                raise TableError(f"no register arrival of {clock} in {scene}")
            count, early, late = latency[(scene, clock)]
            tile = f"{flops[scene][0]:.3f} to {flops[scene][1]:.3f}" if clock == "clk" else "none"
            rows.append([f"``{clock}``", number(periods["func"][clock]), number(periods["shift"][clock]), corner,
                         count, f"{early:.3f} to {late:.3f}", tile])
    return grid(["clock", "func period (ns)", "shift period (ns)", "corner", "top registers",
                 "arrival at them (ns)", "arrival at tile flops (ns)"], rows)


# SCAN CHAINS
def chain_table(path, clocks):
    chains = {}
    for number_, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) != 2 or not words[0].isdigit():
            raise TableError(f"{path}:{number_}: unread line {line}")
        index = int(words[0])
        entry = chains.setdefault(index, {"top": 0, "tiles": {}})
        tile, _, inner = words[1].partition("/")
        if inner and tile.startswith("u_tile"):
            entry["tiles"][tile] = entry["tiles"].get(tile, 0) + 1
        else:
            entry["top"] += 1
    rows = []
    for index in sorted(chains):
        entry = chains[index]
        clock = clocks.get(f"scan_in[{index}]")
        if clock is None:
            raise TableError(f"no clock for scan_in[{index}]")
        tiles = entry["tiles"]
        rows.append([index, f"``scan_in[{index}]``", f"``scan_out[{index}]``", clock, entry["top"],
                     " + ".join(str(tiles[tile]) for tile in sorted(tiles)) if tiles else "none",
                     entry["top"] + sum(tiles.values())])
    return grid(["chain", "input", "output", "clock", "top flops", "tile flops (tiles 0 to 3)", "length"], rows)


def scan_clocks(path):
    clocks = {}
    for line in read(path).splitlines():
        found = re.match(r"^set_input_delay .* -clock \[get_clocks \{(\w+)\}\].*\[get_ports \{scan_in\[(\d+)\]\}\]", line)
        if found:
            clocks[f"scan_in[{found.group(2)}]"] = found.group(1)
    if not clocks:
        raise TableError(f"{path}: no scan input delays")
    return clocks


# DOCUMENT
def block(name, text, run):
    return (f".. generated: {name}\n"
            f".. Written by scripts/integration_tables.py from the build at {run}; do not edit.\n\n"
            f"{text}\n\n.. end generated: {name}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the build's tables into the integration notes.")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--document", required=True, help="the integration notes")
    parser.add_argument("--run", required=True, help="the commits that made the build, as the notes name them")
    parser.add_argument("--check", action="store_true", help="fail if the notes differ from the build")
    arguments = parser.parse_args()

    handoff = os.path.join(arguments.build, "handoff", LEVEL)
    try:
        width, height, pins = read_lef(os.path.join(handoff, f"{LEVEL}.lef"))
        modes = {mode: read_sdc(os.path.join(handoff, f"{LEVEL}.{mode}.sdc")) for mode in ("func", "shift")}
        ports, latency = read_boundary(os.path.join(arguments.build, LEVEL, "reports", "handoff.boundary.txt"))
        flops = read_blocks(os.path.join(arguments.build, LEVEL, "reports", "final.blocks.rpt"))
        clocks = scan_clocks(os.path.join(handoff, f"{LEVEL}.shift.sdc"))
        tables = {
            "outline": grid(["block", "width (um)", "height (um)"], [[f"``{LEVEL}``", number(width), number(height)]]),
            "pins": pin_table(width, height, pins),
            "supplies": supply_table(pins),
            "clocks": clock_table({mode: modes[mode][0] for mode in modes}, latency, flops),
            "budgets": budget_table(modes),
            "boundary": boundary_table(ports, ["link_valid", "link_data", "link_ready", "dac_data"],
                                       ["func_slow", "func_fast"]),
            "scan_boundary": boundary_table(ports, ["scan_in", "scan_out", "scan_en", "rst_n", "presetn"],
                                            ["shift_slow", "shift_fast"]),
            "chains": chain_table(os.path.join(arguments.build, LEVEL, "scan", "chains.txt"), clocks),
        }
        document = read(arguments.document)
    except TableError as error:
        print(f"ERROR {error}")
        return 1

    found = set()

    def replace(match):
        name = match.group(1)
        if name not in tables:
            raise TableError(f"{arguments.document}: no table {name}")
        found.add(name)
        return block(name, tables[name], arguments.run)

    try:
        updated = MARK.sub(replace, document)
        if found != set(tables):
            raise TableError(f"{arguments.document} has no place for {', '.join(sorted(set(tables) - found))}")
    except TableError as error:
        print(f"ERROR {error}")
        return 1
    if arguments.check:
        if updated != document:
            print(f"ERROR {arguments.document} differs from the build's tables")
            return 1
        print(f"{arguments.document}: {len(found)} tables agree with the build")
        return 0
    with open(arguments.document, "w") as handle:
        handle.write(updated)
    print(f"{arguments.document}: {len(found)} tables written from the build at {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
