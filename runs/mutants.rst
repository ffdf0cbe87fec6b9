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

DAC_ENABLE, reset sweep and late ramp commands
----------------------------------------------

With ``DAC_ENABLE`` in the tree (commit a2de6ef) the draw was the one above,
with the same survivors, and the top still met its bar of all mutants with no
margin:

=====  =======================  ==========================
level  all (bar 26 of 30)       control (bar 14 of 20)
=====  =======================  ==========================
top    26 of 30 (3 equivalent)  18 of 20 (1 equivalent)
tile   29 of 30                 20 of 20
=====  =======================  ==========================

We added three things:

- The reset sweep now also asserts ``rst_n``, ``presetn`` and both in every
  cycle of a ``DAC_ENABLE`` write, at the minimum lengths, and compares the
  port in every cycle with the new ``sweep`` case, masked by the old value up
  to one edge and by the new value after it (commit e125ad1). Under
  ``presetn`` the write must be performed whole or lost, never after the core
  can have seen the request drop (two ``pclk`` and three ``clk`` cycles), and
  the register must read what the port shows. After ``rst_n`` it must read
  0xF and the case played again must match the model.
- The model lets a waiting ramp command run only once its command segment
  has left the player (commit 4d0ed2c). Before, a start that arrived after
  its time sent its segment 1 ahead of its command segment, which then
  cleared it at the tile. The RTL sends them in the other order, and so does
  the model now.
- A case ``late`` of ramp commands that reach the players after their time or
  within a few cycles of it (commit 6f2ffd1), played by ``+test=ramps``.

Results of the run on commit 3295193 (main merged, which changed no RTL or
testbench file):

=====  =======================  ==========================
level  all (bar 26 of 30)       control (bar 14 of 20)
=====  =======================  ==========================
top    26 of 30 (3 equivalent)  19 of 20 (1 equivalent)
tile   29 of 30                 20 of 20
=====  =======================  ==========================

Top 96 (``second_need`` of player 3's slot 1 stuck at 1, apart from the wait
of its own command segment) is now caught by ``+test=ramps``. The mutant
reads slot 1's next word whenever the player is idle, so a start that arrives
into slot 1 can find it marked filled with a stale word. If that start is due
within a few cycles, it takes over as soon as its command segment has left
and sends segment 0 again as its segment 1. The two near starts of ``late``
do exactly that, and the port misses the slope of segment 1.

After main was merged again with the second RTL freeze (link receiver
without its skid buffer, sine lanes without their constant and repeated
bits), the run on commit 5ae9127 gave:

=====  =======================  ==========================
level  all (bar 26 of 30)       control (bar 14 of 20)
=====  =======================  ==========================
top    26 of 30 (2 equivalent)  19 of 20
tile   29 of 30                 20 of 20
=====  =======================  ==========================

The skid buffer's equivalent mutant left the draw, and the survivors are the
same mutants under new numbers: top 6, 25 and 26 are now 7, 26 and 27, while
22 and 104 keep theirs and tile 1 is still 1. Top 96 is still caught by
``+test=ramps``. The tile passes its bars by its own bench alone too (27 of
30 and 16 of 20).

The top's bar of all mutants still has no margin. Its four survivors in that
draw cannot be seen at the ports, so no test will raise the score until the
draw changes. 28 of 30 is out of reach in this draw.

Survivors left
~~~~~~~~~~~~~~

- Top 6, top 25 with tile 1, top 26 and top 104 (7, 26, 27 and 104 at
  5ae9127): the reasons above still hold. For top 6, the realign phase is
  read only in the preparing cycle, while the product still holds the last
  result, or after the 48 steps. The tile's assertion that ``fire_phase``
  comes only with ``realign_ready`` holds that in every run.
