#!/usr/bin/env python3
"""The power of a hardened block's sign-off run as the top's macro_mw setting."""

import argparse
import json
import sys
from pathlib import Path


def fail(text):
    print(f"block_power: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder of the block's power run")
    parser.add_argument("--macro", required=True, help="the block's name in the top's configuration")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    report = Path(args.run) / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    data = json.loads(report.read_text())
    power = data.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        fail(f"the power check of {report} did not pass")
    watts = data.get("figures", {}).get("power_mw")
    if watts is None:
        fail(f"{report} has no figure power_mw")
    run = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")

    Path(args.output).write_text(
        f"# Written by scripts/block_power.py from {report}: {run}\n"
        f"[power]\nmacro_mw.{args.macro} = {watts!r}\n")
    print(f"{args.macro}: {watts:.3f} mW a copy")


if __name__ == "__main__":
    main()
