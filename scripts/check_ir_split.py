#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import sys

FIGURE = re.compile(r"^ir_drop(_.+)?_pct$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def drop_figures(report):
    figures = {}
    for source in (report.get("figures", {}), report.get("checks", {}).get("ir", {}).get("figures", {})):
        for name, value in source.items():
            if FIGURE.match(name):
                # A report gives each figure as a table with its value
                if isinstance(value, dict):
                    value = value.get("value")
                if isinstance(value, bool) or not isinstance(value, (int, float)):
                    raise ValueError(f"figure {name} is not a number: {value!r}")
                figures[name] = float(value)
    return figures


def check_level(root, level, limit, layouts, path):
    if not os.path.exists(path):
        return [f"{level}: no sign-off report at {path}"]
    with open(path) as stream:
        report = json.load(stream)

    faults = []
    if "ir" in report.get("not_run", []):
        faults.append(f"{level}: the sign-off run left out the ir check")
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status not in ("pass", "fail"):
        faults.append(f"{level}: the ir check ended as {status or 'missing'}")

    # The figure counts only if it was measured on the layout that is there now.
    inputs = report.get("inputs", {})
    named = [(name, file, label) for name, file, label in layouts if name in inputs]
    if not named:
        faults.append(f"{level}: the report names none of {', '.join(name for name, _, _ in layouts)} among its inputs")
    for name, file, label in named:
        if not os.path.exists(file):
            faults.append(f"{level}: {label} is missing")
        elif sha256(file) != inputs[name]:
            faults.append(f"{level}: the report was made on another {label}")

    figures = drop_figures(report)
    if not figures:
        faults.append(f"{level}: the report holds no IR drop figure")
    for name, value in sorted(figures.items()):
        verdict = "pass" if value <= limit else "FAIL"
        print(f"{level}: {name} {value:.3f} %, limit {limit:.1f} %, {verdict}")
        if value > limit:
            faults.append(f"{level}: {name} is {value:.3f} %, over the {limit:.1f} % share")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "LIMIT_PCT"), required=True)
    parser.add_argument("--layout", nargs=2, action="append", metavar=("NAME", "FILE"), default=[],
                        help="layout file of a level, relative to the root, as the report names it")
    parser.add_argument("--input", nargs=3, action="append", metavar=("NAME", "KEY", "FILE"), default=[],
                        help="layout file of a level that the report names KEY, read from FILE")
    parser.add_argument("--report", nargs=2, action="append", metavar=("NAME", "FILE"), default=[],
                        help="sign-off report of a level (default: build/signoff/NAME/report.json under the root)")
    arguments = parser.parse_args()

    faults = []
    for level, limit in arguments.level:
        layouts = [(path, os.path.join(arguments.root, path), path) for name, path in arguments.layout if name == level]
        layouts += [(key, file, f"{key} (read from {file})") for name, key, file in arguments.input if name == level]
        reports = [file for name, file in arguments.report if name == level]
        report = reports[-1] if reports else os.path.join(arguments.root, "build", "signoff", level, "report.json")
        try:
            faults += check_level(arguments.root, level, float(limit), layouts, report)
        except (OSError, ValueError) as error:
            faults.append(f"{level}: {error}")

    for fault in faults:
        print(f"check-ir-split: {fault}")
    print(f"check-ir-split: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
