Layout of release 1.5
=====================

Release 1.5 rebuilds both levels on the RTL of commit 28c1987, in which
``scan_en`` is the test enable of every clock gate as well as the select of
every scan flop, and keeps the outline, pins and LEF of release 1.4 at both
levels. Three things change in the layout and its checks:

- ``scan_en`` gets a planned buffer tree at both levels.
- The four tile clock pins hang on a branch of their own at the top.
- The flat timing check counts port budgets as sign-off does, and the
  tile's functional constraints hold the scan ports as the top drives them.

Every layout was built with ``make final-dds_tile views-dds_tile
final-bicske_dds THREADS=5`` and judged with subsets of ``signoff run``, each
in its own folder under build/signoff (named below). The layout that is
kept is that of commit 01f113e. Its tile DEF has the hash that sign-off
recorded in ``tile-se-1`` and ``tile-final-1``, and its top DEF that of
``top-final-2``. Release 1.4 figures come from the release run at ac6a91f
and its build.

Outline and pins
----------------

The tile's ``pin_source`` and the top's ``pin_placement`` were still set to
``query`` at 28c1987, so both are now ``frozen``. The tile takes its die from
flow/dds_tile/frozen_pins.tcl. The top derives its strips from the netlist,
and the new netlist gives a chain head of 8,658 um2 (release 1.4: 8,526), so
the west strip came out 1.44 um wider than the frozen die allows and the
floorplan stopped. With frozen pins the west strip and the row channel now
give way to the frozen die, and the tiles and SRAMs stand where release 1.4
had them::

    Derived core width 2128.32 um, west strip 110.88 um
    Chain head 8658 um2 over 168.36 um, west strip 109.44 um
    Core 2126.88 x 1534.68 um, die 2207.52 x 1617.84 um, 3571414 um2

``make handoff`` and ``make compare-lef`` against the hand-off folder of the
release 1.4 build passed at both levels with nothing changed (1 macro and
312 pins in the tile, 1 macro and 361 pins at the top).

Scan enable tree
----------------

In release 1.4 ``scan_en`` drove the select of the scan flops and
``scan_mode`` the gates' test enables. Both are held by case analysis in
every mode at the top, and ``scan_en`` also in the tile's shift mode, so no
timing repair looks at them, and the router's timer gives a net under case
analysis no slew at all. The placer's own repair buffered ``scan_en`` by
fanout alone, with ``sg13g2_buf_1`` and pairs of inverters, 3 to 12 cells
deep in the tile and 2 to 13 at the top. Sign-off's timer keeps the slew of
a constant net, which is how the first top layout of release 1.4 failed on
3.0 ns at the gates' test enables.

The flow now holds the net from the placer's repair once the chains are
stitched, and plans its tree after the port buffers with
``build_buffer_tree``, the reset tree's builder made level-neutral in
flow/lib/buffer_tree.tcl:

- The loads are found by query, as every pin on the net followed through
  buffers. They are the ``SCE`` pins of every scan flop and clock gate, and
  at the top also the four tiles' ``scan_en`` pins (2,057 and 3,444 loads).
- The loads are halved along their wider spread until eight fit under one
  buffer, the cells' fanout limit. Each buffer stands at the centroid of its
  loads, and every load is four buffers from the root.
- The leaves are ``sg13g2_buf_1`` in the tile, because leaves of
  ``sg13g2_buf_2`` left it at 60.02% placed, outside the floorplan check's
  58% within 2 points, and ``sg13g2_buf_2`` at the top, where a leaf beside
  an SRAM can route around it (a ``sg13g2_buf_1`` leaf across the upper SRAM
  row read 1.75 ns).
- Later repair leaves the tree alone. The tree builder then moves every
  clock gate next to its registers, which left a gate up to 483 um from its
  leaf at the top, so after the tree each gate's test enable moves to the
  nearest leaf with room (all 21 in the tile, 18 of 65 at the top).

Each stage writes ``reports/STAGE.scan_enable.rpt`` with the tree's depth,
fanout and worst slew, read with the case analysis lifted for the moment.

Sign-off's electrical check passed at every corner and mode at both levels
(``tile-se-1``, ``top-final-2``), with no pin over its limit. Its report
names only the worst pin, which is not on this tree. To see what sign-off
reads on ``scan_en`` we timed the final DEF and slow SPEF of each level with
OpenROAD, sign-off's timer, under the shift constraints. The slew limit of
the pins is 2.507 ns.

