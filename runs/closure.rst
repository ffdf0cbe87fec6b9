Closure
=======

The first full sign-off (runs/signoff-first.rst) passed on layouts whose
reset trees were built by timing repair, whose routed timing at the top lay
0.9 ns below the flow's own estimate after the clock tree, and whose global
route was crowded beside tile 0's chain pins. We planned both reset trees,
fitted the flow's wire values to the kit's extraction, kept logic out of
the strips beside the tile row, and rebuilt both levels from a clean
checkout.

Runs
----

- Closure run: a clean clone of commit 1218d62, ``make signoff THREADS=8
  SIGNOFF_OPTIONS=--record`` with an empty build folder and an empty HOME.
  Synthesis, both flows to GDS and the tile's views took under 5 minutes,
  the two sign-off runs 24 minutes, the own checks 2 minutes. The tile gave
  SIGNOFF PASS. The top failed one check, ``faults``, and passed the other
  30 (see below); its figures went to runs/signoff.csv.
- Commit 1c0c79d mends that fault entry and changes no layout input. A
  rehearsal of the release at that commit, and the release run at 0273bd0
  (runs/release-1.0.rst), each rebuilt from a clean clone, gave the same
  stage figures and SIGNOFF PASS at both levels.

Before and after
----------------

"Before" is the first sign-off's layouts (tile c079691, top 5b2f2f0). Flow
figures of that column come from a rebuild of the same flow at 4014090,
which reproduced the signed-off build exactly. "After" is the closure run.
Sign-off figures are at the slow corner for setup and the worst corner for
hold; the flow's figures are its own at the slow corner.

=============================================  ===============  ===============  ===============  ===============
figure                                         tile before      tile after       top before       top after
=============================================  ===============  ===============  ===============  ===============
setup slack, sign-off (ns)                     +0.554           +0.569           +0.248           +0.325
hold slack, sign-off (ns)                      +0.048           +0.033           +0.058           +0.056
flow setup after tree, routed, ECO (ns)        +0.442, +0.273,  +0.389, +0.312,  +0.582, -0.284,  +0.429, +0.372,
                                               +0.273           +0.312           +0.075           +0.372
routed minus after tree (ns)                   -0.169           -0.077           -0.866           -0.057
ECO rounds that repaired                       0                0                1                0
reset buffers to each register                 2 to 12          3                3 to 35          4
reset buffers to each tile pin                                                   7 to 21          2
reset tree buffers, area (um2)                 93, 757          64, 655          680, 5,928       516, 5,204
recovery slack, slow, func (ns)                +1.131           +2.781           +0.463           +4.612
removal slack, fast, func (ns)                 +0.158           +0.273           +0.348           +0.360
global-route usage at tile 0's chain pins                                        200%             105%
utilization placed, final                      58.3%, 60.6%     58.6%, 60.9%     39.3%, 40.4%     39.2%, 40.1%
cell area, final (um2)                         297,518          298,863          450,849          448,329
power, workload (mW)                           16.5             16.0             95.8             92.8
static IR drop                                 0.107%           0.081%           0.110%           0.092%
clock insertion, slow (ns)                     1.13             1.09             1.67             1.84
top registers against the tile flops (ns)                                        0.194            0.232
=============================================  ===============  ===============  ===============  ===============

The top's utilization is over its free rows, outside the tiles and SRAMs.
Its power, at the typical corner, includes 64.1 mW for the four SRAMs
from their Liberty model, which is an estimate. Reset figures come from
``scripts/reset_figures.tcl`` on the final databases, utilization and
growth from ``make area-growth-LEVEL`` (the "before" growth from the same
script on the signed-off build), and congestion from the top's global-route
congestion report: gcells within 40 um west of tile 0 between y = 600 and
780 um, usage over the adjusted capacity.

Correction, 2026-12-26: the 64.1 mW above is the run's macro power, which
counts each of the four tiles with its own run's power (4 x 16.0 = 64.0 mW)
together with the SRAMs. The SRAMs' share is about 0.1 mW (0.095 mW in the
instance tables of the release 1.2 and 1.3 runs, whose SRAM activity is the
same workload's). The top's own logic was therefore about 28.7 mW of the
92.8 mW. This run's instance table is no longer at hand, so its SRAM share
was not read.

Reset trees
-----------

Both trees are planned at placement (flow/lib/reset_tree.tcl, record
runs/reset-tree.rst). The synchronizer's two stages and its scan mux sit at
the centroid of the core reset's 3,507 loads, a tree of fanout 8 reaches
every top register through 4 buffers, and an H branch reaches the four
tile pins through 2. The tile's tree starts at its ``rst_n`` pin and
reaches every reset flop through 3 buffers.

