#!/usr/bin/env python3

import argparse
import re
import sys

# Timing groups that hold checks rather than delays
CHECKS = re.compile(r"(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold|nochange)_")
TEMPLATE_USE = re.compile(r"\((template_\w+)\)")


class ViewError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ViewError(f"group at line {start + 1} is not closed")


def attribute(lines, name):
    for line in lines:
        found = re.match(rf"\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if found:
            return found.group(1).strip()
    return ""


# Each timing group of a file by pin, related pin, type and condition
def timing_groups(lines, path):
    groups = {}
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            end = group_end(lines, index)
            body = lines[index:end + 1]
            key = (pin, attribute(body, "related_pin"), attribute(body, "timing_type"),
                   attribute(body, "sdf_cond"), attribute(body, "when"))
            if key in groups:
                raise ViewError(f"{path}: two timing groups for {key}")
            groups[key] = (index, end)
            index = end
        index += 1
    if not groups:
        raise ViewError(f"{path}: no timing groups")
    return groups


def templates(lines):
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", line)
        if match:
            found[match.group(1)] = (index, group_end(lines, index))
    return found


def rename(text, prefix="derated_"):
    return TEMPLATE_USE.sub(lambda match: f"({prefix}{match.group(1)})", text)


def merge(delays, checks, delays_path, checks_path):
    delay_groups = timing_groups(delays, delays_path)
    check_groups = timing_groups(checks, checks_path)
    wanted = {key for key in delay_groups if CHECKS.match(key[2])}
    offered = {key for key in check_groups if CHECKS.match(key[2])}
    if wanted != offered:
        different = sorted(wanted ^ offered)[0]
        raise ViewError(f"the two views differ in their checks, such as {different}")
    if not wanted:
        raise ViewError("the views hold no checks")
    used = set()
    replacements = {}
    for key in wanted:
        start, end = check_groups[key]
        body = checks[start:end + 1]
        used.update(TEMPLATE_USE.findall("\n".join(body)))
        replacements[delay_groups[key][0]] = (delay_groups[key][1], [rename(line) for line in body])

    known = templates(checks)
    extra = []
    for name in sorted(used):
        if name not in known:
            raise ViewError(f"{checks_path}: template {name} is not defined")
        start, end = known[name]
        extra.extend(rename(line) for line in checks[start:end + 1])

    cells = [index for index, line in enumerate(delays) if re.match(r"\s*cell\s*\(", line)]
    if len(cells) != 1:
        raise ViewError(f"{delays_path}: {len(cells)} cells, one expected")
    output = []
    index = 0
    while index < len(delays):
        if index == cells[0]:
            output.extend(extra)
        if index in replacements:
            end, body = replacements[index]
            output.extend(body)
            index = end + 1
            continue
        output.append(delays[index])
        index += 1
    return output, len(wanted)


def pin_group(lines, pin, path):
    for index, line in enumerate(lines):
        if re.match(rf"\s*pin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{", line):
            return index, group_end(lines, index)
    raise ViewError(f"{path}: no pin {pin}")


# The check groups of one pin, taken from another view into the merged one,
# where that pin has none
def add_pin_checks(merged, pin, source, source_path):
    groups = sorted((span, key) for key, span in timing_groups(source, source_path).items() if key[0] == pin)
    if not groups:
        raise ViewError(f"{source_path}: pin {pin} has no timing groups")
    for _, key in groups:
        if not CHECKS.match(key[2]):
            raise ViewError(f"{source_path}: pin {pin} has a delay arc, {key}")
    start, end = pin_group(merged, pin, "the merged view")
    if any(re.match(r"\s*timing\s*\(", line) for line in merged[start:end]):
        raise ViewError(f"pin {pin} has timing groups in the merged view already")

    prefix = re.sub(r"\W", "_", pin) + "_"
    used = set()
    body = []
    for (first, last), _ in groups:
        lines = source[first:last + 1]
        used.update(TEMPLATE_USE.findall("\n".join(lines)))
        body.extend(rename(line, prefix) for line in lines)
    known = templates(source)
    extra = []
    for name in sorted(used):
        if name not in known:
            raise ViewError(f"{source_path}: template {name} is not defined")
        first, last = known[name]
        extra.extend(rename(line, prefix) for line in source[first:last + 1])

    cells = [index for index, line in enumerate(merged) if re.match(r"\s*cell\s*\(", line)]
    merged[end:end] = body
    merged[cells[0]:cells[0]] = extra
    return len(groups)


def main():
    parser = argparse.ArgumentParser(
        description="Join the delays of one timing view with the checks of another.")
    parser.add_argument("--delays", required=True, help="view whose delay arcs are kept")
    parser.add_argument("--checks", required=True, help="view whose check arcs are taken")
    parser.add_argument("--pin-checks", nargs=2, action="append", default=[], metavar=("PIN", "VIEW"),
                        help="a pin without arcs in the other views, whose checks are taken from VIEW")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    added = []
    try:
        delays = read_lines(arguments.delays)
        checks = read_lines(arguments.checks)
        output, count = merge(delays, checks, arguments.delays, arguments.checks)
        for pin, path in arguments.pin_checks:
            added.append(f"{add_pin_checks(output, pin, read_lines(path), path)} of {pin} from {path}")
    except ViewError as error:
        print(f"ERROR {error}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"{arguments.output}: {count} check groups from {arguments.checks}"
          + "".join(f", {entry}" for entry in added))
    return 0


if __name__ == "__main__":
    sys.exit(main())