==========  =======  ======  =============  ===============  ==============
level       release  loads   cells deep     flop SCE, worst  gate SCE, worst
==========  =======  ======  =============  ===============  ==============
tile        1.4      2,036   3 to 12        0.556 ns         0.627 ns
                                                             (``scan_mode``)
tile        1.5      2,057   4              0.551 ns         0.483 ns
top         1.4      3,379   2 to 13        0.931 ns         1.244 ns
                                                             (``scan_mode``)
top         1.5      3,444   4              0.825 ns         0.832 ns
==========  =======  ======  =============  ===============  ==============

The flow's own reports give 0.256 ns in the tile and 0.331 ns at the top at
placement and after the clock stage, on estimated wires, and 0.551 and 0.831
ns at the final stage. The worst top pin is the test enable of
``u_player0.g_slot[1].u_slot_address_gate``, whose leaf lies below the upper
SRAM row while the gate stands above it.

Tile clock pins
---------------

In release 1.4 the four tile clock pins arrived within 0.231 ns at the slow
corner (check-clocks), against 0.049 ns in the release 1.2 top that release
1.3 kept. We traced each pin back to the ``clk`` port in the final
databases:

====  ==============================  ==========================================
tile  release 1.4, from the root        release 1.2
====  ==============================  ==========================================
0     buf_16, buf_16, buf_8, buf_8    buf_16, buf_16, buf_8 (leaf wire 184 um)
1     buf_16, buf_16, buf_2, buf_8    buf_16, buf_16, buf_8 (76 um)
2     buf_16, buf_16, buf_8           buf_16, buf_16, buf_8 (10 um)
3     buf_16, buf_16, buf_2, buf_8    buf_16, buf_16, buf_8 (225 um)
====  ==============================  ==========================================

The tree builder takes each tile pin as one more sink of its clustering and
gives it a leaf buffer of its own. In release 1.2 all four leaves hung on
the same net at equal depth, and only their wires differed. In the gated
tree of release 1.4 they hang below one ``sg13g2_buf_16`` whose net runs
1.8 mm to seven loads: tile 2's leaf directly, tiles 1 and 3 behind an
``sg13g2_buf_2`` each, and tile 0 behind an ``sg13g2_buf_8`` that also
drives a branch of 949 registers. Tile 2 sees one buffer less and arrives
first, and tile 0 comes last behind the loaded buffer. Tile 3 arrives at
0.806, 0.513 and 0.348 ns.

======  ================  ================  ================  ======
corner  tile 0            tile 1            tile 2            spread
======  ================  ================  ================  ======
slow    0.860 ns          0.743 ns          0.630 ns          0.231
typ     0.550 ns          0.460 ns          0.392 ns          0.158
fast    0.376 ns          0.307 ns          0.263 ns          0.113
======  ================  ================  ================  ======

Where a pin lands follows the
clustering, so the spread moves with every layout: our first build on
28c1987, with the same flow, hung the four leaves under four different
buffers of the second level and came out 0.014 ns apart.

The clock stage now plans the tile pins' branch before the tree
(``build_block_clock_branch``): an ``sg13g2_buf_16`` at the centroid of the
four pins, just south of the tile row, and an ``sg13g2_buf_8`` between each
pair of tiles, so every pin sees the same two cells and the same length of
wire. The tree builder takes the branch's root as one sink and hangs it near
the top of the tree, which left the tile flops 0.090 ns before the top
registers' mean at the slow corner. ``delay_block_clock_branch`` then puts
``sg13g2_buf_8`` in front of the root for as long as the gap shrinks: one
buffer, after which the tile flops are +0.012 ns off the mean. At the clock
stage the pins are within 0.001 ns at both corners of the flow.

From ``make check-clocks`` on the kept layout:

======  ==================  ==================  ==================
corner  tile clock pins     top registers       skew across
        apart, 1.4 → 1.5    against tile flops  the block
======  ==================  ==================  ==================
slow    0.231 → 0.009 ns    0.276 → 0.181 ns    0.481 → 0.285 ns
typ     0.158 → 0.006 ns    0.191 → 0.121 ns    0.327 → 0.185 ns
fast    0.113 → 0.004 ns    0.138 → 0.077 ns    0.236 → 0.120 ns
======  ==================  ==================  ==================

