#!/usr/bin/env python3

import argparse
import sys

from timing_tables import TableError, read_table

# Agreement of the tile models with flat timing on boundary paths, in ns
AGREEMENT = 0.1


def compare(model, flat, name):
    faults = []
    for table, view in ((model, "with tile models"), (flat, "flat")):
        if table["dangling"]:
            print(f"{name} {view}: {table['dangling']} drivers reach no load and have no parasitics")
        unannotated, partial = table["annotation"]
        if unannotated or partial:
            faults.append(f"{name} {view}: {unannotated} drivers without parasitics and {partial} with some")

    keys = set(model["boundary"]) | set(flat["boundary"])
    if not keys:
        return faults + [f"{name}: no tile boundary pin was read"]
    compared = []
    for key in sorted(keys):
        if key not in model["boundary"] or key not in flat["boundary"]:
            faults.append(f"{name}: {key[0]} {key[1]} is in one view only")
            continue
        model_slack, model_end = model["boundary"][key]
        flat_slack, flat_end = flat["boundary"][key]
        if model_slack is None and flat_slack is None:
            continue
        if model_slack is None or flat_slack is None:
            faults.append(f"{name}: {key[0]} {key[1]} is timed in one view only "
                          f"(model {model_end}, flat {flat_end})")
            continue
        compared.append((flat_slack - model_slack, key, model_slack, flat_slack, flat_end))

    if not compared:
        return faults + [f"{name}: no boundary path is timed in both views"]
    for table, view in ((model, "with tile models"), (flat, "flat")):
        below = sorted((slack, key) for key, (slack, _) in table["boundary"].items()
                       if slack is not None and slack < 0)
        for slack, key in below[:10]:
            print(f"  {name} {view}: {key[0]} {key[1]} {slack:.3f} ns")
        if below:
            faults.append(f"{name} {view}: {len(below)} boundary slacks below zero, the worst "
                          f"{below[0][0]:.3f} ns at {below[0][1][0]} ({below[0][1][1]})")
    references = {clock: (model["reference"].get(clock), flat["reference"].get(clock))
                  for clock in set(model["reference"]) | set(flat["reference"])}
    for clock, (model_pin, flat_pin) in sorted(references.items()):
        if model_pin != flat_pin:
            print(f"{name}: port budgets of {clock} count from {model_pin} with tile models and {flat_pin} flat")
    by_size = sorted(compared, key=lambda entry: -abs(entry[0]))
    beyond = [entry for entry in by_size if abs(entry[0]) > AGREEMENT]
    for check in ("setup", "hold"):
        of_check = [entry for entry in compared if entry[1][1] == check]
        if of_check:
            worst = max(of_check, key=lambda entry: abs(entry[0]))
            print(f"{name} {check}: {len(of_check)} boundary pins, worst difference {worst[0]:+.3f} ns at "
                  f"{worst[1][0]} (model {worst[2]:.3f}, flat {worst[3]:.3f}), "
                  f"worst slack model {min(entry[2] for entry in of_check):.3f} "
                  f"flat {min(entry[3] for entry in of_check):.3f}")
    for difference, key, model_slack, flat_slack, endpoint in beyond[:20]:
        print(f"  {key[0]} {key[1]}: model {model_slack:.3f}, flat {flat_slack:.3f} ns, "
              f"{difference:+.3f} ns, flat endpoint {endpoint}")
    if beyond:
        faults.append(f"{name}: {len(beyond)} of {len(compared)} boundary slacks differ by more than "
                      f"{AGREEMENT} ns")
    return faults


def compare_constants(mode, tile, models):
    """Every tile input that the top holds at one value at all its tiles is
    held at that value by the tile's constraints of the mode, and the tile's
    constraints hold no input that the top drives."""
    at_top = {}
    for model in models:
        for pin, value in model["constant"].items():
            instance, _, port = pin.partition("/")
            at_top.setdefault(port, {}).setdefault(instance, set()).add(value)
    if not at_top:
        return [f"{mode}: the top's table holds no tile input"]
    faults = []
    for port in sorted(at_top):
        values = set().union(*at_top[port].values())
        held = values.pop() if len(values) == 1 else None
        own = tile["constant"].get(port)
        if own is None:
            faults.append(f"{mode}: {port} of the tile is not in the tile's table")
        elif held in ("0", "1") and own != held:
            state = "leave it free" if own == "X" else f"hold it at {own}"
            faults.append(f"{mode}: the top holds {port} of every tile at {held}, the tile's constraints {state}")
        elif held in (None, "X") and own != "X":
            driven = "drives it" if held == "X" else "gives its tiles " + " and ".join(sorted(set().union(
                *at_top[port].values())))
            faults.append(f"{mode}: the tile's constraints hold {port} at {own}, where the top {driven}")
    held = sorted(f"{port}={next(iter(set().union(*at_top[port].values())))}" for port in at_top
                  if set().union(*at_top[port].values()) in ({"0"}, {"1"}))
    print(f"{mode} constants: {len(at_top)} tile inputs, held by the top at every tile: {' '.join(held) or 'none'}")
    return faults


def grade_faults(name, period, tables):
    """A functional table must have been timed with the grade's core period."""
    faults = []
    for path, table in tables:
        found = table["period"].get("clk")
        if found is None:
            faults.append(f"{name}: {path} has no period record of clk")
        elif abs(found - period) > 1e-6:
            faults.append(f"{name}: {path} was timed with clk at {found:g} ns, not the grade's {period:g} ns")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "FLAT"),
                        help="tables of one mode and corner (NAME is MODE/CORNER), timed with tile models and flat")
    parser.add_argument("--tile", nargs=2, action="append", required=True, metavar=("MODE", "TABLE"),
                        help="the tile's own table in a mode, for the constants of its constraints")
    parser.add_argument("--grade", type=float, required=True, metavar="PERIOD",
                        help="the core period of the grade whose constraints every functional table must hold")
    parser.add_argument("--top", help="the top level, named in the first line")
    arguments = parser.parse_args()
    if arguments.top:
        print(f"check-flat-timing: {arguments.top}, grade of {arguments.grade:g} ns")
    else:
        print(f"check-flat-timing: grade of {arguments.grade:g} ns")

    faults = []
    models = {}
    for name, model_path, flat_path in arguments.pair:
        try:
            model = read_table(model_path)
            flat = read_table(flat_path)
            faults += compare(model, flat, name)
            models.setdefault(name.split("/")[0], []).append(model)
            if name.split("/")[0] == "func":
                faults += grade_faults(name, arguments.grade, ((model_path, model), (flat_path, flat)))
        except (OSError, TableError) as error:
            faults.append(str(error))
    tiles = dict(arguments.tile)
    if "func" in tiles:
        try:
            faults += grade_faults("func", arguments.grade, ((tiles["func"], read_table(tiles["func"])),))
        except (OSError, TableError) as error:
            faults.append(str(error))
    for mode in sorted(set(models) | set(tiles)):
        if mode not in tiles or mode not in models:
            faults.append(f"{mode}: the tile's table or the top's is missing")
            continue
        try:
            faults += compare_constants(mode, read_table(tiles[mode]), models[mode])
        except (OSError, TableError) as error:
            faults.append(str(error))

    for fault in faults:
        print(f"check-flat-timing: {fault}")
    print(f"check-flat-timing: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
