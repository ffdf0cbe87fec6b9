Planned reset trees
===================

Before this change both reset nets were buffered by timing repair. In the tile the
``rst_n`` pin reached its 409 reset flops through 2 to 12 repair buffers,
about 2.6 ns of the 4.5 ns that the input budget leaves. At the top the core
reset reached its 3,502 registers through 3 to 35 buffers, and the four tile
pins hung 7 to 21 buffers deep behind the branch buffer of the earlier flow.

Both trees are now built at placement by flow/lib/reset_tree.tcl, right
after global placement and the port buffers. The loads are halved along
their wider spread until each group fits under one buffer, each buffer sits
at the centroid of what it drives, and every load sees the same number of
buffers, with at most 8 loads a buffer. The tree's buffers and nets, and the
net that feeds it, are marked dont_touch, so later repair leaves them alone.
The clock tree builder was not used, because it follows clock pins only.

- Tile: the root is the ``rst_n`` pin's own buffer (sg13g2_buf_16) at the
  centroid of the flops, then 7 sg13g2_buf_4 and 56 sg13g2_buf_2.
- Top: the synchronizer's two stages and its scan mux are moved to the
  centroid of the 3,507 loads. The mux drives the registers' tree (root
  sg13g2_buf_16, then sg13g2_buf_8, _4 and _2, 512 buffers) and the tiles'
  branch, an H of an sg13g2_buf_16 in the middle of the tile row and one
  sg13g2_buf_8 between each pair of tiles. The one data load, the APB side's
  synchronizer, stays on the mux output. A first try hung it on the tree
  too, and its shift-mode bound from ``rst_n`` fell to +0.043 ns at the
  clock tree stage.

A second try left the feeding net open to repair. Repair then put three
buffers between the tile's pin and the root (six levels instead of three),
so the feeding net is held too.

Results
-------

Both levels were built at commit a783a64 with ``make final-dds_tile
views-dds_tile final-bicske_dds THREADS=4``, and a second build gave the same
figures. "Before" is the copied build of the signed-off layouts (tile
c079691, top 5b2f2f0). Slacks are read from the final databases with their
extracted parasitics in the flow's own scenes, as the worst of the path
group ``asynchronous``. scripts/reset_figures.tcl writes the after figures,
run in the router's Tcl shell with the flow's environment (``FLOW_ROOT``,
``FLOW_BUILD``, ``FLOW_LEVEL``, ``FLOW_SDC``, ``FLOW_SHIFT_SDC``). An earlier
scratch version of it read the before figures.

================================  =================  =================  =================  =================
figure                            tile before        tile after         top before         top after
================================  =================  =================  =================  =================
reset loads                       409                409                3,507              3,507
buffers to a register             2 to 12            3                  3 to 35            4
buffers to a tile pin                                                   7 to 21            2
tree buffers                      93                 64                 680                515
tree buffer area (um2)            757                655                5,928              5,180
recovery, slow, func (ns)         +1.131             +2.778             +0.463             +3.524
recovery, fast, func (ns)         +3.077             +3.707             +4.519             +5.785
removal, slow, func (ns)          +0.521             +0.808             +0.978             +1.087
removal, fast, func (ns)          +0.158             +0.276             +0.348             +0.389
removal, fast, shift (ns)         +0.158             +0.276             +0.301             +0.355
tile pin rst_n, slow, setup (ns)                                        +1.13 to +1.87     +3.59 to +3.63
setup / hold after ECO (ns)       +0.273 / +0.042    +0.100 / +0.028    +0.075 / +0.043    +0.093 / +0.047
cell area, final (um2)            297,518            295,553            450,849            448,843
================================  =================  =================  =================  =================

Recovery in shift mode is +32 ns or more at both levels. The tile pin figure
is the check of the tile's view at each of the four pins. Before, it was
read for three of them only. After, the four pins see the reset within 13 ps
of each other at the slow corner. The tile's setup slack fell from +0.273 to
+0.100 ns on a path from ``u_chain.payload[109]`` to
``u_update.pending_fire_time[1]``, which has nothing to do with the reset and
moved with the placement.

The recovery path of the tile now reads::

    3.000    4.041 ^ input external delay
    0.125    4.167 ^ rst_n (in)
    0.223    4.407 ^ reset_tree_buffer/X (sg13g2_buf_16)
    0.299    4.716 ^ reset_tree_0_buffer/X (sg13g2_buf_4)
    0.388    5.105 ^ reset_tree_0_3_buffer/X (sg13g2_buf_2)
   -0.301    7.886   library recovery time
             2.778   slack (MET)

