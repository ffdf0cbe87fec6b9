#!/usr/bin/env python3
"""Runs of a testbench: lists them from a sign-off configuration or a design description, or judges their logs."""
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


def run_tests(plusargs):
    return plusargs.split()[0].removeprefix("+test=").split(",")


def list_design_runs(path, tests, extra, label, containing="", added=()):
    with open(path) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if containing:
        runs = [plusargs for plusargs in runs if any(test.startswith(containing) for test in run_tests(plusargs))]
        if not runs:
            print(f"{label}: {path} has no run of a test that begins with {containing}", file=sys.stderr)
            return 1
    runs = [*runs, *added]
    if tests:
        runs = [plusargs for plusargs in runs if set(run_tests(plusargs)) & set(tests)]
        missing = sorted(set(tests) - {test for plusargs in runs for test in run_tests(plusargs)})
        if missing:
            print(f"{label}: {path} has no run of {', '.join(missing)}", file=sys.stderr)
            return 1
    if not runs:
        print(f"{label}: {path} has no runs", file=sys.stderr)
        return 1
    for plusargs in runs:
        print(" ".join([plusargs, *extra, f"+period_ns={period}"]))
    return 0


def judge(logs, label="bench-grade"):
    failed = 0
    for name, path in logs:
        try:
            with open(path) as handle:
                lines = [line.rstrip() for line in handle]
        except OSError as error:
            print(f"{label}: {name}: no log ({error.strerror})")
            failed += 1
            continue
        verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        errors = [line for line in lines if "ERROR:" in line]
        status = lines[-1] if lines and lines[-1].startswith("simulator exit ") else "simulator exit unknown"
        if verdicts == ["BENCH PASS"] and not errors and status == "simulator exit 0":
            print(f"{label}: {name}: PASS")
            continue
        failed += 1
        verdict = verdicts[-1] if verdicts else "no verdict"
        print(f"{label}: {name}: FAIL ({verdict}, {len(errors)} error lines, {status})")
        for line in errors[:5]:
            print(f"    {line}")
    if not logs:
        print(f"{label}: no run to judge")
        return 1
    print(f"{label}: {len(logs) - failed} of {len(logs)} runs passed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", metavar="CONFIG", help="print each run's plusargs")
    parser.add_argument("--top", default="bicske_dds_grade_tb")
    parser.add_argument("--design", metavar="JSON", help="print each run's plusargs of the design's own bench")
    parser.add_argument("--tests", default="", help="with --design, the tests to run, all by default")
    parser.add_argument("--extra", action="append", default=[], help="with --design, a plusarg added to each run")
    parser.add_argument("--containing", default="", help="with --design, only runs with a test that begins so")
    parser.add_argument("--add", action="append", default=[], help="with --design, a run of its own added to the list")
    parser.add_argument("--label", default="bench-grade", help="name of the target in the lines printed")
    parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("NAME", "LOG"))
    options = parser.parse_args()
    if options.list:
        return list_runs(options.list, options.top)
    if options.design:
        return list_design_runs(options.design, options.tests.split(), options.extra, options.label,
                                options.containing, options.add)
    return judge(options.run, options.label)


if __name__ == "__main__":
    sys.exit(main())
