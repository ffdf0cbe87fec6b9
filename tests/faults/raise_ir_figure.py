#!/usr/bin/env python3
# Deliberate test bug: raises the IR drop in a level's sign-off report (the tile's unless named) to 2.5%, over the tile's share and the top's.

import json
import sys

LEVEL = sys.argv[1] if len(sys.argv) > 1 else "dds_tile"
REPORT = f"build/signoff/{LEVEL}/report.json"
DROP_PCT = 2.5

with open(REPORT) as stream:
    report = json.load(stream)
for figures in (report["figures"], report["checks"]["ir"]["figures"]):
    entry = figures["ir_drop_pct"]
    if isinstance(entry, dict):
        entry["value"] = DROP_PCT
    else:
        figures["ir_drop_pct"] = DROP_PCT
with open(REPORT, "w") as stream:
    json.dump(report, stream, indent=1)
print(f"{REPORT}: ir_drop_pct set to {DROP_PCT}")
