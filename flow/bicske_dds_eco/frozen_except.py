#!/usr/bin/env python3

import argparse
import re
import sys

BEGIN = "# Removed cells, written by flow/bicske_dds_eco/frozen_except.py from the functional patch's report"
END = "# End of removed cells"


def removed_cells(report):
    names = []
    for line in open(report):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "removed":
            if len(fields) != 3:
                sys.exit(f"{report}: unreadable line '{line.strip()}'")
            names.append(fields[1])
    return sorted(names)


def block(names):
    lines = [BEGIN, "except = ["]
    lines += [f'  "{name}",' for name in names]
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report of the functional patch")
    parser.add_argument("--config", required=True, help="sign-off configuration of the ECO")
    parser.add_argument("--check", action="store_true", help="fail if the configuration lists other cells")
    arguments = parser.parse_args()

    names = removed_cells(arguments.report)
    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"{arguments.config}: expected one block of removed cells, found {len(found)}")
    listed = sorted(re.findall(r'^\s*"([^"]+)",$', found[0], re.M))
    if arguments.check:
        if listed != names:
            missing = sorted(set(names) - set(listed))
            extra = sorted(set(listed) - set(names))
            sys.exit(f"{arguments.config}: [frozen] except differs from the patch: "
                     f"{len(missing)} removed cells not listed, {len(extra)} listed cells not removed")
        print(f"{arguments.config}: [frozen] except lists the {len(names)} removed cells")
        return
    with open(arguments.config, "w") as out:
        out.write(pattern.sub(lambda match: block(names), text))
    print(f"{arguments.config}: [frozen] except now lists {len(names)} removed cells")


if __name__ == "__main__":
    main()
