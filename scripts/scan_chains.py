#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\S+)")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
TIE_CELL = re.compile(r"sg13g2_tie")


def read_chains(path):
    """Instance names by chain index, in shift order, from lines 'INDEX NAME'."""
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
            chains.setdefault(int(fields[0]), []).append(fields[1])
    if not chains:
        raise ValueError(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise ValueError(f"{path}: chain numbers {sorted(chains)} are not 0 to {len(chains) - 1}")
    return chains


def read_instances(path, module):
    """Cell name of each instance in one module of a netlist."""
    instances = {}
    current = None
    with open(path) as stream:
        for line in stream:
            start = MODULE.match(line)
            if start:
                current = start.group(1)
                continue
            if current != module:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances[found.group(2).lstrip("\\")] = found.group(1)
    if not instances:
        raise ValueError(f"{path} has no instances in module {module}")
    return instances


def clock_nets(path, module):
    """The net on the CLK pin of each instance of one module, and the nets
    that tie cells drive."""
    clocks = {}
    tie_nets = set()
    current = None
    statement = None
    with open(path) as stream:
        for line in stream:
            start = MODULE.match(line)
            if start:
                current = start.group(1)
                continue
            if current != module:
                continue
            if statement is None:
                found = INSTANCE.match(line)
                if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                    continue
                statement = [found.group(1), found.group(2).lstrip("\\"), ""]
            statement[2] += line
            if ";" not in line:
                continue
            cell, name, text = statement
            statement = None
            pins = dict(CONNECTION.findall(text))
            if "CLK" in pins:
                clocks[name] = pins["CLK"].strip()
            if TIE_CELL.match(cell):
                tie_nets.update(net.strip() for net in pins.values())
    return clocks, tie_nets


def tied_clocks(clocks, tie_nets):
    """Instances whose CLK pin is on a net that a tie cell drives."""
    return {name for name, net in clocks.items() if net in tie_nets}


def chain_lengths(chains, instances, scan_cell, tile_module, tile_chains, spares=frozenset(), clocks=None):
    """Length of each chain in flops. A flop inside a tile is named
    TILE/FLOP, and the flops of one tile in chain j must be the tile's own
    chain j, in its order."""
    faults = []
    lengths = []
    seen = {}
    tiles = {name for name, cell in instances.items() if cell == tile_module}
    for index in sorted(chains):
        through = {}
        for name in chains[index]:
            tile, _, inner = name.partition("/")
            if inner and tile in tiles:
                through.setdefault(tile, []).append(inner)
            else:
                cell = instances.get(name)
                if cell is None:
                    faults.append(f"chain {index}: {name} is not in the netlist")
                elif not scan_cell.match(cell):
                    faults.append(f"chain {index}: {name} is a {cell}, not a scan flop")
            if name in seen:
                faults.append(f"{name} is on chains {seen[name]} and {index}")
            seen[name] = index
        for tile, flops in sorted(through.items()):
            if flops != tile_chains.get(index):
                faults.append(f"chain {index}: the flops of {tile} are not the tile's chain {index} in its order")
        if index in tile_chains and list(through) != sorted(tiles):
            faults.append(f"chain {index} passes the tiles {', '.join(through) or 'none'}, "
                          f"not {', '.join(sorted(tiles))} in turn")
        lengths.append(len(chains[index]))

    # Spare flops stay out of the chains while their clock pin is tied
    left_out = sorted(name for name, cell in instances.items() if scan_cell.match(cell) and name not in seen
                      and not (name.startswith("spare_") and name in spares))
    live_spares = [name for name in left_out if name.startswith("spare_")]
    if live_spares:
        net = (clocks or {}).get(live_spares[0], "an unknown net")
        faults.append(f"{len(live_spares)} spare flops with a live clock are on no chain, "
                      f"such as {live_spares[0]} on {net}")
    others = [name for name in left_out if not name.startswith("spare_")]
    if others:
        faults.append(f"{len(others)} scan flops are on no chain, such as {others[0]}")
    return lengths, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--scan-cell", default=r"sg13g2_sdf")
    parser.add_argument("--tile-module")
    parser.add_argument("--tile-chains")
    parser.add_argument("--count", type=int, required=True, help="chains that the level must have")
    parser.add_argument("--plusargs", required=True, help="file for the testbench's length plusargs")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        instances = read_instances(arguments.netlist, arguments.module)
        tile_chains = read_chains(arguments.tile_chains) if arguments.tile_chains else {}
        clocks, tie_nets = clock_nets(arguments.netlist, arguments.module)
        spares = tied_clocks(clocks, tie_nets)
        lengths, faults = chain_lengths(chains, instances, re.compile(arguments.scan_cell),
                                        arguments.tile_module, tile_chains, spares, clocks)
    except (OSError, ValueError) as error:
        print(f"check-scan-shift: {error}")
        return 1

    if len(lengths) != arguments.count:
        faults.append(f"{len(lengths)} chains, where the level has {arguments.count}")
    for index, length in enumerate(lengths):
        print(f"{arguments.module} chain {index}: {length} flops")
    spare_flops = sorted(name for name in spares if name.startswith("spare_"))
    if spare_flops:
        print(f"{arguments.module}: {len(spare_flops)} spare flops with a tied clock, on no chain")
    for fault in faults:
        print(f"check-scan-shift: {arguments.module}: {fault}")
    if faults:
        return 1
    with open(arguments.plusargs, "w") as stream:
        for index, length in enumerate(lengths):
            stream.write(f"+length{index}={length}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
