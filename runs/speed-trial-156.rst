Speed trial at 156.25 MHz
=========================

A 3.125 Gb/s link over its 20-bit word needs the core clock at 156.25 MHz
(6.4 ns) with the same latency in cycles. To scope that job we took the RTL
of the branch's start (bb9cc06), unchanged, through synthesis, placement and
the clock stage at 6.4 ns at both levels. The top is built on the tile's
views, so the tile went on through routing to its views as well.

The core period is now a variable of the constraints (``::core_period``)
and of the flow (``make CORE_PERIOD=P``). Without it everything is built
and judged at 7.5 ns as before. The trial ran in a build folder of its own,
at commit 52f59e7, with four threads:

.. code-block:: text

   make BUILD=$PWD/build/trial-156 CORE_PERIOD=6.4 THREADS=4 $PWD/build/trial-156/dds_tile/cts.odb
   make BUILD=$PWD/build/trial-156 CORE_PERIOD=6.4 THREADS=4 views-dds_tile
   make BUILD=$PWD/build/trial-156 CORE_PERIOD=6.4 THREADS=4 $PWD/build/trial-156/bicske_dds/cts.odb
   make BUILD=$PWD/build/trial-156 CORE_PERIOD=6.4 THREADS=4 PATHS_STAGE=cts PATHS_SLACK=0.6 stage-paths-LEVEL
   make BUILD=$PWD/build/trial-156 CORE_PERIOD=6.4 THREADS=4 CTS_IMAGE_PREFIX=speed_trial_156_ image-cts-LEVEL

The stage databases are named as files because ``make cts-bicske_dds``
stops on the stage's slack limit. ``stage-paths`` ran again with
``PATHS_STAGE=place``. The stage keys were unchanged at 528572b, which only
added the path tables and the pictures.

Constraints
-----------

Every figure that follows the core period is derived from it. The rest
stays as in the release.

=============================================  =========  =========  ================================
constraint                                     7.5 ns     6.4 ns     rule
=============================================  =========  =========  ================================
``clk`` period                                 7.5        6.4        P
``clk`` setup uncertainty                      0.225      0.192      3% of P
link input and output delay (``link_*``)       4.88       4.16       65% of P, rounded up to 10 ps
bound on ``rst_n`` and ``presetn``             7.5        6.4        P
bounds of the six crossings                    7.5        6.4        P, in both modes
DAC output delay                               3.4        3.4        unchanged
APB, ``pclk``, scan and shift clocks           unchanged  unchanged
tile boundary budgets (chain, DAC, straps)     3.0, 3.5   3.0, 3.5   the specification's split
stage limit on setup slack (flow)              -0.375     -0.320     5% of P
=============================================  =========  =========  ================================

Read without the variable, the constraints of all four modes write the same
SDC as the branch's start, byte for byte (``write_sdc -digits 6`` on the
branch's final databases). At 6.4 ns the tile's differs in the period and
the uncertainty alone. The top's differs in those, 130 link delays and seven
bounds, and in its shift mode in the link delays and six bounds. A default
build at 52f59e7 gave the same synthesized netlists, final SDC files and 78
stage reports as a build of bb9cc06. On that build, ``signoff run
signoff/LEVEL.toml --only sdc,constrained,exceptions -j 4`` passed at both
levels (build/signoff/sdc-check-dds_tile, build/signoff/sdc-check)::

   dds_tile:   PASS constrained 19 of 19, exceptions 3 of 3, sdc 20 of 20
   bicske_dds: PASS constrained 19 of 19, exceptions 3 of 3, sdc 21 of 21, max_delays_ns=7.5

Results
-------

Worst setup slack at the slow corner, in ns, from the stage summaries
(reports/place.summary, reports/cts.summary). The clock stage's figure
covers both modes, so the functional mode's worst is given beside it. The
7.5 ns column is the default build of the same RTL.

====================================  ===========  ===========  ===========  ===========
figure                                tile 6.4     tile 7.5     top 6.4      top 7.5
====================================  ===========  ===========  ===========  ===========
placement                             +0.079       +0.550       +0.241       +0.684
clock stage                           -0.043       +0.323       -0.375       +0.318
clock stage, functional mode          -0.043       +0.323       +0.432       +0.460
total negative slack, clock stage     -0.064       0            -0.375       0
endpoints below zero, clock stage     3            0            1            0
hold, clock stage                     +0.080       +0.075       +0.077       +0.077
utilization placed / clock stage (%)  60.6 / 63.0  59.4 / 61.5  39.5 / 41.1  38.2 / 40.1
synthesized cells                     15,655       15,359       15,438       15,291
====================================  ===========  ===========  ===========  ===========