The insertion from the port is 2.035 ns at the slow corner (1.977 ns), and
inside the tile 1.229 ns with a skew of 0.202 ns (1.125 and 0.173 ns). The
check now fails when the pins are more than 0.10 ns apart at any corner and
keeps the specification's 0.3 ns as its limit. Run on the tables of the
release 1.4 build, it fails at all three corners. The fault
``tile_clock_pins_apart`` puts 0.3 pF on the slow-corner wire of tiles 2 and
3 in the top's SPEF, and the check then reads 0.160 ns and fails on the
goal.

Flat timing check
-----------------

The tables of the flat timing check read ``u_tile3/scan_out[0]`` at -0.095
ns in the functional mode at the slow corner and the tiles' ``rst_n`` hold
at down to -0.074 ns in the shift mode at the fast corner, where sign-off
read +1.885 and +0.712 ns. The cause was the check's own reading of the
constraints. It counted port budgets from the ideal clock edge, so that the
flat view, whose mean arrival would take in the tiles' 8,144 flops, kept the
same reference as the view with tile models. Sign-off counts them from the
register nearest the mean arrival of the top's own registers, 1.97 ns at the
slow corner, so every port path read about one clock insertion worse in the
check. The missing case analysis in the tile's constraints played no part:
the flat view reads the top's constraints, and both views read the same
slack.

The script of the tables (scripts/timing_figures.tcl) now replaces the
helper's reference, once the constraints have sourced it, with the register
nearest the mean arrival of the level's own registers, leaving out macros,
clock gates and every register inside a tile. Both views take the same
register. The tables record it, and the check prints a difference.

=====================================  ===========  ===========  ==========
boundary slack, model view             release 1.4  release 1.5  sign-off
=====================================  ===========  ===========  ==========
``scan_out[0]`` setup, func, slow      -0.095 ns    +2.515 ns    +2.713 ns
``u_tile0/rst_n`` hold, shift, fast    -0.074 ns    +0.694 ns    +0.775 ns
worst of all twelve tables             -0.095 ns    +0.258 ns
=====================================  ===========  ===========  ==========

The release 1.5 tables still read these two paths 0.08 to 0.20 ns below
sign-off, on the side of caution. We did not trace the difference, and note
that sign-off extracts its own parasitics. The check now also fails on a boundary slack
below zero in either view (fault ``tile_view_output_below_zero``, the tile's
slow ``scan_out[0]`` 5 ns later).

The tile's functional constraints set no case analysis on ``scan_en`` and
``scan_mode``, where the top's hold both low. No record gives a reason. The
constraints were written with every scan port as a timed input, and the
tile's views are written from the functional constraints alone and serve
the top's shift mode as well. We wrote the slow view with and without the
case and compared its arcs. It loses only the setup and hold arcs of
``scan_en``, which the top never times, since it holds ``scan_en`` in both
modes. The clock-to-output arcs conditioned on ``SCE`` give way to those on
``!SCE``, whose tables in the kit are equal within 1 ps. ``scan_mode`` has
no load in the tile since 28c1987. The tile's functional constraints
therefore hold both low, as the top drives them, and set no input delay on
them. check-flat-timing now also compares the constants. Every tile input
that the top holds at one value at all four tiles must be held at that value
by the tile's constraints of the same mode, and none that the top drives.
In both modes the top holds ``scan_en`` and ``scan_mode`` alike at every
tile, and the ``position`` straps differ between tiles. The fault
``tile_scan_case_dropped`` drops the case on ``scan_en`` from the tile's
functional constraints, and the check fails with "the top holds scan_en of
every tile at 0, the tile's constraints leave it free".

Results
-------

Figures are sign-off's unless a check is named. The release 1.4 column is
the release run at ac6a91f and its build, the release 1.5 column the layout
of 01f113e with the run folder given.

=====================================  =============  ======================================
figure                                 release 1.4    release 1.5
=====================================  =============  ======================================
tile setup, all corners and modes      +0.626 ns      +0.536 ns (tile-se-1)
tile hold                              +0.087 ns      +0.082 ns (tile-se-1)
top setup                              +0.581 ns      +0.641 ns (top-final-2)
top hold                               +0.096 ns      +0.055 ns (top-final-2)
tile power, workload                   9.93 mW        9.98 mW (tile-final-1, goal 10.43)
top's own power                        9.76 mW        9.86 mW (top-final-2, goal 10.25)
tile die                               471,918 um2    471,918 um2 (tile-final-1)
top die                                3,571,414 um2  3,571,414 um2 (top-final-2)
tile clock pins, slow, typ, fast       0.231, 0.158,  0.009, 0.006, 0.004 ns
                                       0.113 ns       (check-clocks)
