Tile layout of release 1.4
==========================

Release 1.4 gives the tile a new outline, derived from its gated logic, and
places its south pins by query again. We built it twice: on the RTL of
release 1.3 while the gating was written (commit 3d8f5b4, RTL of 536f6f1),
and on the gated RTL of main (commit 56858ca). Both were built
with ``make final-dds_tile views-dds_tile THREADS=4`` and judged with
``signoff run signoff/dds_tile.toml --only timing,layout`` (build/so-tile).

Outline
-------

The floorplan stage sizes the core from the synthesized cell area with
every flop counted as its scan twin, adds 4% for placement repair, divides
by 0.58 and makes the core twice as tall as wide. The chain pins keep the
corridor of earlier releases (y = 30.24 + 0.84 *i* um, matched bit for bit
on the west and east edges). The other pins get a first place on the south
edge at the floorplan, with ``clk`` at its middle, and move next to their
registers after the first placement, as in release 1.1. ``pin_source
frozen`` in flow/dds_tile/setup.tcl brings back the die and pins of
flow/dds_tile/frozen_pins.tcl, which scripts/freeze_pins.py writes from a
released layout. In a scratch copy we wrote that file from the final DEF of
56858ca and built floorplan and placement with ``pin_source frozen``. The
placed DEF had the same die and all 312 pin shapes of the final DEF. The
committed frozen_pins.tcl is still that of release 1.1.

=========================  ====================  ====================
figure                     RTL of 536f6f1        gated RTL (56858ca)
=========================  ====================  ====================
cell area after scan swap  269,640 um2           253,909 um2
core                       492.48 x 982.80 um    478.08 x 952.56 um
die                        502.08 x 997.92 um    487.68 x 967.68 um
die area                   501,036 um2           471,918 um2
placed cell area           289,687 um2           270,933 um2
utilization at placement   59.9%                 59.5%
utilization, final         61.5%                 61.9%
=========================  ====================  ====================

Without gating the outline missed the 482,000 um2 goal by 19,036 um2
(3.9%). The gated RTL takes 15,731 um2 off the cells after the scan swap,
mostly the hold selects of the update control (logic and muxes), and
its die is 10,082 um2 under the goal.

Placement adds more than the 4% allowance. Cells by class of the gated
RTL, before placement (with scan twins) and placed:

=============  ======  ===========  ======  ===========
class          cells   area (um2)   placed  area (um2)
=============  ======  ===========  ======  ===========
flops          2,036   129,320      2,036   129,316
logic          11,246  110,767      11,396  112,282
inverters      1,756   9,645        2,239   12,626
buffers        366     3,329        1,488   11,298
clock gates    21      648          21      648
muxes          8       185          9       205
ties           2       15           4       29
spare cells                         360     4,529
total                  253,909              270,933
=============  ======  ===========  ======  ===========

Port buffers, the reset tree and the fanout repair make most of the new
buffers, and setup repair most of the new inverters. Placement adds 4.9%
and the spares 1.8%, so the tile lands at 59.5%, inside the floorplan
check's 58% within 2 points. A core sized for exactly 58% at placement
(6.7% allowance) would give a die of 493.44 x 982.80 um (484,954 um2),
2,954 um2 over the goal. An allowance of 5%, the repair alone, gave a die
of 489.12 x 975.24 um (477,009 um2) but only 59.3% placed, because repair
grew with the longer wires. We kept the 4% of the specification's
derivation.

Clock gates and tree
--------------------

The gated RTL has 21 gates of 16 to 64 registers. The tree builder builds a
subtree below each gate and moves the gate next to its registers (2 to 52
um from their centre at the clock stage). We first moved each gate to that
centre ourselves after global placement. On the release 1.3 RTL this grew
the tree from 446 to 609 buffers with no gain in the gate's place, since the
builder moved it there anyway, so the flow leaves the gates to the builder
and only checks and reports them.

The placement, clock, route and ECO stages stop if a gate of the netlist is
missing, changed or has no register behind it (``check_clock_gates``, seen
failing on a database with a gate's test enable cut and on one without the
gate). ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1`` are in the repair's
dont_use list, and every stage kept all 21 gates.

The builder takes each gate's clock from the upper levels of the tree (0.39
to 0.60 ns at the slow corner) and balances its registers against the free
ones with buffers below the gate, so the registers see their edge 0.51 to
0.79 ns after the gate, against the 0.2 to 0.4 ns that the specification
expected. 444 of the tree's 714 buffers stand below a gate and run only
while it is open. Building the gated subtrees first and the trunk after
them (two tree builder calls) gave subtrees just as deep, a later and wider
tree (1.17 to 1.42 ns, 257 ps) and less setup slack (+0.345 against +0.433
ns after the tree), and was dropped. Subtrees built without skew on purpose
were as deep again (0.40 to 0.87 ns).

Enable slack at the slow corner, extracted wires, from reports/eco.gates.rpt:

=========================================================  =========
gate                                                       slack
=========================================================  =========
``u_update.u_pending_fire_time_gate``                      +0.559 ns
``u_update.u_command_queue.u_tail_time_gate``              +0.813 ns
``u_update.u_segment_queue.u_tail_time_gate``              +0.843 ns
``u_realign.u_delta_gate`` (best)                          +5.595 ns
=========================================================  =========

Sign-off finds the same gate's enable at +0.704 ns, with the tile's worst
setup path (+0.626 ns) from the ``position`` straps.

Figures
-------

Sign-off subsets ``timing,layout`` on the gated layout (56858ca), every
item passed:

==================================  ============  ================
figure                              target        result
==================================  ============  ================
setup slack, all corners and modes  +0.300 ns     +0.626 ns
hold slack, all corners and modes   +0.040 ns     +0.087 ns
power at the workload               13.38 mW      9.93 mW
clock power                                       2.52 mW
die area                            482,000 um2   471,918 um2
tile insertion, slow corner         2.7 ns        0.93 to 1.13 ns
tile skew                           0.6 ns        0.168 ns
clock slew at registers, typical    150 ps        60 ps
port registers off the mean, slow   0.3 ns        0.086 ns
static IR drop                      2.0%          0.061%
router violations                   0             0
==================================  ============  ================

The release 1.3 RTL in the new outline read 15.86 mW (clock 4.04 mW) and
+0.462 / +0.074 ns. The power figure is sign-off's, on the routed layout.
Power at placement was not measured. Sign-off's power check on the placed
DEF stops because extraction finds no routed net. The router's own
report_power with the workload's pin activity read 7.55 mW on the routed
database against sign-off's 9.93 mW, its flops' internal power about half
of sign-off's, so we did not use it.

The tile's own checks passed on the gated layout: ``make
check-floorplan-final-dds_tile`` (18 checks), ``make
check-scan-shift-dds_tile`` and ``make check-scan-shift-timed-dds_tile``
(four chains of 509, every gated flop shifts with ``scan_mode`` high).
``make equivalence-placed-dds_tile`` found the placed netlist equivalent to
the gated RTL.

Not run or open
---------------

- ``make check-clocks`` and ``make check-flat-timing`` need the top's layout
  and were not run. Sign-off's ``drc`` and ``lvs`` passed in a run of their
  own (build/so-tile-decks), without the density rules. The other sign-off
  checks (function, equivalence, goals, faults) were not run.
- The enable paths lose 0.5 to 0.8 ns below their gates, about twice the
  specification's estimate. They keep +0.56 ns at least, and the tile's
  setup goal holds.
- The die is under the goal at 59.5% placed. At exactly 58% it would be
  0.6% over.
