#!/usr/bin/env python3
# Deliberate test bug: raises the tile's IR drop in its sign-off report to 2.5%, over the tile's share.

import json

REPORT = "build/signoff/dds_tile/report.json"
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
