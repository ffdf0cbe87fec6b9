#!/usr/bin/env python3

import argparse
import json
import sys

# Paths of the description, and the bench's case folder, move into the tree
PATH_KEYS = ("files", "inc")
BENCH_PATH_KEYS = ("files", "inc", "data")


def prefixed(description, prefix):
    result = json.loads(json.dumps(description))
    for key in PATH_KEYS:
        result[key] = [prefix + path for path in result.get(key, [])]
    for key in BENCH_PATH_KEYS:
        result["bench"][key] = [prefix + path for path in result["bench"].get(key, [])]
    result["model"] = prefix + result["model"]
    result["bench"]["plusargs"] = [f"{plusargs} +case_root={prefix}tests/cases/"
                                   for plusargs in result["bench"]["plusargs"]]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="the patched copy of the tree, from the project's root")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the output differs instead of writing it")
    arguments = parser.parse_args()

    prefix = arguments.tree.rstrip("/") + "/"
    description = json.load(open(prefix + "designs/bicske_dds.json"))
    text = json.dumps(prefixed(description, prefix), indent=2) + "\n"
    if arguments.check:
        if open(arguments.output).read() != text:
            sys.exit(f"{arguments.output} is not the patched tree's design description; "
                     f"rewrite it with flow/bicske_dds_eco/design_description.py")
        print(f"{arguments.output} matches the patched tree")
        return
    with open(arguments.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
