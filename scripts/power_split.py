#!/usr/bin/env python3
"""Power of sign-off runs and of the flow's estimates by group and by unit, as reStructuredText tables."""

import argparse
import csv
import json
import sys
from pathlib import Path

GROUPS = [
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
    ("total", "power_mw"),
]

GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def fail(text):
    print(f"power_split: {text}", file=sys.stderr)
    sys.exit(1)


def read_run(spec):
    if "=" not in spec:
        fail(f"a run is LABEL=FOLDER, not {spec}")
    label, folder = spec.split("=", 1)
    folder = Path(folder)
    if (folder / "report.json").is_file():
        report = folder / "report.json"
        table = folder / "power" / "instances.tsv"
        figures = json.loads(report.read_text())["figures"]
    else:
        report = folder / "power.json"
        table = folder / "instances.tsv"
        if not report.is_file():
            fail(f"{folder} holds neither a sign-off report.json nor an estimate's power.json")
        figures = estimate_figures(report)
    if not table.is_file():
        fail(f"{table} is missing")
    for _, key in GROUPS:
        if key not in figures:
            fail(f"{report} has no figure {key}")
    units = {}
    with table.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in rows.fieldnames:
                fail(f"{table} has no column {field}")
        for row in rows:
            try:
                watts = float(row["total_w"])
            except ValueError:
                fail(f"{table}: unreadable power {row['total_w']!r} of {row['instance']}")
            units.setdefault(unit_of(row["instance"], row["cell"]), 0.0)
            units[unit_of(row["instance"], row["cell"])] += watts * 1000.0
    return label, figures, units


# The timer's own groups; pads count with the macros.
def estimate_figures(report):
    groups = json.loads(report.read_text())
    for name in ("Clock", "Sequential", "Combinational", "Macro", "Pad", "Total"):
        if name not in groups or "total" not in groups[name]:
            fail(f"{report} has no group {name}")
    return {
        "clock_power_mw": groups["Clock"]["total"] * 1000.0,
        "sequential_power_mw": groups["Sequential"]["total"] * 1000.0,
        "combinational_power_mw": groups["Combinational"]["total"] * 1000.0,
        "macro_power_mw": (groups["Macro"]["total"] + groups["Pad"]["total"]) * 1000.0,
        "power_mw": groups["Total"]["total"] * 1000.0,
    }


def unit_of(instance, cell):
    if cell.startswith("RM_IHP"):
        return "SRAMs"
    if cell == "dds_tile":
        return "tiles (counted in the macro group)"
    if cell in GATE_CELLS:
        return "clock gates"
    if instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock tree buffers"
    if instance.startswith("u_") and "." in instance:
        return "``" + instance.split(".", 1)[0] + "`` registers"
    if instance.startswith("spare_"):
        return "spare cells"
    return "other logic and buffers"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, help="LABEL=sign-off output folder of a level")
    args = parser.parse_args()
    runs = [read_run(spec) for spec in args.run]

    header = ["group (mW)"] + [label for label, _, _ in runs]
    rows = [[name] + [f"{figures[key]:.2f}" for _, figures, _ in runs] for name, key in GROUPS]
    rows.append(["own (total less macros)"] +
                [f"{figures['power_mw'] - figures['macro_power_mw']:.2f}" for _, figures, _ in runs])
    print(table(header, rows))
    print()

    names = sorted({name for _, _, units in runs for name in units},
                   key=lambda name: -max(units.get(name, 0.0) for _, _, units in runs))
    header = ["instances (mW)"] + [label for label, _, _ in runs]
    rows = [[name] + [f"{units[name]:.3f}" if name in units else "" for _, _, units in runs] for name in names]
    print(table(header, rows))


if __name__ == "__main__":
    main()