Sign-off, ``--only slack,electrical,clocks``, passes at both levels:

::

    PASS  slack        42 of 42 items passed, 49 s
    PASS  electrical   19 of 19 items passed, 49 s
    PASS  clocks       10 of 10 items passed, 75 s
    figures: period_ns=7.5 setup_slack_ns=0.34007 hold_slack_ns=0.044101
    SIGNOFF PARTIAL dds_tile (not signed off): 3 passed; ...

    PASS  electrical   19 of 19 items passed, 84 s
    PASS  slack        48 of 48 items passed, 84 s
    PASS  clocks       16 of 16 items passed, 150 s
    figures: period_ns=7.5 setup_slack_ns=0.17189 hold_slack_ns=0.054092
    SIGNOFF PARTIAL bicske_dds (not signed off): 3 passed; ...

The top's setup slack by sign-off's own timing is +0.172 ns, against
+0.248 ns at the first sign-off. ``make check-floorplan-dds_tile
check-floorplan-bicske_dds`` passes, and so do ``make check-clocks`` and
``make check-flat-timing``. The tile views agree with flat timing within
5 ps, the worst pin now being ``u_tile2/rst_n``::

    func/slow setup: 1090 boundary pins, worst difference +0.005 ns at u_tile2/rst_n (model 3.626, flat 3.631)
    func/fast hold: 1090 boundary pins, worst difference -0.003 ns at u_tile2/rst_n (model 0.968, flat 0.965)

The clock check shows less margin than at the first sign-off. The top's
registers lie within +0.349 ns of the tile flops (limit 0.4 ns, 0.194 ns
before), and the skew across the block is 0.438 ns (limit 0.8 ns, 0.304 ns
before), both at the slow corner. The clock tree was rebuilt on the new
placement, and no clock setting changed.

Tile utilization
----------------

The tile's utilization rose from 58.3% placed to 60.6% in the final database
before this change (11,355 um2), and from 58.6% to 60.2% after it
(8,070 um2), on the build of a783a64. The fitted wire values that followed
(runs/correlation.rst) moved the repair on global routes, and the closure
run ends at 60.9% (runs/closure.rst, section Utilization). The placed figure is higher by the larger buffers of the
planned tree. The growth by class, from instance names and masters in the
placed and the final DEF (a scratch script; the reset tree's share is traced
from ``rst_n``):

==========================================  ==============  ==============
class                                       before (um2)    after (um2)
==========================================  ==============  ==============
clock tree (629 and 426 buffers)            8,588           5,964
reset net repair (17 buffers, then none)    152             0
hold buffers (28 and 91)                    203             660
port buffers                                0               0
repair of slew, load and fanout, net        2,502           2,246
resizing and restructuring, net             -118            -817
antenna diodes                              27              16
total                                       11,355          8,070
==========================================  ==============  ==============

All port buffers are placed before the 58% is measured. The reset tree took
away the only growth that belonged to the reset. The clock tree is most of
what is left, and its size moves with the placement. A discarded try whose
reset tree differed only in the held feeding net ended at 60.7% with a
clock tree of 548 buffers. The tile's clock tree (up to 268 sg13g2_buf_4 and
93 sg13g2_buf_8 for 2,048 flops) is the place to look for the rest.

The placed figure holds one more reset cost that this change leaves alone.
The reset pins of the 1,637 flops without a reset are tied high, and
placement repair buffers that constant net before the tie cells are
inserted: 272 inverters and buffers (1,883 um2, 0.4 points) behind one
sg13g2_tiehi. A tie cell for each group of 8 pins would take about
1,490 um2, so little is to be gained there.

The floorplan check was seen to fail on three bad inputs: a copy of the
placed DEF with 2,000 extra sg13g2_buf_16 (FAIL utilization, 77.1%, exit 1),
a copy of the final DEF with its die widened to 600 um (FAIL final
utilization, exit 1), and a required final DEF that was missing (ERROR,
not checked, exit 2). With ``--final-optional``, as CI's target runs it, the
missing DEF is noted and the check passes. ``make
check-floorplan-final-LEVEL`` runs it without that option. Both targets
were also run on a build folder that held only the placed DEF and the chain
list, as CI's does: the first passed and the second failed with exit 2.

Not run
-------

No whole sign-off at either level, so DRC, LVS, antennas, equivalence,
power and IR drop are unchecked on these layouts.