- Top 22, player 0's ``slot_queued`` of slot 1 forced high when a command is
  kept into slot 0 (the note's bit 0 is element 1 of the unpacked array). It
  shows only if slot 1 then holds a start whose segment 0 read has not
  returned. Slot 1 is filled only while slot 0 waits, and slot 0 must be
  taken over before the next arrival seven cycles later. That takeover, its
  own reads and the wait of its command segment at the merge end the read of
  slot 1 at the latest in the cycle of the next arrival, where the forced
  value equals the one the read sets. We searched with late and near
  commands on all players, merges crowded by ramps catching up and every
  phase of a running ramp: in about 2,500 trials the read never returned
  later than that cycle. This is an argument and a search, not a proof.

Other draws
~~~~~~~~~~~

To see how far the bars hold beyond this draw, we ran the mutant check alone
with ``--seed 2`` and ``--seed 3`` on commit 3295193, before the second RTL
freeze:

===========  =========  ==============  ==================
level        draw       all (bar 26)    control (bar 14)
===========  =========  ==============  ==================
top          seed 2     29 of 30        15 of 20
top          seed 3     29 of 30        17 of 20
tile         seed 2     29 of 30        19 of 20
===========  =========  ==============  ==================

The control draw of the top is the weak side: with seed 2 it clears its bar
by one. Those survivors sit in the ramp players (``command_slot`` as the
index of ``drop``, a ``slot_valid`` operand of ``drop``, the held value of
``read_slot``, ``slot_filled`` and ``!drop`` in the takeover, ``!run_last``
in ``run_need``), in the register file's state match for the link delays and
``DAC_ENABLE``, and in the tile's segment queue tail and realign multiplier.
We have not analysed them yet. The held ``read_slot`` and the multiplier
shifting zeros after its last step look unobservable, and the tile's
``sum_frequency[0]`` (survivor of its seed 2 draw) changes an odd frequency
by one LSB, 2^-48 of a turn per sample, which reaches the output only after
tens of millions of cycles.

Not run
~~~~~~~

Gate-level runs of the new cases, and the other draws on the RTL of the
second freeze.

DAC_FORMAT and ID of release 1.3
--------------------------------

Release 1.3 adds ``DAC_FORMAT`` (0x0144, offset binary by inverting bit 15
of every sample after the channel enable) and reads 0xDD540002 at ``ID``
(RTL at commit c9592e1). The bench, model and cases follow it:

- The model formats the port after the enable, and a new case
  ``dac_format`` walks all 32 pairs of ``OFFSET_BINARY`` and the four enable
  bits in Gray code, one bit changed by each write, with channels 0 and 3 at
  full scale (+32767 and −32767). The generator checks that every write that
  changes a value shows on every channel it changes from edge *W* + 1 and
  not before (commit 6551c57).
- ``+test=dac_enable`` plays ``dac_format`` after ``dac_enable``, then checks
  ``DAC_FORMAT`` writes refused during a core reset, kept across
  ``presetn``, back to back with ``DAC_ENABLE`` writes and at every start
  from one to six ``pclk`` cycles after ``rst_n`` rises. The reset sweep
  asserts ``rst_n``, ``presetn`` and both in every cycle of a ``DAC_FORMAT``
  write and compares the port in every cycle with the sweep case, formatted
  and masked by the values in force. The register test and the reset runs
  read it back after each reset, and 0x0148 and 0x014C stay unmapped
  (commit 4a28dc1).
- The sweep now accepts a write under ``rst_n`` that ends without error but
  never shows at the port, where its transfer could have crossed by the
  first edge after ``rst_n`` falls. The core can still perform it at that
  edge, the last before it enters reset, and the DAC register would show it
  at the next edge, where the reset clears it. With the extra accesses of
  this round the sweep met that timing for the first time, on a
  ``DAC_ENABLE`` write at step 2 of the ``rst_n`` sweep.
- The case ``dac_format`` also runs a ramp on every channel across a carry
  through time bits 10 to 20 (commit 2b07233), because no timestamp of
  another case changes bits 14 to 27.

Where no case gives the expected port, the bench reads the format from the
port itself. After ``realign_all`` every sample lies within ±16383, so bits
15 and 14 agree in two's complement and differ in offset binary, and a
disabled channel shows 0x00000000 or 0x80008000.

Results of ``make function THREADS=4`` on commit 405b184:

=====  ====================  =======================  ==========================
level  bench                 all (bar 26 of 30)       control (bar 14 of 20)
=====  ====================  =======================  ==========================
top    top bench             26 of 30 (2 equivalent)  19 of 20
tile   with its own bench    29 of 30                 20 of 20
tile   top bench alone       27 of 30                 16 of 20
=====  ====================  =======================  ==========================

Coverage in the same run: the top's lines 99.9% and branches 99.5%, the
tile's 100% and 99.7%. These are the figures of 5ae9127, with the same draw and the same
survivors. No expression of the ``DAC_FORMAT`` logic was drawn, so we
planted twelve faults in copies of the RTL by hand and ran the twelve top
runs on each in the simulator, with the bench of commit 4a28dc1:

=======================================================  ==========================================
fault                                                    runs that fail
=======================================================  ==========================================
``OFFSET_BINARY`` set by the core reset                  all but ``sram_race``
``OFFSET_BINARY`` left out of the core reset             all twelve
format applied before the enable                         ``dac_enable``, ``reset_sweep``
bit 14 inverted instead of bit 15                        ``dac_enable``, ``reset_sweep``
seven of the eight samples inverted                      ``dac_enable``, ``reset_sweep``
``DAC_FORMAT`` reads zero                                ``dac_enable``, ``apb``, ``reset_apb``,
                                                         ``reset_sweep``
0x0144 unmapped on the APB side                          ``dac_enable``, ``apb``, the four reset runs,
                                                         ``reset_sweep``
written from bit 1                                       ``dac_enable``, ``apb``, ``reset_apb``
a write toggles the bit                                  ``dac_enable``, ``apb``, ``reset_sweep``
format taken one cycle late                              ``dac_enable``
``ID`` left at 0xDD540001                                eight runs
=======================================================  ==========================================

A twelfth fault, the core's decode of ``DAC_FORMAT`` widened over
``DAC_ENABLE``, passed every run. It changes nothing, because the
``DAC_ENABLE`` decode comes first in both the read and the write path.

The top still meets its bar of all mutants with no margin, and 28 of 30 is
still out of reach in this draw: its four survivors are the ones above that
cannot be seen at the ports. The tile reaches 29 of 30 and 20 of 20 only with
its own bench, which does not count at a release. By the top bench alone it
keeps 27 of 30 and 16 of 20, one above its bar of all mutants:

- Tile 1 is the positive saturation of the sine lane (above).
- Tile 15 (``tail_kept`` of the segment queue stuck at 1) and 22 (the
  segment queue's ``!clear`` inverted in ``remain_head_kept``) act only when
  a segment arrives while an earlier one waits in the queue, not yet due.
  A player sends segment *j* + 1 when its time reaches *T*\ :sub:`j`, the
  cycle in which the tile fires segment *j*, so that never happens. A set
  time does not change that: the tiles load it in chain order, ahead of any
  segment the player sends at the new time, and the queue's head is due at
  the first decision after the load.
- Tile control 92, 105 and 107 act only on the queue's second entry in the
  same way. Tile control 95 (``tail_valid`` inverted in
  ``remain_head_valid``) keeps a fired head with the tail's time, which the
  top never writes. It shows only if that register powers up at a time that
  comes due, as it does in the tile's own bench, which fills the tail.

Other draws
~~~~~~~~~~~

We ran the mutant check alone with ``--seed 2`` and ``--seed 3`` at the top
and ``--seed 2`` at the tile on commit 38afbf2, and ``--seed 2`` at the top
again on commit 405b184:

======  =====  ========  ======================================  ======================
level   draw   commit    all (bar 26)                            control (bar 14)
======  =====  ========  ======================================  ======================
top     2      38afbf2   29 of 30                                15 of 20 (1 set aside)
top     2      405b184   30 of 30                                15 of 20 (1 set aside)
top     3      38afbf2   29 of 30 (1 equivalent, 1 set aside)    17 of 20 (1 set aside)
tile    2      38afbf2   29 of 30                                19 of 20
======  =====  ========  ======================================  ======================

The top's survivor 2 of seed 2, ``head_time[16]`` of tile 1's segment queue
stuck at 0, showed the gap in the time bits that commit 2b07233 closed for
bits 14 to 21. Bits 22 to 27 of a timestamp still change in no case.
The control draw of the top stays the weak side. Its other survivors:

- Seed 2 control 100 and seed 3 control 109, the register file's state
  match stuck at 1 for ``link_delay`` and for ``dac_enable``: the register
  is written again in the other states while the request is seen, always
  with the held data of the write that it has just performed. The APB side
  changes the held data only after the core has seen its request fall, so
  the value never differs.
- Seed 2 control 90, 97 and 101, seed 3 control 106 and 107, all in the
  ramp players, and seed 3 survivor 28, a constant bit of tile 3's sine
  correction. Not analysed.
- Seed 2 control 102 (``write_tail_arrival`` of tile 0's segment queue) and
  the tile's seed 2 survivors 18 and 108, whose reasons are given above.

Not run
~~~~~~~

Gate-level runs of the new case and tests (sign-off's ``gatesim``), and the
whole sign-off. The hand-planted faults ran in the four-state simulator
only, not in the sign-off simulator.

Release 1.5
-----------

The bench was open again for this release. On the gated RTL of commit
28c1987, with the bench of release 1.4, the mutant check gave the top 25 of
30, under its bar of 26: mutant 30 (``run_send_time`` of player 0 without
its reset), set aside in the release 1.4 run, survived in this one. The
tile kept 28 of 30 and 16 of 20 with the top bench alone.

We added four tests, each inside an existing run, so the bench keeps its
twelve runs:

- ``+test=apb`` ends with 65,538 unknown opcodes at the full link rate, with
  ``UNKNOWN_COUNT`` read after 1, 255, 256, 4096, 65534 and 65535 of them
  and again after three more, then cleared and counted from one (commit
  1ef218c). It catches top 16.
- The case ``crowded`` in ``+test=ramps`` (commit 2533eb4). Every player
  catches up over passed segments without slope or step, which keeps the
  merge busy, while player 0 takes a near start, a second one eight cycles
  later and a stop seven cycles after that. In two of its 20 trials the stop
  arrives while the first start takes over and the second start's command
  has not left the player. Top 22 then marks the second start's command as
  queued, so it never reaches the tile and its segment 1 leaves with the stale
  duration of the slot.
- The case ``carry`` in ``+test=realign`` (commit 0526e51) takes every time
  counter through 2^64 − 1 after ramps have run on every channel. Tile 93
  keeps the segment queue's fired head valid with the tail's time, and the
  mutant runs start every register at all ones, so that stale head becomes
  due at 2^64 − 1 and fires a slope and step of −1.
- The case ``peak`` in ``+test=ramps`` (commit dcf27b0) is the power run's
  phase of peak activity. It catches none of the survivors.

The earlier search for top 22 (section DAC_FORMAT and ID of release 1.3)
missed it because it never crowded the merge with every player catching up
while the near commands arrived. The case's port does not rest on the
transit: the only segment that acts is stamped long after the merge has
emptied under any transit, and an overrun at the end sets the player's flag
whether or not the stop found a free place. The mutant is caught through
the RTL's own timing, so a change of the players' or the merge's timing can
lose it again.

Results of ``signoff run signoff/LEVEL.toml --only mutants -j 4`` on commit
1ef218c. Sign-off refuses ``--release`` together with ``--only``, so the
tile was counted as a release counts it with a copy of its configuration
without the ``[[extra_bench]]`` entry, in the build folder and not
committed. The top has no extra bench.

=====  ========  ========  =======================  ==========================
level  commit    bench     all (bar 26 of 30)       control (bar 14 of 20)
=====  ========  ========  =======================  ==========================
top    28c1987   of 1.4    25 of 30 (1 equivalent)  19 of 20
top    1ef218c   new       28 of 30 (2 equivalent)  19 of 20
tile   28c1987   of 1.4    28 of 30 (1 equivalent)  16 of 20
tile   1ef218c   new       28 of 30 (1 equivalent)  17 of 20
=====  ========  ========  =======================  ==========================

Top 30 was proved equivalent in the second run and survived the first, on
the same RTL, so its proof is decided near sign-off's time limit. At the
top, 16 is caught by the run ``apb`` and 22 by ``ramps``; the tile's 93 by
``realign``.

Survivors of that run
~~~~~~~~~~~~~~~~~~~~~

- Top 25, the sine lane's positive saturation of tile 1 with its condition
  stuck at 0. No input reaches it. At 256 coarse entries the corrected
  magnitude is at most 65535 (all 256 × 4096 points of the table and
  residual, computed with the model; the lane drops only product bits below
  the floor, so its magnitude register takes the same values), so the
  rounded magnitude is at most 32767 and bit 15 never rises. The tile's
  mutant 1, a bit of the constant on the same line, was proved equivalent
  in the same run. Commit c64f7b2 has since removed the clip at 256
  entries.
- Top 26, ``return_slot`` of player 3 without its reset. It is read only
  together with ``return_valid``, which is reset and loaded at every edge
  from ``flight_valid``, as ``return_slot`` is from ``flight_slot``, so the
  two are never read apart from a common load. The reset runs already
  reset the core in the middle of running ramps and compare what follows.
  Left for a proof.
- Top control 90, ``idle_request`` inverted in the register file's SRAM
  load. The mutant loads the SRAM access registers at every edge at which
  the held address names an SRAM window, except the one where the original
  loads them, from the held address, data and direction, which are stable
  from before the request until after the acknowledge falls. The access
  registers therefore hold the same values in every cycle in which the SRAM
  takes them, and otherwise change only the SRAM's address and write pins
  while it is not enabled. A new held value during an access needs the APB
  side to start another transfer after a ``presetn`` of at least 80 ns and
  its two cycles of warm-up, long after the core has finished. Left for a
  proof.
- Tile 16 and 24 and control 90, 102 and 104, all in the segment queue of
  ``ramp_queue.sv``. We took them for unreachable at the ports, on the
  argument that a segment sent after a set time reaches tile *k* two cycles
  after the tile has fired the queued one. That holds only while the tile's
  one-ahead counter does not wrap as it loads. A set time to 2^64 − 2 wraps
  it in every tile, and the study of the logic thought unreachable (record
  "Logic that no port traffic was thought to reach", section Segment queue)
  saw each of them at the ports. The case ``wrap`` below catches them.

Tile 93 was caught in that run only because the mutant runs start every
register at all ones. From zeros the stale head would fire at once after
every segment, and any ramp case catches it; from another value it fires
only where the time reaches that value.

Realign near the wrap of time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While writing ``carry`` we found by reading ``update_ctrl.sv``, and saw in
a probe run that is not part of the bench, that a realign which reaches its
tile less than 64 cycles before the counter wraps through 2^64, stamped
before the wrap, is taken as in time: its deadline ``next_time + 63`` wraps
to a small value. It then fires at its stamp before its product is ready,
and the tile's assertion ``realign_product_ready`` fails. The specification
said nothing of time arithmetic across 2^64 then, so no test claims an
outcome there, and ``carry`` sends no realign near the wrap. The interface
now forbids such a realign (section Where requests meet, entry Wrap of the
time base), and ``wrap`` sends none.

Bench time
~~~~~~~~~~

In the bench check on commit 1ef218c (``--only design,bench,coverage``)
the twelve top runs took 8.7 s together, against 4.2 s before, and the
wall times move by about a tenth from one check to the next:

==========================  ======  ==========================  ======
run                         s       run                         s
==========================  ======  ==========================  ======
``apb``                     4.57    ``sram_race``               0.18
``reset_sweep``             1.32    ``reset_both`` (seed 5)     0.17
``ramps``                   0.83    ``reset_core``              0.16
``workload``                0.80    ``realign``                 0.14
``dac_enable``              0.28    ``reset_both`` (seed 7)     0.12
``latency``                 0.05    ``reset_apb``               0.12
==========================  ======  ==========================  ======

Coverage stayed at 99.9% of lines and 99.7% of branches at the top, and
100% and 99.7% in the tile.

Wrap of the time base
~~~~~~~~~~~~~~~~~~~~~

Commit c64f7b2 builds the tile's sine lanes without the clip at 256
entries, which moves the draw at both levels. On commit 13b6f81 (main with
that change and the interface's entry on the wrap), with the bench above,
the top kept 28 of 30 and 19 of 20, and the tile with the top bench alone
had 28 of 30 and 17 of 20. All five of the tile's survivors lie in
``u_update.u_segment_queue``:

======  ===================================================================
mutant  change
======  ===================================================================
15      ``tail_time < arrival_time`` stuck at 1 in ``tail_kept``
23      ``clear`` inverted in ``remain_head_kept``
90      ``!head_due`` stuck at 1 in ``remain_tail_valid`` (control)
102     ``remain_head_kept`` stuck at 0 (control)
104     ``head_time < arrival_time`` stuck at 0 in ``head_kept`` (control)
======  ===================================================================

We added the case ``wrap`` to ``+test=realign`` (commit dc26607). It plays
after ``boundary`` and before ``carry``, so the run still checks the latency
probes of ``carry``, and the bench keeps its twelve runs. All four players
run the same traffic, each with its own slopes and steps, so the queue of
every tile is driven. The case is generated from the model like every other
and has 4,286 compared cycles:

==================  ============================================  ==============================================
part                traffic                                       segment queue of every tile
==================  ============================================  ==============================================
R1                  start at 0x390; set time 2^64 − 2 when the    head 0x594 kept, 0x5F8 queued behind it; both
                    counter reads 0x3B8                           fire at their stamps after the wrap
R4, then R2         set time 0x100; start R4 at 0x1C8; set time   R4's 0x304 and 0x368 as R1's; R2's segment 1,
                    2^64 − 2 at 0x1F0; start R2 at 0x326 at       0x336, drops the tail 0x368, and R2's command
                    counter 30; set time 2^64 − 2 at counter 100  at 0x326 clears it before its time
R3                  set time 2^64 − 1000; start R3 at             segment 2, stamped 0x190 past 2^64, drops the
                    2^64 − 800; set time 2^64 − 2 at 2^64 − 700   head 2^64 − 600; segment 3 follows at 0x1F4
==================  ============================================  ==============================================

The traffic follows the study's, with three changes. Stamps lie near zero,
so the counter reaches the kept heads a few hundred cycles after each wrap.
The tail truncation uses a second ramp, because R2's command would
otherwise clear R1's tail before its time, and mutant 90 shows only when a
tail fires after its head. R3 has a segment after the wrapped one, so the
players' sum through 2^64 reaches the port.

The R2 part rests on the players' own timing. The player takes R2 over at
counter 2^64 − 2 and sends segment 1 at 2^64 − 1, the last value before the
wrap, at which its compare still sees R2's time as passed. The model
decides at 2^64 − 2, so if the RTL sent it a cycle later, segment 1 would
fire at 0x336 and the case would fail rather than pass without the
truncation.

The model and the RTL first disagreed. The model did not take a ramp
player's next stamp modulo 2^64, so its R3 stopped after segment 2 (190
compared cycles differed from cycle 4,096 on), while the RTL's 64-bit sum
wrapped and sent segment 3 at 0x1F4. The interface's wrap entry treats
stamps as 64-bit numbers, which the RTL follows, so we corrected the model
(commit abce046). Its new test of a ramp across 2^64 fails on the model
before the change. The RTL matches the corrected model in every cycle of
the case.

Each survivor changes a checked value, on every channel:

======  ===================================================================
mutant  seen at the ports
======  ===================================================================
15      R2's segment 1 is discarded with ``ramp_overflow`` instead of
        dropping the tail: ``CH_STATUS`` reads 0x4 in phase 1. The port
        does not change, because R2's command clears the queue either way.
23      R1's 0x5F8 overwrites the head 0x594: ``dac_data`` differs from
        the pair of 0x594's cycle on.
90      after 0x594 fires, 0x5F8 stays as the tail as well as the head,
        and once it has fired it fires again in every cycle:
        ``CH_STATUS`` reads 0x2 (late).
102     as 23
104     as 23
======  ===================================================================

The control mutant 93 (``tail_valid`` inverted in ``remain_head_valid``)
is now also caught by ``wrap``, at the pair of 0x5F8's cycle. The case
plays after a core reset, so this no longer rests on the all-ones start.

Results of ``signoff run ... --only mutants -j 4`` on commit dc26607, the
tile again with the uncommitted copy of its configuration without
``[[extra_bench]]`` in the build folder:

=====  ========  ========  =======================  ==========================
level  commit    bench     all (bar 26 of 30)       control (bar 14 of 20)
=====  ========  ========  =======================  ==========================
top    13b6f81   before    28 of 30 (1 equivalent)  19 of 20
top    dc26607   ``wrap``  28 of 30 (1 equivalent)  19 of 20
tile   13b6f81   before    28 of 30                 17 of 20
tile   dc26607   ``wrap``  30 of 30                 20 of 20
=====  ========  ========  =======================  ==========================

The top's equivalent mutant is 18, ``first_stage`` of the APB side's
acknowledge synchronizer without its reset. Both top runs left the same
three survivors, none of them in the tiles.

Survivors left
~~~~~~~~~~~~~~

- Top 25, ``return_slot`` of player 3 without its reset (26 of the earlier
  draw). ``make formal-mutants`` proves that the player's outputs are equal
  in every cycle for any input (runs/unreachable-logic.rst, section Mutants
  that change no output).
- Top control 90, ``idle_request`` inverted in the SRAM load. ``make
  formal-mutants`` proves that it changes the SRAM pins only while the SRAM
  is not enabled, so contents and read data stay equal, under a bound of 6
  cycles on a register write in the chain merge that is not proved.
- Top 29, ``run_send_time`` of player 0 without its reset (30 of the
  earlier draw, set aside in the release 1.4 run, a survivor on 28c1987
  and proved equivalent on 1ef218c). No port traffic reaches it, for two
  separate reasons, and a proof can use either:

  - The register sits behind the gate ``u_run_send_time_gate``, whose
    enable holds ``in_reset`` high during a core reset. At every edge in
    reset the mutant loads ``takeover ? first_stamp : run_next_stamp``.
    ``takeover`` is 0 there because ``slot_valid`` is reset, and
    ``run_next_stamp`` is reset to zero, so from the first edge in reset
    the mutant holds zero as the original does. A core reset holds
    ``rst_n`` low for at least 16 ``clk`` cycles with the clock running.
  - Neither design reads the register before loading it. It is read by
    ``run_due``, which acts only through ``fire`` with ``run_active``, and
    by ``request_payload`` while ``regular_valid`` is set. Both bits are
    reset. ``run_active`` is set only at a ``takeover``, where both
    designs load ``first_stamp``, and ``regular_valid`` only by ``fire``,
    which needs ``run_active``. ``takeover`` needs ``first_due`` and
    ``fire`` needs its negation, so they never meet, and ``takeover`` also
    needs ``regular_valid`` low. The invariant "``run_active`` or
    ``regular_valid`` implies equal ``run_send_time``" therefore holds
    after any reset and is inductive, and every later load takes the same
    inputs in both.

  Sign-off's own proof of it ends near its time limit, since it passed and
  failed on the same RTL. ``make formal-mutants`` proves the player's
  outputs equal in every cycle for any input.

Weaknesses found
~~~~~~~~~~~~~~~~

- At the wrap, the segment 1 of a start that the player takes over reaches
  the tile before the start's own command fires, and the command clears it.
  R2 therefore stays in its segment 0. The specification's Ramps section
  says that a start sends its command segment first and segment 1 after
  it, so that the tile's command never clears segment 1. That does not
  hold after a set time into the wrap, and the interface's wrap entry does
  not mention it. The case checks the RTL's outcome.
- The specification gives *T*\ :sub:`j+1` = *T*\ :sub:`j` +
  max(duration\ :sub:`j`, 16) without saying that it is taken modulo
  2^64. The RTL and now the model take it so.
- A ramp that runs through 2^64 by counting alone, with no set time, sends
  every segment stamped past the wrap at once, and the tile, whose compares
  make no allowance for the wrap, fires each at once with the late flag.
  The interface allows this and no case plays it.
- Mutants 15 and 90 are caught only by the sticky flags that phase 1
  reads at the end of the case, so nothing checks the cycle in which the
  flag rose.

Bench time with ``wrap``
~~~~~~~~~~~~~~~~~~~~~~~~

In the bench check on commit dc26607 (``--only design,bench,coverage``)
the twelve top runs took 10.95 s together, against 8.7 s on 1ef218c. The
run ``realign`` took 0.20 s for its four cases against 0.14 s, and the rest
of the change is the machine's load, which moves ``apb`` most:

==========================  ======  ==========================  ======
run                         s       run                         s
==========================  ======  ==========================  ======
``apb``                     6.78    ``sram_race``               0.19
``ramps``                   1.17    ``reset_core``              0.19
``reset_sweep``             1.14    ``reset_both`` (seed 7)     0.16
``workload``                0.58    ``reset_apb``               0.12
``dac_enable``              0.29    ``reset_both`` (seed 5)     0.09
``realign``                 0.20    ``latency``                 0.05
==========================  ======  ==========================  ======

Coverage at the top was 99.9% of lines (1,016 of 1,017) and 99.6% of
branches (566 of 568, the reset synchronizer's scan bypass and the register
file's default read), and in the tile 100% and 99.7% from the top bench
alone. The bench figures that sign-off's record check compares (event
latency 10 cycles, spread 0, 7.00 cycles per message and the power window
of ``peak``) did not change at either level, so runs/signoff.csv is
unchanged.

Not run
~~~~~~~

Sign-off's ``gatesim`` on the new tests, which needs the synthesized and
final netlists that this build folder does not hold, other draws, and the
tile's mutant check with its own bench included.

Register write age
------------------

From commit b74b263 the chain merge ages a waiting register write. A write
that has waited seven cycles behind ramp segments and commands goes ahead of
them, so no write waits more than eight cycles (specification, Data flow).
The mutant check left one survivor in that logic. The RTL has not changed
since then, so the draw and the number are the same on commit f2dc49c:

======  ======  ==================  ================  ==========================================  ===========
mutant  draw    unit                signal            change                                      commit
======  ======  ==================  ================  ==========================================  ===========
11      all     ``u_chain_merge``   ``register_age``  ``!register_valid`` stuck at 0 in the       b74b263
                                                      clear of the age
======  ======  ==================  ================  ==========================================  ===========

With the mutant the age is cleared only when a write is taken. It counts up
to seven while no write waits and stays there, so the next write goes ahead
of the ramp words at once instead of waiting up to seven cycles behind
them. No run looked at when a register write reaches the tiles relative to
ramp words and link messages. Outside the presetn merge trials the bench's
writes waited at most one cycle, and those trials judge only the APB
answers.

Test
~~~~

The interface (Where requests meet, Register write and realign in flight)
says that a realign uses the epoch and delay that its tile holds when the
realign word reaches it. Chain words keep their order, so a realign shows
whether a write passed the merge ahead of it. The trials run at the end of
``reset_apb``, after the presetn merge trials and a core reset that ends
their ramps, and alone with ``+test=register_age`` (commit 9dd2c48). The
plusargs list keeps its twelve runs.

- Channels 0 and 1 get the same amplitude and are realigned together at
  2^44, a sixteenth of a turn per sample. ``DELAY0`` stays zero, and each
  trial writes ``DELAY1`` from zero to four cycles or back. Four cycles turn
  channel 1 by half a turn, so after the realign channel 1 repeats channel
  0 sample by sample if the realign took zero, and is its negation if it
  took four cycles. Any other result fails the trial.
- The write starts on a ``pclk`` falling edge in a fixed cycle modulo
  eight. At the bench's clock ratio (three ``pclk`` cycles are eight ``clk``
  cycles) its crossing then takes the same time in every trial. The
  realign is taken *d* cycles after the start of the write. All three
  ``pclk`` phases are tried.
- In an idle merge, *d* runs from 0 to 10. The first *d* whose realign takes
  the new delay is the idle boundary *b*. Every earlier realign must take
  the old delay and every later one the new.
- In a crowded merge, *d* runs from *b* − 1 to *b* + 8. Each trial first
  sends every player a start stamped 480 cycles before it arrives. The
  ramps are 63 segments of 16 cycles and a last one of no duration, all
  without slope or step, so each player catches up over 30 passed
  segments. Then a stop for all channels goes into each of the seven link
  slots up to the realign. Each stop is stamped below the one before and
  drops it, so every player keeps it and sends a command segment.

By the specification the write waits behind the ramp words for seven
cycles and then goes ahead of them. A link message in that cycle delays it
by one more. So in the crowded merge a realign must take the new delay
exactly from *b* + 7 on. The mutant lets the write go at once, from *b* on.

Result
~~~~~~

Applied by hand to ``rtl/top/chain_merge.sv`` in the worktree (restored
with ``git checkout`` and never committed), the mutant failed ``reset_apb``
with 21 errors. For each phase, the realigns at *b* to *b* + 6 took the new
delay. The run without it passes:

.. code-block:: text

   register age: pclk falling edge in cycle 8k + 1, a realign takes the new DELAY1 from start + 5 in an idle merge and from start + 12 in a crowded one
   register age: pclk falling edge in cycle 8k + 3, a realign takes the new DELAY1 from start + 6 in an idle merge and from start + 13 in a crowded one
   register age: pclk falling edge in cycle 8k + 6, a realign takes the new DELAY1 from start + 5 in an idle merge and from start + 12 in a crowded one
   register age: 0 of 30 crowded trials disagree with the merge's order

``signoff run signoff/bicske_dds.toml --only lock,design,bench,mutants -j
4``, on the bench before the test and on commit 8997dc7, gave:

=========  =======================  ==========================  ================================
bench      all (bar 26 of 30)       control (bar 14 of 20)      survivors
=========  =======================  ==========================  ================================
f2dc49c    27 of 30                 19 of 20                    11, 25, 29, control 90
8997dc7    28 of 30                 19 of 20                    25, 29, control 90
=========  =======================  ==========================  ================================

Mutant 11 is caught by the run ``test=reset_apb,pclk_offset_ns=5.3``:

.. code-block:: text

   [706793000 ps, cycle 94239] ERROR: register age, crowded merge, pclk falling edge in cycle 8k + 1: the realign at start + 5 took the new DELAY1, expected the old, since an idle merge passes the write from start + 5
   register age: 21 of 30 crowded trials disagree with the merge's order

Neither run proved any mutant equivalent. Survivors 25, 29 and control 90
are those of section Wrap of the time base, and ``make formal-mutants``
proves that they change no output (record Logic that no port traffic was
thought to reach, section Mutants that change no output).

``make merge-wait`` (the team's simulator, with the monitor bound into the
merge) passes every run. ``reset_apb`` now has 408 chain register writes
instead of 345, and its longest wait is still 8 cycles, the merge's bound.
Its busy stretch grows from 27 to 62 cycles, which is the crowded merge of
these trials.

Bench time
~~~~~~~~~~

The trials add 148 us of simulated time to ``reset_apb`` (657 to 805 us),
about 2% of the 7.1 ms that the twelve runs simulate. At about 500 us/s
that is 0.3 s. We ran the bench binaries of the checks before and after,
one run after the other, three times each, in two sets. The machine's load
moved the wall times by more than the change:

=================================================  ========  ================
figure                                             before    after
=================================================  ========  ================
``reset_apb``, simulated                           657 us    805 us
``reset_apb``, median of three, first set          1.05 s    1.44 s
``reset_apb``, median of three, second set         1.18 s    1.59 s
twelve runs, median of three, first set            10.08 s   11.24 s
twelve runs, median of three, second set           11.82 s   11.22 s
``rtl_simulation_s`` of the bench check            11.52 s   10.11, 14.08 s
bench check with its build                         38.4 s    42.0, 42.9 s
=================================================  ========  ================

Before is the bench of f2dc49c. After is commit 9dd2c48 in the first set
and the first bench check, and 8997dc7 in the second set and the second
check. The two differ only in the clock ratio check of the trials.

Weaknesses
~~~~~~~~~~

- The crowded merge stays full only because the players' catch-up and the
  stops' command segments together offer more than one word a cycle. The
  specification gives no rate for a player catching up. A design with
  slower players could leave a free cycle. The write would then pass early,
  and the trials would fail on a design that meets the specification.
  They would not pass a wrong one.
- *b* is measured in the idle merge, not derived. The test rests on the
  crossing taking the same time from the same ``pclk`` phase, so it needs
  the bench's fixed clock ratio. The trials fail with a ``bench:`` error at
  any other ratio (seen at ``pclk`` of 20.13 ns).
- Only ``DELAY1`` writes and only tile 1 are tried. ``EPOCH_HI`` and status
  clears take the same path through the merge but were not tried, and
  ``pclk`` ran at one offset (5.3 ns).

Not run
~~~~~~~

Sign-off's ``gatesim`` needs the synthesized and final netlists, which
this build folder does not hold. Coverage, other draws and the tile's mutant
check were not run either. The tile's RTL and its bench did not change.

Survivors by name
-----------------

Sign-off draws its mutants from each expression's text, so a change of the
RTL can move their numbers: release 1.5's README named the top's survivors
25 and 29 while this record and ``make formal-mutants`` named them 26 and 30
of an earlier draw. From release 1.6 each survivor is named by its unit,
register and change, with the draw's number and the commit beside it, and
the proof targets carry the same names (``make
formal-mutant-NAME``).

=================================  ======================================  ==============  ==============  ======================
name                               change                                  b74b263         e4f2b58         settled by
=================================  ======================================  ==============  ==============  ======================
``player3_return_slot_unreset``    ``ramp_player`` (``u_player3``):        all 25          all 25 (26 in   proof, no output
                                   ``return_slot`` loses its reset                         an earlier      changes
                                                                                           draw)
``player0_run_send_time_unreset``  ``ramp_player`` (``u_player0``):        all 29          all 29 (30 in   proof, no output
                                   ``run_send_time`` loses its reset                       an earlier      changes
                                                                                           draw)
``sram_load_outside_idle``         ``core_regs``: ``idle_request``         control 90      control 90      proof, no output
                                   inverted in ``sram_load``                                               changes
``merge_age_kept_idle``            ``chain_merge``: ``!register_valid``    all 11          not drawn       caught by
                                   stuck at 0 in the age's clear                                           ``reset_apb`` from
                                                                                                           8997dc7
=================================  ======================================  ==============  ==============  ======================

``player0_run_send_time_unreset`` is set aside by sign-off's rule in some
runs and a survivor in others, because its own proof ends near its time
limit. The first full pass of release 1.6 (``make signoff`` at f2dc49c)
counted it as a survivor: the top caught 27 of 30 and 19 of 20, with
``merge_age_kept_idle`` alive. The proof of ``sram_load_outside_idle``
takes its input rule from the crossing proof, which from release 1.6
leaves the merge's wait free (runs/presetn-merge.rst), so no survivor's
proof rests on an unproved bound any more.

Release 2.0
-----------

Release 2.0 keeps the RTL, so sign-off draws the same mutants. Each grade's
configuration runs them with its own bench: the 156.25 MHz ones at 6.4 ns,
but for the five runs that keep 7.5 ns (designs/README.rst), with the grade
bench as an extra bench. In the record run at f33b509 both grades gave the
same result: the tile 30 of 30 and 20 of 20, the top 28 of 30 and 19 of 20,
with ``player3_return_slot_unreset``, ``player0_run_send_time_unreset``
(a survivor in these runs) and ``sram_load_outside_idle`` alive, each
proved to change no output by ``make formal-mutants``. The age mutants of
the merge are also caught at 25:8 by the grade bench's ``register_age``
run (faults ``merge_age_always_due`` and ``merge_age_never_counts``).