Synthesis met 6.4 ns by its own estimate at both levels, with 0.9% more
area in the tile and 0.2% in the top. The tile routed at 6.4 ns for its
views ended at +0.022 ns (hold +0.055 ns, no router violation), with the
same strap endpoints worst.

.. image:: ../doc/images/speed_trial_156_bicske_dds.png
   :width: 700
   :alt: The top at the clock stage of the 6.4 ns trial

.. image:: ../doc/images/speed_trial_156_dds_tile.png
   :width: 240
   :alt: The tile at the clock stage of the 6.4 ns trial

Paths below zero
----------------

``make stage-paths-LEVEL`` tables every endpoint at or below a slack at the
slow corner of each mode, and its worst slacks equal the stage summaries at
both levels and stages. Depth counts the cells after the launching
register, port or macro pin. Wire is the sum of the driver-to-load
distances along the path.

==========  =============================================  =========  ========  ===============  ============================================  =====  =======
level       class                                          endpoints  worst ns  start            end                                           depth  wire um
==========  =============================================  =========  ========  ===============  ============================================  =====  =======
tile        straps into the update and realign logic       3          -0.043    ``position[0]``  ``u_update.status[1]``                        22     484
\                                                                     -0.015    ``position[0]``  ``u_update.u_pending_fire_time_gate`` (GATE)  20     432
\                                                                     -0.006    ``position[0]``  ``u_realign.remaining[0]``                    24     638
top, shift  reset bypass into the APB side's synchronizer  1          -0.375    ``rst_n``        ``u_apb_regs.u_core_reset_sync.first_stage``  9      1,398
==========  =============================================  =========  ========  ===============  ============================================  =====  =======

Nothing fails at placement at either level, and the top's functional mode
has nothing below +0.432 ns at the clock stage.

The tile's straps. ``position`` enters the time base of the update logic
(``timestamp + position + 1`` and ``+ 2``, 64 bits wide) and from there the
compares that set the status, the pending fire time's gate enable and the
realign count. The port has the specification's 3.0 ns input budget from
the mean clock arrival, which leaves 2.65 ns to logic that takes 2.70 ns,
and the capturing flops sit 0.19 ns early on the tree. At the top every
strap is a constant, so these paths exist only in the tile's own
constraints. They were the tile's worst endpoints at 7.5 ns too (+0.323 ns
at the clock stage).

The top's reset bypass. In the shift mode ``rst_n`` is a tester input with
a 3.0 ns budget from the mean ``clk`` arrival (2.07 ns), and it reaches the
APB side's core reset synchronizer through the scan bypass mux and a
1.1 mm wire. That crossing is bounded by one core period in both modes, so
the path has 6.066 ns less 5.074 ns, and takes 1.367 ns:

.. code-block:: text

   5.074   input external delay (3.000 from the mean clk arrival)
   5.881   after the rst_n buffers and the bypass mux
   6.441   at u_apb_regs.u_core_reset_sync.first_stage$_DFF_PP0_/D
   6.066   required: max delay 6.400 - 0.334 setup
  -0.375   slack

It had +0.318 ns at 7.5 ns and moves with the period one for one.

Classes close to zero
---------------------

The classes that stay above zero but under +0.6 ns at the clock stage
(``PATHS_SLACK=0.6``), worst path of each:

=====  ==========================================  =========  ========  ===============================================  ==============================================  =====  =======
level  class                                       endpoints  worst ns  start                                            end                                             depth  wire um
=====  ==========================================  =========  ========  ===============================================  ==============================================  =====  =======
tile   straps into the update and realign logic    114        -0.043    ``position[0]``                                  ``u_update.status[1]``                          22     484
tile   sine and scaling pipeline                   42         +0.190    ``u_amplitude.delay_line[3][12]``                ``u_lane0.product_high[21]``                    21     366
tile   time compares and realign                   12         +0.317    ``u_update.pending_fire_time[0]``                ``u_realign.delta[62]``                         26     464
tile   phase accumulator                           17         +0.373    ``u_phase.frequency[0]``                         ``u_phase.phase[47]``                           25     536
top    SRAM read data                              66         +0.432    ``u_sram0.u_memory/A_DOUT[2]``                   ``u_sram0.read_data[2]``                        0      141
top    player scheduling                           44         +0.445    ``u_player2.run_next_segment[15]``               ``u_player2.run_next_stamp[42]``                22     1,500
top    merge into the chain head                   12         +0.516    ``u_player1.regular_valid``                      ``u_chain_merge.chain_head[99]``                30     2,644
top    chain head fan-out                          3          +0.572    ``u_chain_merge.chain_head[128]``                ``u_time_base.ahead_upper[63]``                 21     1,745
=====  ==========================================  =========  ========  ===============================================  ==============================================  =====  =======

