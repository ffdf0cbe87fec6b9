First pass to GDS
=================

Commit c5646cf, rebuilt from a clean checkout with ``make signoff-build`` at
eight threads: synthesis, floorplan, placement, scan stitching, clock tree,
routing, one ECO stage, the final database with extracted parasitics, the
GDS, and the tile's views at three corners. Timing is the flow's own at the
slow corner for setup and at the slow and fast corners for hold, with the
kit's extraction rules scaled as sign-off scales them.

==============  =====  ================  ========  ==============  ============
level, stage    time   setup / hold ns   overflow  router markers  cell area um2
==============  =====  ================  ========  ==============  ============
tile, place     5 s    +0.503 / ideal    0                         286,164
tile, clock     11 s   +0.442 / +0.031   0                         294,519
tile, route     11 s   +0.273 / +0.042   0         0               297,518
tile, ECO       4 s    no change needed  0         0
top, place      9 s    +0.573 / ideal    0                         438,473
top, clock      31 s   +0.602 / +0.031   0                         450,450
top, route      57 s   -0.195 / +0.033   0         0               453,397
top, ECO        16 s   +0.068 / +0.043   0         0               453,736
==============  =====  ================  ========  ==============  ============

The tile's die is 504.96 by 1005.48 um with 1.03 ns of clock insertion and
0.19 ns of skew. The top's die is 2,420.64 by 1,651.86 um, with 1.64 ns of
insertion from the port, the four tile clock pins within 43 ps of each
other, the top's registers within 0.12 ns of the tile flops (pin arrival
plus the view's internal insertion), and 0.33 ns of skew across the block.

Top congestion
--------------

The trial placement overflowed by 751 edges at global route, and by 1,372
after scan stitching, mostly on Metal4 over the SRAM block. About
300,000 um2 of ramp player and SRAM wrapper logic had spread over the whole
south band, including the column channel and the strips above and below the
SRAMs, and no vertical route crosses an SRAM. We widened the row channel
between the SRAM rows from 83.16 to 238.14 um, where the players sit, closed
the gap under the tiles from 151.2 to 64.26 um and the bottom margin from
41.58 to 22.68 um, and put soft placement blockages in the column channel
beside the SRAMs and above and below the block. Overflow fell to 0; the
tightest spot left is tile 0's chain pins at 131% of what the router fills.

Tile reset
----------

After the clock tree, ``u_tile0/rst_n`` missed setup by 0.239 ns. The four
tile reset pins hung about 30 buffers deep in the top's reset tree of 3,500
loads, and the tile's own reset tree uses about 2.5 ns of its budget. The
tile reset pins now get their own buffered branch from the synchronizer:
+0.708 ns at the clock tree stage.

Port buffers
------------

Sign-off's electrical check failed on 88 ``chain_out`` ports of the tile
with no buffer at the port, and later on ``link_data[29]`` at the top, whose
input buffer timing repair had removed. Ports are buffered at placement and
kept from then on.

Tile views against flat timing
------------------------------

A view written without derates was 85 ps optimistic on ``u_tile0``
``chain_in`` setup (review row R8). The views now take their check arcs from
a session with the tile's 5% derates and their delay arcs from one without,
and the top derates the delays once. They agree with flat timing within
6.5 ps on all 30 boundary groups at the slow, typical and fast corners in
functional mode (this comparison used a scratch script; the project's own
check is ``make check-flat-timing``).

In shift mode the same check failed by 0.82 ns (slow), 0.51 ns (typical) and
0.33 ns (fast) on the four tile reset paths, because the top bounded its
reset ports as asynchronous inputs with ``-ignore_clock_latency``, which
drops the tiles' internal clock latency in flat timing but not in the
views' recovery arcs. Commit 6a0b2c0 times both resets as inputs of their
clocks in shift mode.

Not checked in this run
-----------------------

The top's DRC, LVS, power and IR drop, which the full sign-off run covers.
Reset trees at both levels are deep chains of repair buffers: timing is met,
but a planned reset tree would leave more margin.
