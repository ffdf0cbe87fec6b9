#!/usr/bin/env python3
"""Toggle rate and duty of each net of a SAIF file, as Tcl for flow/power.tcl."""

import argparse
import re
import sys

TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def fail(text):
    print(f"saif_activity: {text}", file=sys.stderr)
    sys.exit(1)


def parse(text):
    tokens = re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail("unbalanced parentheses")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        fail("unbalanced parentheses")
    return stack[0][0]


def children(group, key):
    return [item for item in group if isinstance(item, list) and item and item[0] == key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="instance path of the netlist, dots between levels")
    args = parser.parse_args()

    root = parse(open(args.saif).read())
    if root[0] != "SAIFILE":
        fail(f"{args.saif} is no SAIF file")
    header = {item[0]: item[1:] for item in root[1:] if isinstance(item, list)}
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            fail(f"{args.saif} has no {key}")
    match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", " ".join(header["TIMESCALE"]))
    if not match:
        fail(f"unknown time scale {header['TIMESCALE']}")
    step_ns = int(match.group(1)) * TIME_UNITS[match.group(2)]
    duration_ns = float(header["DURATION"][0]) * step_ns
    if duration_ns <= 0:
        fail("the run has no duration")

    # The nets of the scope itself; instances below it, such as macro
    # models, are left out.
    level = root
    for name in args.scope.split("."):
        found = [item for item in children(level, "INSTANCE") if item[1] == name]
        if not found:
            fail(f"{args.saif} has no instance {name} of {args.scope}")
        level = found[0]
    nets = [net for group in children(level, "NET") for net in group[1:]]
    if not nets:
        fail(f"{args.saif} has no nets under {args.scope}")

    with open(args.output, "w") as output:
        for net in nets:
            name = net[0].replace("\\", "")
            values = {item[0]: float(item[1]) for item in net[1:] if isinstance(item, list)}
            if "TC" not in values or "T1" not in values:
                fail(f"net {name} has no toggle count or high time")
            density = values["TC"] / duration_ns
            duty = values["T1"] * step_ns / duration_ns
            quoted = re.sub(r'([][$\\"])', r"\\\1", name)
            output.write(f'set "activity({quoted})" {{{density:.6g} {duty:.6g}}}\n')
    print(f"{len(nets)} nets over {duration_ns:.1f} ns")


if __name__ == "__main__":
    main()