scan_en, worst SCE slew, slow, shift   0.556 ns,      0.551 ns, 0.832 ns
(tile, top)                            0.931 ns       (OpenROAD on the final DEFs)
clock slew at registers, typical       60 ps, 55 ps   69 ps, 60 ps (tile-final-1, top-final-2)
tile utilization, placed and final     59.5%, 61.9%   59.8%, 61.9% (check-floorplan)
flat timing, worst boundary slack      -0.095 ns      +0.258 ns (check-flat-timing)
=====================================  =============  ======================================

Every release 1.5 goal passed in ``tile-final-1`` and ``top-final-2``. The
top's hold is now an SRAM data input at the fast corner
(``u_core_regs.lower_hold[30]`` to ``u_sram2.u_memory/A_DIN[30]``), 15 ps
over the goal. The tile's worst setup is ``position[1]`` into the enable of
``u_update.u_pending_fire_time_gate``, the top's ``chain_head[64]`` into the
enable of ``u_player3.g_slot[0].u_slot_stamp_gate``.

The flow's figures at placement and after the clock stage (setup and hold in
ns, from the stage summaries):

===============  ====================  ====================
stage            release 1.4           release 1.5
===============  ====================  ====================
tile placement   +0.536, 59.5% placed  +0.481, 59.8% placed
tile clock       +0.433 / +0.080       +0.337 / +0.080
top placement    +0.530                +0.497
top clock        +0.592 / +0.077       +0.574 / +0.079
===============  ====================  ====================

Runs
----

==================  =============================================================  ==========
folder              ``--only``                                                     result
==================  =============================================================  ==========
base-tile-sdc       exceptions, constrained, sdc (first tile build, old SDC)       passed
tile-se-1           slack, electrical                                              passed
tile-final-1        slack, placement, power, clocks, sdc, constrained,             passed
                    exceptions, goals
top-se-1            slack, electrical (same layout before the rename below)        passed
top-final-1         slack, placement, power, clocks, sdc, constrained,             failed
                    exceptions, goals
top-final-2         the same with electrical and bench                             passed
top-faults-1        faults                                                         12 of 13
tile-faults-1       faults                                                         4 of 5
tile-faults-2       faults, after the fault script's fix below                     5 of 5
top-faults-2        faults, after the same fix                                     12 of 13
top-faults-3        faults, with ``tile_view_output_below_zero`` at 5 ns           12 of 13
early-dds_tile      ``make early``: constrained, exceptions, sdc on the placed     passed
early-bicske_dds    DEFs                                                           passed
==================  =============================================================  ==========

``top-final-1`` failed power, because the delay buffer of the tile branch
and its net had the same name, and sign-off's reader of the gate-level netlist
stops on that. They were renamed at 01f113e, and the layout came out the
same. ``tile-faults-1`` failed ``tile_gate_test_enable_low_timed``, because
the fault's script took the gate's pin node out of the fast SPEF, and the router
now runs a ``scan_en`` leaf through that pin to other loads, so the net's
parasitics broke and the SDF step stopped. The script now keeps the node as
an inner node of the net.

The layout pictures in doc/images were drawn again from the kept layout
with ``make images`` once the runs above were done.

The own checks passed on the kept layout: check-floorplan-final at both
levels, check-clocks, check-flat-timing, check-tm2-spacing, both scan
shifts of both levels in zero delay and with fast-corner delays, and the
LEF comparison. ``make equivalence-placed-dds_tile`` found the placed tile,
with its ``scan_en`` tree, equivalent to the RTL with ``scan_en`` held low.

Not run or open
---------------

- No whole ``signoff run`` was made. Not run here: lock, design, coverage,
  mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros,
  grid, routing, antenna, ir, drc, lvs, corners, parasitics, rebuilt,
  levels and record at either level, bench at the tile, and electrical only
  in ``tile-se-1`` and ``top-final-2``.
- ``tile_ir_over_share`` errs in both top fault runs because the IR split reads
  the tile's last whole sign-off report, and this build has none, as in
  release 1.4's layout runs.
- The top's power counts the tiles at nothing, since no whole tile run lies
  in this build, so only the top's own power was judged.
- check-reset-states and the proofs were not run, since the RTL is
  28c1987's.
- Neither level times ``scan_en`` changing, as it does for capture, because
  both modes hold it at both levels now.
- The top's hold keeps 15 ps over its goal, on an SRAM data input.
