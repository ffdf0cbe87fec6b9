Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it by reading and arithmetic. A second
review of the plan and the requirements followed later and added rows S1 to
S4. Every row below is a fault that was shown with a failing case. The
specification carries each fix, and the last column names the test or run
that covers it. Bench runs are named as in ``designs/bicske_dds.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Set frequency and set amplitude for one channel and one timestamp,
       sent seven cycles apart: the second replaced the first, so only the
       amplitude changed. Under the full link rate every channel overran.
     - Serious
     - The pending event has a valid bit per field. Updates with the same
       timestamp merge; another timestamp replaces the event and sets the
       overrun flag. The capacity stays one event per channel.
     - Bench ``updates`` (merged fields, replace with overrun and its flag),
       ``workload`` (full rate, every update applied).
   * - R2
     - A stop or a new start during a running ramp: the old ramp's queued
       segment either fired after the stop or was overwritten, leaving the
       old slope in force for 100 cycles.
     - Serious
     - Two-entry segment queue in timestamp order that drops entries stamped
       at or after an arrival, a separate command queue (S2), and no old
       segment sent at or after the new command's time.
     - Bench ``ramps`` (stop and start inside a long segment and 1 to 8
       cycles after a boundary).
   * - R3
     - ``presetn`` alone cleared the APB copy of the epoch while the tiles
       kept theirs, and cleared the held address and data while the core
       sampled them, writing zero to SRAM word 0.
     - Serious
     - Core values live in the ``clk`` domain under ``rst_n`` and are read
       back through the crossing. The held address, data and direction have
       no reset. Core targets answer ``apb_pslverr`` while the core is in
       reset.
     - Bench ``reset_apb``, ``reset_core``, ``reset_both`` and
       ``reset_sweep``.
   * - R4
     - A realign that reached tile 3 after its time, or a set time that
       moved the counter past a pending realign, loaded a partial product or
       the phase of the wrong cycle.
     - Serious
     - A realign that cannot be ready by its time is retargeted to the first
       cycle at which it can, computed for that cycle and flagged late.
     - Bench ``realign`` (late realign, set time past a pending realign).
   * - R5
     - Slope and amplitude step reached the accumulators a cycle after
       frequency and phase, and the latency table was a cycle short.
     - Serious
     - The fire decision is registered a cycle ahead so every update type
       changes the pair of *E* + 1. The latency is 10 cycles.
     - Bench ``latency`` and the workload's probes (figures
       ``event_latency_cycles`` and ``event_latency_spread_cycles``).
   * - R6
     - The clock and reset ports lay under the SRAM block, so the trunk had
       to detour about 785 um.
     - Serious
     - A vertical channel of at least 40 um between the SRAM columns, with
       ``clk`` and ``rst_n`` at its foot.
     - The floorplan check script (channel width, port sides); the clock
       report (insertion, tile pin matching).
   * - R7
     - The top's registers were balanced to the tile clock pins, not to the
       tile flops, breaking the block skew and forcing hold buffers on the
       chain.
     - Serious
     - The top's registers are balanced to the tile pin arrival plus the
       tile's internal insertion from its model, within 0.4 ns.
     - The clock report after the top's tree (skew from flat timing, chain
       head to tile 0 hold slack).
   * - R8
     - Tile views written without derates miss 5% of the internal clock
       latency on their check arcs, over 100 ps at 2 ns.
     - Serious
     - The view generation and the top's derates are designed together, and
       compared with flat timing on every boundary path at three corners.
     - The flat-against-model timing script.
   * - R9
     - The SRAM read cycle left about 1.4 ns, too little for a timestamp add
       or a long route.
     - Serious
     - The wrapper registers ``A_DOUT`` beside the macro; the player and the
       APB side read that register.
     - Placed timing at the slow corner (SRAM read paths and their slack).
   * - R10
     - A link delay added as a phase is right at one frequency only.
     - Minor
     - The link delay is a time in cycles with a binary fraction, added
       before the multiply.
     - Bench ``realign`` (two frequencies, one delay with a fraction).
   * - R11
     - A player read between the two APB halves of a word took the new slope
       with the old step and duration.
     - Minor
     - The lower half is held and the word is written once, whole.
     - Bench ``apb`` (a segment read while its word is rewritten).
   * - S1
     - With slope zero, p = 0 and f = 1/16 turn, an update to 5/16 in cycle
       *E* fed the new frequency to the phase adder, so the pair of *E* + 1
       started at 10/16 instead of 2/16: a half-turn phase jump.
     - Serious
     - In *E* the phase advances with the old frequency and slope, and the
       new frequency is first seen in sample 1 of *E* + 1. The same rule
       lets a new slope act from that sample too, so latency stays 10.
     - Bench ``updates`` (the 1/16 to 5/16 case against the model).
   * - S2
     - Four players with 16-cycle segments in step and a start ramp for
       every channel one cycle after a boundary: the new first segment had
       to follow eight segments, two messages and a register write through
       the merge, and reached tile 3 too late to fire.
     - Serious
     - A kept command is sent at once, with the 128-cycle lead, to a command
       queue in the tile that later old segments cannot drop. When it fires
       it clears the segment queue. Ramp segments come before commands and
       register writes at the merge.
     - Bench ``ramps`` (the S + 17 case on four channels).
   * - S3
     - Ramp A running, start B for 200 arriving at 60, stop for 300 arriving
       at 160: read literally, the stop replaced B, and B vanished without a
       flag.
     - Serious
     - Each player keeps two waiting commands in timestamp order, each ending
       the ramp before it. A third sets a sticky overrun flag.
     - Bench ``ramps`` (B runs from 200 to 300; a third command sets
       ``PLAYER_STATUS``).
   * - S4
     - ``rst_n`` falling near a ``clk`` edge during an SRAM write cleared the
       address and enable flops at different times, so the SRAM could write
       another word. Timing analysis and RTL simulation both miss it.
     - Serious
     - Both edges of each reset are synchronized to its clock, so the whole
       domain enters reset on one edge; SRAM contents survive a core reset.
       The minimum reset lengths include the added cycles.
     - Recovery and removal timing of the synchronized reset at sign-off;
       bench ``reset_core`` (ramps replayed from SRAM after a core reset in
       mid-traffic).
