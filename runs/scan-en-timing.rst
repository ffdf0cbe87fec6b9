Timing of scan_en
=================

Cause
-----

Before this change ``scan_en`` was timed in neither mode. The functional
mode held it at 0 and the shift mode at 1 by case analysis, at both levels,
so no path from the port to the ``SCE`` pins of the scan flops and clock
gates was checked (2,057 loads in the tile, 3,444 at the top), nor the
capture cycle that its fall opens. The tile's timing views came from its functional
constraints and had no ``scan_en`` arcs, so the top could not have timed it
into the tiles either.

Fix
---

- Both shift constraints hold ``scan_mode`` alone. ``scan_en`` is an input
  of the shift clocks (``clk`` in the tile, ``clk`` and ``pclk`` at the
  top) with a max delay of 20 ns, where the tester changes it at the
  falling edge, and a min delay of 0 ns, the latest that the port limits
  allow. The cells' own setup and hold arcs time it at every flop's ``SCE``
  and every gate's test enable, and the gate's latch closes at the rising
  edge, so that is its whole gating check. No exception was added.
- Each corner of the tile's views gets a third session whose constraints
  leave ``scan_en`` free, and only the two check groups of the ``scan_en``
  pin are taken from it into the view. On the layout of the branch's start
  the new views equal the old ones group for group, with the setup and hold
  groups of ``scan_en`` added, so the top's functional mode, which holds the
  pin low, checks the same arcs. Views written from one session with
  ``scan_en`` free would have moved 149 to 168 clock-to-output groups by up
  to 0.3 ps, because the scan flops' arcs with ``SCE`` high then count too.
- The top's hold repair after the tree and after global routing may now
  delay the port's wire into the planned tree, which it held before.

Hold at the top
---------------

With the new constraints and views on the unchanged layout, the tile passed
and the top failed hold in the shift mode at every corner (sign-off,
build/signoff/old-layout-top):

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.19539 ns (at least 0), scan_en to u_player1.slot_segment[0][1]$_DFF_PP0_/SCE; 1026 of 10730 endpoints miss
   fail hold/shift/typ_1p20V_25C: -0.16496 ns (at least 0), scan_en to u_player1.slot_segment[0][1]$_DFF_PP0_/SCE; 1051 of 10730 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.15761 ns (at least 0), scan_en to u_player0.slot_start[1]$_DFF_PP0_/SCE; 1192 of 10730 endpoints miss

Every failing path starts from the mean ``pclk`` arrival and ends at a
register of ``clk``, whose tree is the longer one. At the slow corner:

.. code-block:: text

   0.6966   input external delay (reference pin u_apb_regs.held_address[4]$_DFF_P_/CLK)
   1.7773   arrival at u_player1.slot_segment[0][1]$_DFF_PP0_/SCE, after the tree's 4 buffers
   2.1772   clock at the register's CLK
   1.9727   required: clock + 0.050 uncertainty - 0.2545 hold time
  -0.1954   slack

The flow reads the shift mode after the clock tree, so it saw these paths,
but the tree and the port's wire are held against repair: its summaries
read -0.168 ns after the tree, -0.101 ns after global routing and -0.100 ns
after the ECO round, which added nothing. With the wire released, repair
put two delay cells at the port after the tree and a third after global
routing. At the fast corner the worst path now reads:

.. code-block:: text

   0.298   input external delay (reference pin u_apb_regs.held_address[3]$_DFF_P_/CLK)
   0.960   after hold13164, hold13165 (sg13g2_dlygate4sd3_1) and hold14895 (sg13g2_dlygate4sd2_1)
   1.382   arrival at u_player0.slot_start[1]$_DFF_PP0_/SCE
   0.855   required
   0.526   slack

Results
-------

Built with ``make final THREADS=4`` and timed with ``signoff run
signoff/LEVEL.toml --only timing -j 4``. The start is the branch's first
commit 58cdf6d, whose build repeats release 1.5's sign-off figures. The
middle column is that layout with the new constraints and views, and the
last the layout rebuilt at commit c11156a.

==================================  ===============  ===============  ===============
figure                              58cdf6d          same layout,     c11156a
                                                     new constraints
==================================  ===============  ===============  ===============
tile setup, every mode              +0.617 ns        +0.617 ns        +0.503 ns
tile hold, every mode               +0.081 ns        +0.081 ns        +0.080 ns
tile ``scan_en`` setup, slow        not timed        +16.192 ns       +16.177 ns
tile ``scan_en`` hold, fast         not timed        +0.372 ns        +0.370 ns
top setup, every mode               +0.740 ns        +0.740 ns        +0.647 ns
top hold, every mode                +0.080 ns        -0.195 ns        +0.075 ns
top ``scan_en`` setup, slow         not timed        +13.976 ns       +12.340 ns
top ``scan_en`` hold, worst         not timed        -0.195 ns        +0.526 ns
timed endpoints, tile and top       9,344, 22,228    11,401, 25,672   11,401, 25,672
exceptions, tile and top            4, 16            3, 15            3, 15
==================================  ===============  ===============  ===============

The layouts changed with the flow's view of ``scan_en``: synthesis is
unchanged, but repair in the shift scenes now sees the new paths, and the
tile's worst functional setup path came out 0.114 ns slower and the top's
0.093 ns, both within the record check's 2% of the period and over the
goal of +0.300 ns. The release 1.5 figures in runs/signoff.csv were not
renewed. Every check of the timing group passed at both levels, the
exceptions and constrained checks included, and the worst ``scan_en``
slacks of each corner are in the integration notes, section Test timing.

``make check-flat-timing`` passed. In the shift mode it now compares 1,094
boundary pins, the four tiles' ``scan_en`` among them, whose slacks agree
within 2 ps between the views and flat timing (+12.453 ns setup at the slow
corner), and it finds the top and the tile alike leaving ``scan_en`` free
there. ``make check-clocks`` passed. ``make compare-lef`` against release
1.5's hand-off folder passed at both levels.

The faults ``tile_scan_enable_detour`` and ``top_scan_enable_detour`` put
32 delay cells between the ``scan_en`` port and its tree of the final
database, placed and routed, and sign-off's ``setup/shift/slow_1p08V_125C``
then failed at -3.638 ns in the tile and -7.326 ns at the top. The top's
``signoff run --only faults -j 4`` on the build of c11156a passed 14 of its
15 faults in 9 minutes: both check-clocks faults, the three flat timing
faults (``tile_scan_case_dropped`` with its message unchanged), the detour
and the scan shift and capture faults, whose clean runs pass on the new
layout. ``tile_ir_over_share`` was refused again, because the IR split reads
the tile's last whole sign-off report and this build has none. The tile's
run passed all 7 of its faults in 5 minutes.

Not run
-------

- The whole ``make signoff``. Only the timing group ran, and the layout,
  deck, power and function checks were not repeated on the new layouts.
- Capture at speed, which no mode of the constraints times.
- ATPG, which could change ``scan_en`` otherwise than our checks do.
