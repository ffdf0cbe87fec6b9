#!/usr/bin/env python3

import argparse
import re
import sys

ANNOTATION = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<corner>\w+), scope (?P<scope>[^)]+)\): "
    r"cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<missing>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty>\d+); negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<errors>\d+); "
    r"NTC .*?, (?P<infeasible>\d+) infeasible"
    r"(?:; coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<bare>\d+) not, (?P<default_rows>\d+) path rows at default\))?\s*$")
CHECKS = re.compile(r"^\[tchk\] timing checks \((?P<mode>[^,]+), unit (?P<unit>\w+)\): "
                    r"(?P<count>\d+) violation\(s\) on (?P<instances>\d+) instance\(s\)\s*$")
PORT_WIRE = re.compile(r"^\s*\(INTERCONNECT \S+ [^\s/]+ \(")
REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def read_log(path):
    annotations, checks = [], []
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("[sdf]"):
                found = ANNOTATION.match(line)
                if not found:
                    raise ValueError(f"unparsed annotation line: {line.strip()[:200]}")
                annotations.append({key: (value if key in ("file", "corner", "scope") or value is None else int(value))
                                    for key, value in found.groupdict().items()})
            elif line.startswith("[tchk]"):
                found = CHECKS.match(line)
                if not found:
                    raise ValueError(f"unparsed timing check line: {line.strip()[:200]}")
                checks.append(found.groupdict())
    return annotations, checks


def read_report(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != REPORT_HEADER:
            raise ValueError(f"{path}: unexpected header {header}")
        rows = []
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(REPORT_HEADER):
                raise ValueError(f"{path}:{number}: unparsed row")
            rows.append(dict(zip(REPORT_HEADER, fields)))
    return rows


def count_port_wires(path):
    with open(path) as stream:
        return sum(1 for line in stream if PORT_WIRE.match(line))


def judge_annotation(entry, port_wires):
    faults = []
    pairs = [("matched", "cells", "cells"), ("paths_applied", "paths", "delay paths"),
             ("checks_applied", "checks", "timing checks")]
    for applied, total, name in pairs:
        if entry[applied] != entry[total]:
            faults.append(f"{entry[total] - entry[applied]} of {entry[total]} {name} not applied")
    # Some wires that end at an output port of the scope stay unapplied
    # even with -sdf_port_wires (in the tile those of chain_out and status,
    # both left open by the testbench, while the open dac_data is applied).
    # Only such wires may be left over.
    if entry["wires"] - entry["wires_applied"] > port_wires:
        faults.append(f"{entry['wires'] - entry['wires_applied']} of {entry['wires']} wires not applied, "
                      f"of which at most {port_wires} may end at ports of the level")
    for key, name in [("missing", "cells not found"), ("mismatch", "cell type mismatches"),
                      ("unresolved", "unresolved wires"), ("skipped", "skipped constructs"),
                      ("errors", "parse errors"), ("infeasible", "infeasible negative limits"),
                      ("bare", "annotatable instances without any value")]:
        if entry[key]:
            faults.append(f"{entry[key]} {name}")
    if entry["cells"] == 0 or entry["checks"] == 0:
        faults.append("the file annotated no cell or no timing check")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdf", required=True, help="the annotated file, for its wires to ports")
    parser.add_argument("--off-chain-cell", action="append", default=[],
                        help="cell whose violations are listed but do not fail the run")
    arguments = parser.parse_args()

    try:
        annotations, checks = read_log(arguments.log)
        rows = read_report(arguments.report)
        port_wires = count_port_wires(arguments.sdf)
    except (OSError, ValueError) as error:
        print(f"timed shift: {error}")
        return 1

    faults = []
    if len(annotations) != 1:
        faults.append(f"{len(annotations)} annotation summaries in the log, where one was expected")
    for entry in annotations:
        print(f"annotation: {entry['file']} at {entry['scope']}, {entry['corner'].lower()} values: "
              f"{entry['matched']} of {entry['cells']} cells, {entry['paths_applied']} of {entry['paths']} delay paths, "
              f"{entry['wires_applied']} of {entry['wires']} wires, {entry['checks_applied']} of {entry['checks']} timing checks")
        if entry["partial"] is not None:
            print(f"annotation: {entry['full']} of {entry['annotatable']} instances in full, {entry['partial']} in part "
                  f"({entry['default_rows']} delay paths at the model's default)")
        print(f"annotation: {entry['empty']} empty delay values, {entry['clamped']} negative delays clamped")
        if entry["wires_applied"] != entry["wires"]:
            print(f"annotation: {entry['wires'] - entry['wires_applied']} wires not applied, "
                  f"where {port_wires} wires of the file end at ports of the level")
        faults += judge_annotation(entry, port_wires)

    if len(checks) != 1:
        faults.append(f"{len(checks)} timing check summaries in the log, where one was expected")
    else:
        summary = checks[0]
        if int(summary["count"]) != len(rows):
            faults.append(f"the log counts {summary['count']} violations and the report lists {len(rows)}")
        if "ON" not in summary["mode"]:
            faults.append(f"violations do not set their flops to X ({summary['mode']})")

    by_instance = {}
    for row in rows:
        key = (row["instance"], row["cell"], row["check"])
        by_instance[key] = by_instance.get(key, 0) + 1
    listed = 0
    for (instance, cell, check), count in sorted(by_instance.items()):
        off_chain = cell in arguments.off_chain_cell
        print(f"violation: {count} x {check} at {instance} ({cell}){', off the chains' if off_chain else ''}")
        if off_chain:
            listed += count
        else:
            faults.append(f"{count} {check} violations at {instance}")
    print(f"timing checks: {len(rows)} violations, {listed} of them on cells off the chains")

    for fault in faults:
        print(f"timed shift: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