Joined with the new wire values, the first closure build missed setup by
0.581 ns in shift mode, from ``rst_n`` into the APB side's synchronizer of
the core reset::

    3.000    4.782 v input external delay
    0.131    4.914 v load_slew7987/X (sg13g2_buf_4)
    ...      (17 buffers from 1,335 um east to 2,187 um and back)
    0.110    6.924 v load_slew10545/X (sg13g2_buf_8)
    0.614    7.538 v _17688_/X (sg13g2_mux2_2)
             -0.581   slack (VIOLATED)

The synchronizer's two loads lie 325 um north of the port, but repair had
legalized its buffers in the free rows under the SRAM block. The mux also
drove the APB side's synchronizer 1.1 mm away on the held root net, at a
slew of 0.6 ns. The port's wire to the synchronizer is now held as well,
and the data loads of the core reset hang on a buffer of their own beside
the mux, whose wire repair may buffer. The path now meets its bound, and
the top's recovery slack at the slow corner is +4.612 ns.

Correlation
-----------

The flow now times the placement after the tree with wire values fitted to
the kit's extraction, with its corner spread, and prices the top's tree at
the extracted share of its spaced nets (runs/correlation.rst). Routed setup
lies 0.077 ns (tile) and 0.057 ns (top) below the figure after the tree,
and the ECO stage found nothing to repair at either level::

    tile  cts    setup_slack_ns 0.389   route  setup_slack_ns 0.312   eco  0.312
    top   cts    setup_slack_ns 0.429   route  setup_slack_ns 0.372   eco  0.372

The estimate on global routes is still pessimistic, by about 0.2 ns at the
tile and 0.5 ns at the top, so repair there resizes some 2,000 cells at
each level. A trial without setup repair on global routes saved
1,423 um2 of the tile and lost 0.025 ns of routed slack, so it was not
kept.

Routing crowd
-------------

Soft blockages keep logic out of the strips beside the tile row above tile
0's chain head and beside tile 3. The gcells over their adjusted capacity
within 40 um of the chain pins fell from 122 (worst 200%) to 10 (worst
105%), and across the whole top from 5,696 to 5,203, with no overflow.

Utilization
-----------

The tile grows 11,380 um2 from placement to the final database, as it did
before (11,355 um2), but by other classes:

=================================  ===========  ===========
class (um2)                        before       after
=================================  ===========  ===========
clock tree                         8,588        6,485
reset tree                         0            0
hold buffers                       203          138
port buffers                       0            0
repair of slew, load and fanout    2,462        3,313
resizing and restructuring         74           1,412
antenna diodes                     27           33
total                              11,355       11,380
=================================  ===========  ===========

Before, about 150 um2 of the repair row were buffers on the reset net,
which the planned tree removed. The clock tree is 2,100 um2 smaller on the
new placement, and repair on the pessimistic global-route estimate took
about as much again. The specification now defines the 58% as placed
utilization and derives the outline from it.

Fault check at the top
----------------------

The top's whole run at 1218d62 failed on one fault entry::

    ERROR faults       6 of 7 items passed, 30 s
            error top_ir_over_share: the command fails without the fault:
            make[1]: *** [scripts/checks.mk:144: check-ir-split] Error 1

Sign-off runs each fault's command on a clean copy first, and during the
top's own run the top has no sign-off report yet, so the IR split could
not pass there. The IR split is now judged per level
(``check-ir-split-LEVEL``), and the fault damages the tile's figure, whose
report exists when the top's run starts.

Own checks
----------

``make checks`` and the floorplan check on both final databases passed on
the closure build: clock figures (tile insertion 1.09 ns, skew 0.175 ns;
top insertion 1.84 ns; tile clock pins within 0.034 ns; top registers
within 0.232 ns of the tile flops; 0.330 ns across the block), flat timing
within 6 ps of the tile views on 1,090 boundary pins in both modes at
three corners, TopMetal2 spacing, the IR split (0.081% and 0.092%), scan
shift in zero delay and with fast-corner delays, and the four-state reset
check.

Not run
-------

- The stricter antenna deck of the kit's rules was not run on the GDS.
- The timed scan shift ran at the fast corner only, without derates.
- The chip-level supply join and halos were not tried.
- The flow's placement stage still estimates wires with the platform's
  values; only the stages from the clock tree on use the fitted ones.
