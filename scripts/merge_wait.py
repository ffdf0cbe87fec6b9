#!/usr/bin/env python3

import argparse
import re
import sys

MONITOR = re.compile(r"^merge wait: (\d+) register writes, longest wait (\d+) cycles \(taken at ([\d.]+) ns\), "
                     r"(\d+) waited more than (\d+) cycles, longest busy stretch (\d+) cycles$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")


def read_log(path):
    """The monitor's figures and the bench's last verdict of one run, or the reason they are missing."""
    figures = None
    verdict = None
    try:
        with open(path, errors="replace") as stream:
            for line in stream:
                line = line.rstrip("\n")
                match = MONITOR.match(line)
                if match:
                    if figures is not None:
                        return None, None, "the monitor reported twice"
                    figures = {
                        "writes": int(match.group(1)),
                        "longest": int(match.group(2)),
                        "at_ns": float(match.group(3)),
                        "beyond": int(match.group(4)),
                        "bound": int(match.group(5)),
                        "busy": int(match.group(6)),
                    }
                match = VERDICT.match(line)
                if match:
                    verdict = match.group(1)
    except OSError as error:
        return None, None, f"no log: {error.strerror}"
    if figures is None:
        return None, verdict, "no line of the monitor"
    if verdict is None:
        return figures, None, "the bench gave no verdict"
    return figures, verdict, None


def test_name(run):
    for word in run.split(","):
        if word.startswith("test="):
            return word[len("test="):]
    return ""


def main():
    parser = argparse.ArgumentParser(
        description="Longest wait of a register write in the chain merge, by run and overall.")
    parser.add_argument("--run", action="append", default=[], nargs=2, metavar=("NAME", "LOG"),
                        help="a run and its log")
    parser.add_argument("--quiet", action="append", default=[], metavar="TEST",
                        help="a test that writes no chain register, so that its runs may see none")
    args = parser.parse_args()
    if not args.run:
        print("merge-wait: no runs")
        return 1

    problems = []
    longest = None
    rows = []
    for name, path in args.run:
        figures, verdict, problem = read_log(path)
        if problem:
            problems.append(f"{name}: {problem} ({path})")
        if figures is None:
            rows.append((name, verdict or "-", "-", "-", "-", "-"))
            continue
        if figures["writes"] == 0 and test_name(name) not in args.quiet:
            problems.append(f"{name}: no register write reached the merge")
        if figures["beyond"]:
            problems.append(f"{name}: {figures['beyond']} register writes waited more than {figures['bound']} cycles")
        rows.append((name, verdict or "-", str(figures["writes"]), str(figures["longest"]),
                     str(figures["beyond"]), str(figures["busy"])))
        if figures["writes"] and (longest is None or figures["longest"] > longest[1]):
            longest = (name, figures["longest"], figures["at_ns"], figures["bound"])

    header = ("run", "bench", "writes", "longest wait", "over the bound", "busy stretch")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column])
                        for column, text in enumerate(row)).rstrip())
    if longest is not None:
        print(f"merge-wait: longest wait {longest[1]} cycles, in {longest[0]} (taken at {longest[2]:.1f} ns), "
              f"against the merge's bound of {longest[3]} cycles")
    for problem in problems:
        print(f"merge-wait: {problem}")
    print(f"merge-wait: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