Eleven of the players' endpoints are gate enables, and so are two of the
chain head's fan-out, the slot segment gates of ``u_player0`` from
``chain_head[65]`` (+0.581 ns, depth 27, 4,152 um).
At placement the top's order was SRAM read data (+0.241 ns, 256 endpoints
under +0.6 ns), the merge into the chain head (+0.272 ns, 97) and the
players (+0.313 ns, 96). The tile's was the straps (+0.079 ns) and the sine
pipeline (+0.263 ns).

What limits each:

- SRAM read data: the SRAM's access time, 5.515 ns from ``A_CLK`` to
  ``A_DOUT`` at the slow corner with its derate, into a register 141 um
  away. No logic lies between, so the read alone sets a floor near 6.0 ns.
- Sine pipeline: the lanes' multipliers (21 to 29 cells, under 500 um),
  already the tile's worst in synthesis at 7.5 ns.
- Players, merge and fan-out: depth 20 to 35 and up to 4.3 mm of wire
  across the south band and up to the tiles. Repair kept them above zero at
  this stage, and with such wires we expect routing to cost them more than
  the tile's paths.

Flow faults met
---------------

Two faults of the flow, not of the period, stopped the top and were fixed
in 52f59e7:

- Synthesis at 6.4 ns inverted both inputs of the top's reset scan mux and
  put an inverter after it. Placement stopped with ``no scan mux behind
  u_core_reset.second_stage$_DFF_P_``. The synchronizer is now also found
  in that form, and the reset tree hangs on the cell that drives the reset.
- The tile clock branch at the top started 0.117 ns early (0.071 ns at
  7.5 ns) and asked for a second delay buffer for the first time. Adding it
  connected to the first buffer's held net (ODB-0373). The net is now freed
  for that step. The second buffer brought nothing and was taken back, so
  the branch ends 0.015 ns early.

For the next job
----------------

Ideas only, none tried:

- The straps are static. A budget for ``position`` that the top's tie cells
  can meet, which is the specification's to set, or a register of the
  straps at the tile's pins would take them off the time arithmetic. Either
  needs its reason written, and the second an RTL change.
- The crossing bound into the APB side's core reset synchronizer could
  follow the shift clocks in the shift mode, where the tester drives
  ``rst_n`` in step with ``clk``, or the synchronizer could move nearer the
  bypass mux. A new bound needs its written reason.
- The goal of +0.300 ns after routing leaves little at the sine pipeline
  (+0.190 ns at the clock stage) and at the SRAM reads, which routing will
  not improve. The players' and merge paths need their wire shortened or a
  cut that keeps the latency.
- The tile places at 60.6% in the frozen die, over the floorplan check's
  58% within 2 points (``make check-floorplan-dds_tile`` fails on the
  trial build). The die or the rule would have to move.
- At 6.4 ns the sign-off limits of the release (7.5 ns period, 4.88 ns link
  budgets) no longer hold, so the design descriptions and the limits would
  move with the constraints' default.

Not run
-------

- Routing, the ECO stage and the final stage of the top at 6.4 ns. The
  tile's were run only for its views and are judged by nothing but their
  summaries.
- Sign-off at 6.4 ns in any form, including slack on a clock stage DEF. A
  timing run there would have to read the constraints with
  ``core_period = 6.4``, which the sign-off configurations do not set, and
  the clock stage has no routed wires to extract.
- The bench at 6.4 ns, power, the project's own timing and clock checks,
  and the scan checks. With no RTL change the latency in cycles is the
  release's, by construction only.
- Hold beyond the stage summaries, and the typical corner.

The path tables are in build/trial-156/LEVEL/reports/STAGE.paths.tsv and
are not committed.
