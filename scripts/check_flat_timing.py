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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "FLAT"),
                        help="tables of one mode and corner, timed with tile models and flat")
    arguments = parser.parse_args()

    faults = []
    for name, model_path, flat_path in arguments.pair:
        try:
            faults += compare(read_table(model_path), read_table(flat_path), name)
        except (OSError, TableError) as error:
            faults.append(str(error))

    for fault in faults:
        print(f"check-flat-timing: {fault}")
    print(f"check-flat-timing: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
