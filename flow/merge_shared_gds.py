#!/usr/bin/env python3

import argparse
import os
import re
import sys

import merge_gds

SRAM = re.compile(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)\s", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(
        description="Stream a routed level that runs another level's scripts to GDS, "
                    "with the SRAMs that its own DEF places.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--scripts", required=True, choices=sorted(merge_gds.LEVELS),
                        help="the level whose scripts it runs")
    parser.add_argument("--build", required=True, help="build folder")
    arguments = parser.parse_args()

    def_file = os.path.join(arguments.build, arguments.level, "final", "final.def")
    if not os.path.isfile(def_file):
        sys.exit(f"missing input {def_file}")
    with open(def_file) as stream:
        memories = sorted(set(SRAM.findall(stream.read())))
    if not memories:
        sys.exit(f"{def_file} places no SRAM")
    print(f"{arguments.level}: SRAMs {' '.join(memories)}")

    merge_gds.LEVELS[arguments.level] = {
        "memories": memories,
        "blocks": merge_gds.LEVELS[arguments.scripts]["blocks"],
    }
    sys.argv = [sys.argv[0], "--level", arguments.level, "--build", arguments.build]
    merge_gds.main()


if __name__ == "__main__":
    main()
