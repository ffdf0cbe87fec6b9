#!/usr/bin/env python3
"""Runs of the grade testbench: lists them from the sign-off configuration, or judges their logs."""
import argparse
import json
import sys
import tomllib


def list_runs(config, top):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    with open(settings["design"]) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    benches = [bench for bench in settings.get("extra_bench", []) if bench.get("top") == top]
    if len(benches) != 1:
        print(f"bench-grade: {config} holds {len(benches)} extra benches of {top}, not one", file=sys.stderr)
        return 1
    runs = benches[0].get("plusargs", [])
    if not runs:
        print(f"bench-grade: the extra bench of {top} in {config} has no runs", file=sys.stderr)
        return 1

    # Sign-off adds the first clock's period last, and so does the target
    for plusargs in runs:
        print(f"{plusargs} +period_ns={period}")
    return 0


def judge(logs):
    failed = 0
    for name, path in logs:
        try:
            with open(path) as handle:
                lines = [line.rstrip() for line in handle]
        except OSError as error:
            print(f"bench-grade: {name}: no log ({error.strerror})")
            failed += 1
            continue
        verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        errors = [line for line in lines if "ERROR:" in line]
        status = lines[-1] if lines and lines[-1].startswith("simulator exit ") else "simulator exit unknown"
        if verdicts == ["BENCH PASS"] and not errors and status == "simulator exit 0":
            print(f"bench-grade: {name}: PASS")
            continue
        failed += 1
        verdict = verdicts[-1] if verdicts else "no verdict"
        print(f"bench-grade: {name}: FAIL ({verdict}, {len(errors)} error lines, {status})")
        for line in errors[:5]:
            print(f"    {line}")
    if not logs:
        print("bench-grade: no run to judge")
        return 1
    print(f"bench-grade: {len(logs) - failed} of {len(logs)} runs passed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", metavar="CONFIG", help="print each run's plusargs")
    parser.add_argument("--top", default="bicske_dds_grade_tb")
    parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("NAME", "LOG"))
    options = parser.parse_args()
    if options.list:
        return list_runs(options.list, options.top)
    return judge(options.run)


if __name__ == "__main__":
    sys.exit(main())
