#!/usr/bin/env python3
"""Write formal/crossing_hold.sv with another bound on the clk edges per pclk period.

Usage: crossing_edges.py LOW HIGH OUT.sv
Every pclk period then holds at least LOW and at most HIGH clk rising edges
(release 1.6's proof: 2 and 3).
"""
import pathlib
import sys

low, high, out = int(sys.argv[1]), int(sys.argv[2]), pathlib.Path(sys.argv[3])
if not 1 <= low <= high <= 6:
    sys.exit("bounds must satisfy 1 <= LOW <= HIGH <= 6")
root = pathlib.Path(__file__).resolve().parents[2]
text = (root / "formal" / "crossing_hold.sv").read_text()

edits = [
    ("logic [1:0] clk_edges = 2'd0;          // since the last pclk edge, up to 3",
     f"logic [2:0] clk_edges = 3'd0;          // since the last pclk edge, up to {high}"),
    ("clk_edges <= 2'd0;", "clk_edges <= 3'd0;"),
    ("end else if (clk_rise && (clk_edges < 2'd3)) begin\n      clk_edges <= clk_edges + 2'd1;",
     f"end else if (clk_rise && (clk_edges < 3'd{high})) begin\n      clk_edges <= clk_edges + 3'd1;"),
    ("assume ((3'(clk_edges) + 3'(clk_rise)) >= 3'd2);",
     f"assume ((4'(clk_edges) + 4'(clk_rise)) >= 4'd{low});"),
    ("assume (clk_edges < 2'd3);", f"assume (clk_edges < 3'd{high});"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"crossing_hold.sv has changed, not found once: {old!r}")
    text = text.replace(old, new)
out.write_text(text)
