Trial placement of both levels
==============================

Commit 90a28f2, built from a clean checkout with ``make place`` at four
threads. Both levels were placed from their synthesized netlists with scan
flops swapped in and the RTL's clock gates in place, then timed at the slow
corner (1.08 V, 125 C) with placement-based parasitics, ideal clocks, 5%
derates and 3% setup uncertainty. The specification asks for a worst setup
slack no worse than -0.375 ns (5% of the period) at this stage.

======================  ==========  ============
figure                  dds_tile    bicske_dds
======================  ==========  ============
worst setup slack (ns)  +0.530      +0.327
total negative (ns)     0           0
worst hold slack (ns)   +0.159      +0.019
cell area (um2)         286,229     456,928
utilization             58.3%       39.7%
route overflow          0           1,270
run time                7 s         24 s
======================  ==========  ============

The tile's worst path runs from the fire decision into the phase adder's
top bit, which is the single-cycle three-operand add the specification
calls out. The top's worst path runs from the chain head's timestamp bits
into the ramp players' command slots, across the die from the west region
to the south band.

An earlier top run failed its own timing-setup check with four
unconstrained endpoints at the reset synchronizers' first stages: the reset
inputs had a max-delay bound but no start point. A zero input delay on each
reset's own clock fixed it (commit 90a28f2).

Not judged at this stage: the top's global-route overflow, which gathers in
the SRAM column channel where the ramp players' logic spreads, and hold,
which is repaired after the clock tree. The tile's timing view used by the
top is written from the placed tile with ideal clocks, so the top's boundary
paths are estimates until the routed views exist.
