Mutant survivors and better tests
=================================

The first mutant runs with the whole bench (commit 221c9a4) caught too few
at both levels:

=====  =======================  ==========================
level  all (bar 26 of 30)       control (bar 14 of 20)
=====  =======================  ==========================
top    22 of 30 (3 equivalent)  14 of 20
tile   25 of 30                 16 of 20
=====  =======================  ==========================

Most survivors sat in one player or one tile, in behaviour that the cases
exercised on another channel only: a player's command slots (drop, replace,
overrun), a bit of ``PLAYER_STATUS`` cleared alone, the time counters'
resets, one tile's realign restart after a set time, and the second entry of
each tile queue, which the ramp players never fill.

Commit 4342ab2 added:

- a ``commands`` case on all four players at once: starts at every offset
  from 2 cycles before to 9 after a segment boundary, each dropped by the
  next command or followed by a stop; two waiting commands and a third after
  the first has started; a drop that keeps the earlier command; an overrun
  and a replace;
- a ``boundary`` case that holds sample 1 of every channel one LSB below a
  residual step of the sine lane through the link delay, and retargets a
  pending realign by a set time on every tile;
- status clears one bit at a time with a read after each, on every player
  and every flagged channel;
- two core resets in ``reset_core`` (17 and 16 cycles, both parities) with
  the time read back exactly and updates sent without a set time;
- a tile bench of its own (``tb/tile/dds_tile_tb.sv``) that drives chain
  words into one tile at each position against the model's tile, reaching
  both queues' second entries, truncation, overflow, arrivals at the firing
  and clearing edges, late entries and every flag.

=====  =======================  ==========================
level  all (bar 26 of 30)       control (bar 14 of 20)
=====  =======================  ==========================
top    26 of 30                 18 of 20
tile   29 of 30                 20 of 20
=====  =======================  ==========================

With the top bench alone the tile catches 27 of 30 and 16 of 20, so it
also passes without its own bench, which does not count at a release. The
top passes its bar with no margin.

Survivors left
--------------

None of these can be shown at the ports by any input that the
specification allows:

- Top 6, a constant bit 57 of the realign product at restart: the bit is
  shifted out after 6 of the 48 steps, and every realign leaves at least 64
  cycles before its product is read.
- Top 22, player 0's ``slot_queued`` input stuck at 1: it matters only if
  slot 1's first read is still not issued seven cycles after its command
  arrived while slot 0 emptied meanwhile, which needs a command within about
  10 cycles of its own time; the 128-cycle lead and 7-cycle spacing rule that
  out.
- Top 25 and tile 1, the positive saturation of the sine lane: at 256 coarse
  entries the corrected magnitude is at most 65535 (all 256 x 4096 table
  points checked), so the sample never exceeds 32767. The saturation serves
  the 64- and 128-entry builds.
- Top 26, ``return_slot`` never reset: it is reloaded every cycle from a
  register that is reset.
- Top 96, ``second_need`` stuck at 1: it adds only SRAM re-reads, which could
  show only for a start fired within a few cycles of its arrival, where the
  timing rests on transit delays that the specification leaves open.
- Top 104, ``slot_start`` never reset: it is read only together with
  ``slot_valid`` or ``command_valid``, which are both reset.
