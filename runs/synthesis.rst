Synthesis and tile sizing
=========================

We synthesized both levels from the first complete RTL, at the slow corner
(1.08 V, 125 C) against the functional constraints: 7.5 ns on ``clk``,
20 ns on ``pclk``, 3% setup uncertainty and 5% derates. Registers keep their
RTL names and polarity, and the top sees the tile as a black box. Scan flops
are not in these netlists, because the flow swaps them in after the
floorplan. ``make synth`` repeats the runs, and ``tools/README.rst`` gives the
settings. The equivalence check proved both netlists equal to their RTL, and
also the first placed tile, with scan held off.

First synthesis
---------------

The tile was built at its planned ``COARSE_ENTRIES`` of 128.

==============  ==============  =========  ===================  ============================
level           standard cells  registers  cell area (um2)      macros
==============  ==============  =========  ===================  ============================
``dds_tile``    16,862          2,046      236,542              none
``bicske_dds``  20,308          3,626      327,182              4 SRAMs (372,722 um2), 4 tiles
==============  ==============  =========  ===================  ============================

The top's own logic is twice the planned 10,000 cells. Most of it is
registers: 3,626 flip-flops, and IHP has no flip-flop with an enable, so each
held bit adds a multiplexer and an inverter. The skid buffer and pin
registers of ``link_rx``, the four ramp players with their two waiting
commands each, and the register file make up the bulk. It lies 1.5% over
the specification's planned size of 20,000 cells for the top, well inside
the 1.5 times that sign-off allows for synthesized cells.

Tile size against the coarse table
----------------------------------

The coarse sine and slope table is the only part of the tile whose size we
may choose. We synthesized the tile at each accepted size with the same RTL
and settings (``SYNTH_PARAMETERS=COARSE_ENTRIES=N``).

==================  ==============  =========  ===============  ===============
``COARSE_ENTRIES``  standard cells  registers  cell area (um2)  against 18,000
==================  ==============  =========  ===============  ===============
64                  16,504          2,044      232,880          -1,496
128                 16,862          2,046      236,542          -1,138
256                 17,479          2,048      242,837          -521
==================  ==============  =========  ===============  ===============

We chose 256 entries, which comes nearest the tile estimate of 18,000 cells.
It costs 617 cells and 6,295 um2 over 128 entries (2.7% of the tile's cell
area), and halves the coarse step of the sine approximation. With four tiles
and the top's own logic the block holds about 90,200 standard cells before
scan, tree and repair, against the 82,000 of the first estimate.

The value is the default of ``COARSE_ENTRIES`` in ``dds_tile``. The reference
model and the test cases must use the same table size.

Worst paths
-----------

Each table lists the ten endpoints with the worst setup slack after
synthesis, one path each. These reports take ideal clocks, wire loads by
fan-out and no repair, so they are pessimistic. The synthesis estimate of the
layout met the clock at both levels (0.02 ns to spare in the tile and 0.07 ns
at the top), and the first placed tile met it with 0.64 ns to spare.

Tile (``COARSE_ENTRIES`` 128):

==========  ============  =====  ====================================  ================================
slack (ns)  arrival (ns)  cells  start                                 end
==========  ============  =====  ====================================  ================================
-0.877      7.942         29     ``u_update.delay[17]``                ``u_realign.offset_high[26]``
-0.808      7.873         28     ``u_update.delay[17]``                ``u_realign.offset_high[25]``
-0.784      7.837         29     ``u_update.delay[17]``                ``u_realign.offset_high[33]``
-0.731      7.804         29     ``u_update.delay[17]``                ``u_realign.offset_high[24]``
-0.712      7.754         29     ``u_update.delay[17]``                ``u_realign.offset_high[32]``
-0.648      7.686         32     ``u_lane0.coarse_residual[6]``        ``u_lane0.correction_high[21]``
-0.643      7.685         21     ``position[1]`` (port)                ``u_update.next_time[50]``
-0.634      7.670         21     ``position[1]`` (port)                ``u_update.next_time[63]``
-0.622      7.666         28     ``u_update.delay[17]``                ``u_realign.offset_high[46]``
-0.591      7.629         37     ``u_amplitude.delay_line[3][1]``      ``u_lane1.product_low[24]``
==========  ============  =====  ====================================  ================================

Top (tiles as black boxes):

==========  ============  =====  ====================================  ================================
slack (ns)  arrival (ns)  cells  start                                 end
==========  ============  =====  ====================================  ================================
-0.265      7.315         29     ``u_player0.run_next_segment[13]``    ``u_player0.run_next_stamp[34]``
-0.248      7.296         28     ``u_player0.run_next_segment[13]``    ``u_player0.run_next_stamp[35]``
-0.243      7.298         31     ``u_player1.run_next_stamp[0]``       ``u_player1.run_next_stamp[63]``
-0.235      7.265         28     ``u_player0.run_next_segment[13]``    ``u_player0.run_next_stamp[36]``
-0.141      7.194         31     ``u_player0.run_next_segment[13]``    ``u_player0.run_next_stamp[63]``
-0.118      7.151         34     ``u_player1.first_slot``              ``u_player1.run_next_stamp[43]``
-0.099      7.152         29     ``u_player0.run_next_segment[13]``    ``u_player0.run_next_stamp[62]``
-0.071      7.128         30     ``u_player1.run_next_stamp[0]``       ``u_player1.run_next_stamp[62]``
-0.062      7.094         33     ``u_player1.first_slot``              ``u_player1.run_next_stamp[30]``
-0.060      7.124         34     ``u_player2.first_slot``              ``u_player2.run_next_stamp[54]``
==========  ============  =====  ====================================  ================================

Three of these paths are long for reasons in the RTL, and we pass them to
the RTL owners:

- The realign offset (``delay`` plus the complement of ``epoch``, 47 bits) is
  summed in one cycle, although the realign unit has 64 cycles for its
  product. It can be split over two cycles.
- ``position`` enters the 64-bit set-time sum straight from the port, behind
  its 3.0 ns input budget. The strap is static, so a register holding
  ``position + 2`` takes the port off that path.
- Each ramp player adds ``max(duration, 16)`` to a 64-bit timestamp in the
  cycle in which the segment arrives. The increment can be registered a
  cycle earlier, since a segment lasts 16 cycles at least.

The correction and amplitude products of the sine lanes (30 to 37 cells
deep) are single-cycle multiplies by the specification's latency table, and
they need no change while placement meets the clock.

Not checked here
----------------

- Hold, which synthesis does not time.
- Paths into and out of the tiles at the top, which wait for the tile's
  timing views.
- Timing with scan flops, which the placed reports cover.
