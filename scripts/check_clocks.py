#!/usr/bin/env python3

import argparse
import bisect
import re
import sys

from timing_tables import TableError, read_table

# Clock tree targets, in ns
CLOCK = "clk"
TILE_INSERTION = 2.7
TILE_SKEW = 0.6
TOP_INSERTION = 4.6
TILE_PIN_MATCH = 0.3
TILE_PIN_GOAL = 0.10  # release 1.5, at every corner
BLOCK_SKEW = 0.8
TOP_BALANCE = 0.4
MEMORY_CLOCK = "A_CLK"
MEMORY_TEST_CLOCK = "A_BIST_CLK"


# LIBERTY
def liberty_groups(text):
    """Nested groups of a Liberty file as (name, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\}))')
    root = ("", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            arguments = match.group(2).strip().strip('"')
            if match.group(3) == "{":
                group = (match.group(1), arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(match.group(1), []).append(match.group(2))
        elif match.group(4):
            stack[-1][2][match.group(4)] = [match.group(5).strip().strip('"')]
        else:
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces in Liberty")
    return root


def numbers(argument):
    return [float(value) for value in argument.replace('"', "").replace("\\", "").split(",") if value.strip()]


def interpolate(index, values, x):
    if len(values) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def clock_tree_paths(path, cell_name, pin_name):
    """The cell's internal clock insertion at a clock pin, as functions of
    the pin's slew in ns, keyed min_clock_tree_path and max_clock_tree_path."""
    with open(path) as stream:
        root = liberty_groups(stream.read())
    library = next((group for group in root[3] if group[0] == "library"), None)
    if library is None:
        raise ValueError(f"{path} holds no library")
    unit = library[2].get("time_unit", ['"1ns"'])[0].strip('"')
    scale = {"1ns": 1.0, "1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1}.get(unit)
    if scale is None:
        raise ValueError(f"{path}: time unit {unit} is not known here")
    templates = {group[1]: group for group in library[3] if group[0] == "lu_table_template"}
    cell = next((group for group in library[3] if group[0] == "cell" and group[1] == cell_name), None)
    if cell is None:
        raise ValueError(f"{path} has no cell {cell_name}")
    pin = next((group for group in cell[3] if group[0] == "pin" and group[1] == pin_name), None)
    if pin is None:
        raise ValueError(f"{path}: {cell_name} has no pin {pin_name}")

    paths = {}
    for timing in (group for group in pin[3] if group[0] == "timing"):
        kind = timing[2].get("timing_type", [""])[0]
        if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        table = next((group for group in timing[3] if group[0] == "cell_rise"), None)
        if table is None:
            raise ValueError(f"{path}: {kind} of {pin_name} has no cell_rise")
        values = [value * scale for value in numbers(table[2]["values"][0])]
        template = templates.get(table[1])
        index = table[2].get("index_1") or (template[2].get("index_1") if template else None)
        if len(values) > 1:
            variable = template[2].get("variable_1", [""])[0] if template else ""
            if variable != "input_net_transition" or not index:
                raise ValueError(f"{path}: {kind} of {pin_name} is a table over {variable or 'nothing'}")
            index = [value * scale for value in numbers(index[0])]
        paths[kind] = (index or [0.0], values)
    if set(paths) != {"min_clock_tree_path", "max_clock_tree_path"}:
        raise ValueError(f"{path}: {cell_name}/{pin_name} lacks its clock tree paths")
    return {kind: (lambda slew, table=table: interpolate(table[0], table[1], slew))
            for kind, table in paths.items()}


# CHECKS
def spread(arrivals):
    low = min(arrivals, key=lambda entry: entry["time"])
    high = max(arrivals, key=lambda entry: entry["time"])
    return high["time"] - low["time"], low, high


def check_slews(table, name):
    if not table["slew_limit"]:
        print(f"{name}: the constraints set no clock path slew limit")
        return []
    faults = []
    for clock, limit in table["slew_limit"].items():
        pins = [(slew, pin) for pin_clock, pin, slew in table["clock_pin"] if pin_clock == clock]
        if not pins:
            faults.append(f"{name}: no clock pin of {clock} was read")
            continue
        over = sorted((entry for entry in pins if entry[0] > limit), reverse=True)
        worst = max(pins)
        print(f"{name}: {len(pins)} clock pins of {clock}, worst slew {worst[0]:.3f} ns at {worst[1]}, "
              f"limit {limit} ns")
        for slew, pin in over[:10]:
            print(f"  {pin}: {slew:.3f} ns")
        if over:
            faults.append(f"{name}: {len(over)} clock pins of {clock} are over the {limit} ns slew limit")
    return faults


def check_annotation(table, name):
    if table["dangling"]:
        print(f"{name}: {table['dangling']} drivers reach no load and have no parasitics")
    unannotated, partial = table["annotation"]
    if unannotated or partial:
        return [f"{name}: {unannotated} drivers without parasitics and {partial} with some"]
    return []


def check_tile(table, corner):
    name = f"dds_tile {corner}"
    faults = check_annotation(table, name)
    sinks = [entry for entry in table["arrival"] if entry["clock"] == CLOCK and entry["kind"] == "register"]
    if not sinks:
        return faults + [f"{name}: no register is clocked by {CLOCK}"]
    skew, early, late = spread(sinks)
    print(f"{name}: {len(sinks)} registers, insertion {late['time']:.3f} ns (limit {TILE_INSERTION}), "
          f"skew {skew:.3f} ns (limit {TILE_SKEW})")
    if late["time"] > TILE_INSERTION:
        faults.append(f"{name}: insertion {late['time']:.3f} ns at {late['pin']} is over {TILE_INSERTION} ns")
    if skew > TILE_SKEW:
        faults.append(f"{name}: skew {skew:.3f} ns between {early['pin']} and {late['pin']} is over {TILE_SKEW} ns")
    return faults + check_slews(table, name)


def memory_clock_pins(entries):
    """Clock pin arrivals of each SRAM macro, by instance and pin."""
    macros = {}
    for entry in entries:
        instance, _, pin = entry["pin"].rpartition("/")
        if not instance:
            raise ValueError(f"memory clock pin {entry['pin']} names no instance")
        macros.setdefault(instance, {})[pin] = entry
    return macros


def check_memories(memories, name, self_test):
    """Each SRAM's A_CLK, and its A_BIST_CLK on a top with the self-test."""
    macros = memory_clock_pins(memories)
    faults = []
    if self_test and not macros:
        return [f"{name}: no SRAM clock pin on {CLOCK}, where the top has the self-test"]
    for instance, pins in sorted(macros.items()):
        listed = ", ".join(f"{pin} {entry['time']:.3f} ns (slew {entry['slew']:.3f} ns)"
                           for pin, entry in sorted(pins.items(), key=lambda item: item[0] != MEMORY_CLOCK))
        print(f"{name}: SRAM {instance} insertion {listed} (limit {TOP_INSERTION})")
        if MEMORY_CLOCK not in pins:
            faults.append(f"{name}: SRAM {instance} has no {MEMORY_CLOCK} on {CLOCK}")
        if self_test and MEMORY_TEST_CLOCK not in pins:
            faults.append(f"{name}: SRAM {instance} has no {MEMORY_TEST_CLOCK} on {CLOCK}, "
                          f"where the top has the self-test")
    return faults


def check_top(model, flat, tree_paths, corner, top, self_test):
    name = f"{top} {corner}"
    faults = check_annotation(model, f"{name} with tile models") + check_annotation(flat, f"{name} flat")
    clocked = [entry for entry in model["arrival"] if entry["clock"] == CLOCK]
    registers = [entry for entry in clocked if entry["kind"] == "register"]
    tile_pins = [entry for entry in clocked if entry["kind"] == "tile"]
    memories = [entry for entry in clocked if entry["kind"] == "memory"]
    if not registers or len(tile_pins) != 4:
        return faults + [f"{name}: {len(registers)} registers and {len(tile_pins)} tile clock pins on {CLOCK}"]
    faults += check_memories(memories, name, self_test)

    # Insertion from the port
    sinks = registers + tile_pins + memories
    latest = max(sinks, key=lambda entry: entry["time"])
    print(f"{name}: insertion {latest['time']:.3f} ns at {latest['pin']} (limit {TOP_INSERTION})")
    if latest["time"] > TOP_INSERTION:
        faults.append(f"{name}: insertion {latest['time']:.3f} ns at {latest['pin']} is over {TOP_INSERTION} ns")

    # Tile clock pins
    match, early, late = spread(tile_pins)
    print(f"{name}: tile clock pins from {early['time']:.3f} to {late['time']:.3f} ns, "
          f"spread {match:.3f} ns (limit {TILE_PIN_MATCH}, goal {TILE_PIN_GOAL:.2f})")
    if match > TILE_PIN_MATCH:
        faults.append(f"{name}: tile clock pins spread {match:.3f} ns, over {TILE_PIN_MATCH} ns")
    elif match > TILE_PIN_GOAL:
        faults.append(f"{name}: tile clock pins spread {match:.3f} ns, over the {TILE_PIN_GOAL:.2f} ns goal")

    # Top registers against the tiles' flops, by the tile model
    targets = []
    for pin in tile_pins:
        internal = [tree_paths[kind](pin["slew"]) for kind in ("min_clock_tree_path", "max_clock_tree_path")]
        targets.append(pin["time"] + sum(internal) / 2)
        print(f"{name}: {pin['pin']} at {pin['time']:.3f} ns, internal insertion "
              f"{internal[0]:.3f} to {internal[1]:.3f} ns by the model")
    target = sum(targets) / len(targets)
    worst = max(registers, key=lambda entry: abs(entry["time"] - target))
    offset = worst["time"] - target
    print(f"{name}: {len(registers)} top registers against the tile flops at {target:.3f} ns, "
          f"worst {offset:+.3f} ns at {worst['pin']} (limit {TOP_BALANCE})")
    if abs(offset) > TOP_BALANCE:
        faults.append(f"{name}: top register {worst['pin']} is {offset:+.3f} ns off the tile flops' {target:.3f} ns")

    # Skew across the block, tile flops included
    block = [entry for entry in flat["arrival"]
             if entry["clock"] == CLOCK and entry["kind"] in ("register", "tile_register")]
    tile_flops = [entry for entry in block if entry["kind"] == "tile_register"]
    if not tile_flops:
        return faults + [f"{name}: the flat view holds no tile register"]
    skew, early, late = spread(block)
    print(f"{name}: {len(block)} registers flat, {len(tile_flops)} in tiles, skew {skew:.3f} ns "
          f"(limit {BLOCK_SKEW}), {early['pin']} at {early['time']:.3f} to {late['pin']} at {late['time']:.3f}")
    if skew > BLOCK_SKEW:
        faults.append(f"{name}: skew {skew:.3f} ns across the block is over {BLOCK_SKEW} ns")

    # The same with the SRAM clock pins
    flat_memories = [entry for entry in flat["arrival"] if entry["clock"] == CLOCK and entry["kind"] == "memory"]
    if flat_memories:
        skew, early, late = spread(block + flat_memories)
        print(f"{name}: with {len(flat_memories)} SRAM clock pins flat, skew {skew:.3f} ns (limit {BLOCK_SKEW}), "
              f"{early['pin']} at {early['time']:.3f} to {late['pin']} at {late['time']:.3f}")
        if skew > BLOCK_SKEW:
            faults.append(f"{name}: skew {skew:.3f} ns across the block with the SRAM clock pins is over "
                          f"{BLOCK_SKEW} ns")
    if sorted(entry["pin"] for entry in flat_memories) != sorted(entry["pin"] for entry in memories):
        faults.append(f"{name}: the flat view has {len(flat_memories)} SRAM clock pins and the view with tile "
                      f"models {len(memories)}, or they differ by name")
    return faults + check_slews(model, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", nargs=2, action="append", default=[], metavar=("CORNER", "TABLE"))
    parser.add_argument("--model", nargs=2, action="append", default=[], metavar=("CORNER", "TABLE"))
    parser.add_argument("--flat", nargs=2, action="append", default=[], metavar=("CORNER", "TABLE"))
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="the tile's timing model of the corner")
    parser.add_argument("--tile-cell", default="dds_tile")
    parser.add_argument("--tile-clock", default="clk")
    parser.add_argument("--top", default="bicske_dds", help="the top level that the model and flat tables time")
    parser.add_argument("--self-test", action="store_true",
                        help=f"the top has the self-test, so every SRAM's {MEMORY_TEST_CLOCK} must be on {CLOCK}")
    arguments = parser.parse_args()

    faults = []
    try:
        for corner, path in arguments.tile:
            faults += check_tile(read_table(path), corner)
        flat = dict(arguments.flat)
        liberty = dict(arguments.liberty)
        for corner, path in arguments.model:
            if corner not in flat or corner not in liberty:
                raise ValueError(f"corner {corner} lacks its flat table or tile model")
            tree_paths = clock_tree_paths(liberty[corner], arguments.tile_cell, arguments.tile_clock)
            faults += check_top(read_table(path), read_table(flat[corner]), tree_paths, corner, arguments.top,
                                arguments.self_test)
    except (OSError, ValueError, TableError) as error:
        faults.append(str(error))
    if not arguments.tile and not arguments.model:
        faults.append("no table to judge")

    for fault in faults:
        print(f"check-clocks: {fault}")
    print(f"check-clocks: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
