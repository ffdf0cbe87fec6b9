Design review
=============

The plan was reviewed before design work, with concrete cases worked
through it by reading and arithmetic. A second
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

Review of the implementation
----------------------------

After the first full sign-off the landed scripts, constraints, run records
and layout pictures were read for structures that only repair had built,
for gaps between the flow's estimates and its routed results, and for
leftovers of the early stages. Rows C1 to C7 list what was found. The last
column names the run or test, and the closure record (runs/closure.rst)
gives the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 5 32 33 30

   * - Row
     - Finding
     - Fix
     - Covered by
   * - C1
     - Both reset nets were buffered by timing repair: the tile pins hung
       7 to 21 buffers deep in the top's reset net of about 3,500 loads,
       and each tile spent about 2.6 ns of its 4.5 ns on chains of 2 to 12
       repair buffers.
     - A planned tree at both levels (flow/lib/reset_tree.tcl): the top's
       synchronizer at the centre of its loads, a balanced tree of fanout 8
       with buffers at the centroids, a separate two-level branch to the
       four tile pins, and a tree from the tile's pin. Repair leaves them
       alone. Every register is now 3 (tile) or 4 (top) buffers from the
       root, every tile pin 2.
     - runs/reset-tree.rst; recovery and removal at sign-off, slow and fast
       corners, both modes.
   * - C2
     - The top's setup slack fell from +0.602 ns after the clock tree to
       -0.195 ns after detailed routing, and an ECO round closed it. The
       platform's wire values gave Metal5 half its extracted capacitance,
       every layer 1.5 to 12 times its resistance, and no slow-corner
       spread; the long player nets detoured round the SRAMs.
     - Wire values fitted to the kit's extraction with its corner spread
       after the tree, the top's tree priced at its spaced nets' share, and
       the strips beside the tile row kept free of logic. Routed setup is
       within 0.08 ns of the post-tree figure at both levels, and the ECO
       stage has nothing to repair.
     - runs/correlation.rst; the stage reports of the closure run.
   * - C3
     - Global routing was crowded beside tile 0's chain pins: 3,579 cells
       in the strip west of tile 0 sent 552 nets to the south band past
       those pins (usage up to 200% of the adjusted capacity there).
     - Soft blockages keep logic out of the strips beside the tile row
       above the chain head and beside tile 3. The worst usage within 40 um
       of the chain pins is 105%.
     - runs/correlation.rst, runs/closure.rst.
   * - C4
     - The tile grew from 58.3% placed to 60.6% final (11,355 um2), and the
       specification did not say which utilization the 58% was.
     - The specification defines the 58% as placed utilization and derives
       the outline from it. The growth is listed by class; the reset's own
       share (about 150 um2 of repair buffers) is gone, and the clock tree
       shrank by about 2,100 um2, but repair on the global-route estimate
       grew by about as much, so the final figure is 60.9%.
     - make area-growth-LEVEL; the floorplan check reports both figures
       (make check-floorplan-final-LEVEL).
   * - C5
     - A Makefile target outside the tool layer carried a tool's name.
     - Equivalence targets are named for their step; a search of the tree
       found no other tool name, option or message outside the tool layer.
     - git grep at the closure commit.
   * - C6
     - The top's own logic synthesized at 20,384 cells against a plan of
       10,000.
     - The planned size is corrected to 20,400 cells with a breakdown by
       unit (generated tables in the specification). The ramp players take
       two thirds. The link receiver's skid buffer (258 bits, about
       1,000 cells) is never written; the RTL is frozen, so it stays and is
       listed.
     - make unit-sizes; the specification, section Size.
   * - C7
     - The scan shift simulation ran in zero delay, and its record did not
       say what that leaves out.
     - The record states it. A second check shifts every chain of the
       routed netlists with fast-corner SDF and the cells' timing checks
       on; no chain flop reports a violation.
     - make check-scan-shift-timed; runs/scan-shift.rst.

Release 1.1: DAC output enable
------------------------------

The interface text for ``DAC_ENABLE`` and the ECO plan were reviewed before
the patch was written, by a reader who had not written either, with the
cases below worked through them. Rows E1 to E17 are the faults shown; every
fix is in the interface, the specification or the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Random signatures see the new decode (``apb_paddr[15:2]`` = 0x50)
       in about one pattern of 16,384, so the APB state, request, ready,
       error and held-register clock gate enable, and ``read_data[3:0]``,
       would not be found changed, and a write enable of all-zero signature
       could be matched to a tie or a scan enable net. A first run of the
       patch found only the DAC points.
     - Serious
     - Every point that simulation leaves equal is proved by SAT unless both
       cones have the same structure, and every match of a copied cone is
       proved; counterexamples join the simulation. Equivalence of the ECO
       netlist with the resynthesized RTL is a sign-off check.
     - Patch report (174 changed points: 128 DAC bits, 4 new flops, 32 read
       data bits of the APB side, its state, request, ready and error, the
       clock gate enable, ``read_data[3:0]``); sign-off ``equiv`` of
       ``bicske_dds_eco``; the same patch run between the release netlists
       finds no change.
   * - E2
     - The tiles' ``scan_in`` pins are tied low in the RTL and driven by the
       chains in the layout, so they would become changed points and be
       tied, cutting every chain through the tiles.
     - Serious
     - Scan connections that the RTL lacks are left out of the comparison:
       the flops' scan inputs and enables, the tiles' ``scan_in`` and the
       ``scan_out`` ports, with ``scan_en`` held low.
     - make check-scan-shift-eco and check-scan-shift-timed-eco.
   * - E3
     - Removing the gates that lose their loads removes start cells, which
       the frozen placement forbids; equal nets along a long route could be
       replaced by the tile pin's net, leaving its buffers dead.
     - Serious
     - The ECO requires the removal; the configuration excepts exactly the
       removed cells, and make checks the list against the patch. Of equal
       nets, the one closest to the changed point in its old cone is taken.
     - Sign-off ``frozen`` (placement with the exceptions);
       make check-frozen-except-eco.
   * - E4
     - The release's repair round takes out all fill, may resize or remove
       start cells and legalizes every cell; the plan did not state the
       frozen keep list.
     - Serious
     - During the ECO's rounds every start cell is locked and held from
       repair, so repair can only add buffers and size new cells. Fill is not
       counted by the frozen placement check (seen in a run), so it is taken
       out and put back. The keep list is ports, pins, pin order, outline and
       placement, with TopMetal1 and TopMetal2 unchanged.
     - Sign-off ``frozen`` and the ``cells_moved`` goal.
   * - E5
     - Most leaves of the core reset tree already carry eight loads, the
       cells' fanout limit, and the tree is held from repair.
     - Serious
     - The new flops take the nearest leaf with fewer than eight loads; the
       same rule holds for clock leaves and scan enable nets.
     - Sign-off ``electrical``; recovery and removal in ``slack``.
   * - E6
     - A new flop stitched between a synchronizer's first and second stage
       would make the first stage feed another flop, which the crossing
       check fails.
     - Serious
     - No new flop follows a synchronizer's first stage; the specification
       states the full rule.
     - Sign-off ``crossings``.
   * - E7
     - The plan did not say how the reset value 0xF is built with the kit's
       reset-to-zero scan flops.
     - Moderate
     - The new flops come from synthesis, which stores the complement of a
       register that resets to one; the patch copies them with their
       inverters.
     - check-reset-states-eco (0xF after a core reset); bench
       ``dac_enable``.
   * - E8
     - A write at *W* = *E* + 10 was called enabled at the event's first
       sample by one sentence and not by the other.
     - Moderate
     - The sample at edge *E* + 10 follows the value held from edge *E* + 9.
     - Bench ``dac_enable`` (writes swept around an event's first sample).
   * - E9
     - Tree leaves and chains were chosen before the new cells were placed.
     - Moderate
     - New cells are placed first, at the centre of their loads; leaves and
       chain positions are then chosen from there.
     - ECO log (distances printed for each pin).
   * - E10
     - Nothing held the ECO's slacks to the allowance of 0.05 ns.
     - Moderate
     - The repair rounds run until the slacks are within 0.05 ns of the
       release's by the layout's own timing; sign-off goals hold the
       sign-off figures to +0.275 and +0.006 ns.
     - Sign-off ``goals`` of ``bicske_dds_eco``.
   * - E11
     - All four flops could go into one chain (888 against 884).
     - Moderate
     - One flop in each ``clk`` chain, 885 top flops each.
     - check-floorplan-final-bicske_dds-eco (spread of two).
   * - E12
     - The four-state reset bench never read 0x0140.
     - Moderate
     - The ECO's run reads and writes ``DAC_ENABLE`` in every register round
       and requires 0xF after a core reset.
     - check-reset-states-eco.
   * - E13
     - A write already taken by the core when ``presetn`` falls is still
       performed, which the text denied.
     - Low
     - The interface says so.
     - Bench ``dac_enable`` checks that ``presetn`` leaves the register; a
       write in flight at ``presetn`` rests on reading the held-register
       rule and is not simulated.
   * - E14
     - The entry on writes around a core reset mixed refused and performed
       writes and left out a write performed just before the reset.
     - Low
     - Entry rewritten with both cases.
     - Bench ``dac_enable`` (reset cases).
   * - E15
     - Back-to-back writes were said to reach the core five cycles apart.
     - Low
     - More than ten ``clk`` cycles, since each access waits for the last
       acknowledge to fall on the APB side.
     - Bench ``dac_enable`` (writes in quick succession).
   * - E16
     - The latency, reset and scan sections of the specification did not
       mention the new register.
     - Low
     - Updated, with the chain table at 885 top flops and 3,506 reset loads.
     - Reading.
   * - E17
     - The decode of 0x0140 was not stated; widening the register block would
       alias 0x0144 to 0x017C.
     - Low
     - One word only; 0x0144 and up stay unmapped.
     - Bench ``apb`` (0x0144 answers ``apb_pslverr``).

Two findings come from reading the release 1.0 run's timing reports and
final DEF. Nothing in the frozen layout of release 1.1 changed for them, and
release 1.2 fixes both.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Finding
     - Severity
     - Fix (release 1.2)
     - Record
   * - D1
     - The top's worst setup path (+0.325 ns at sign-off) is a read of
       SRAM 0: ``A_DOUT[23]`` arrives 5.45 ns after the clock at the slow
       corner, and ``u_sram0.read_data[23]`` was placed at x = 2,072 um,
       about 1,400 um east of the pin (x = 655 um) beside the register file.
       A sg13g2_buf_2 drives 0.351 pF at a 1.11 ns slew, and the flop's
       setup time grows to 0.58 ns.
     - Moderate
     - Each SRAM's 64 read data registers are held in a strip along its
       ``A_DOUT`` pins, found from the pin shapes, so that the long wire lies
       after the register. The SRAM reads gained 0.4 to 0.9 ns at the slow
       corner, and no SRAM read is among the five worst paths.
     - runs/sram-read-fence.rst
   * - D2
     - Neither level has spare cells, so a change after masks can only be a
       base-layer ECO.
     - Moderate
     - Clusters of 2 scan flops and 20 gates with their tie cells, made
       after the scan stitch and the first placement: 12 on a grid over the
       tile, and at the top 4 in the register file, 2 on the APB side and 8
       along the DAC registers. The specification (section Spare cells) and
       the integration notes say how a metal-only change uses them.
     - runs/spares.rst

A review of release 1.1, made by reading its records, configuration,
specification and layout picture, added rows V1 to V8. Release 1.2 fixes
them, together with D1 and D2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Finding
     - Severity
     - Fix (release 1.2)
     - Covered by
   * - V1
     - Registers that serve no function: the link receiver's two-entry skid
       buffer (258 bits), never written because the chain merge takes a link
       message in the cycle it is offered, and 12 sine lane bits that are
       constant or repeat bit 19 at 256 coarse entries. They were kept only
       because synthesis keeps every register.
     - Low
     - Proved idle on the release 1.1 RTL, then removed, with the lane bits
       that nothing read. 1,078 cells fewer at the top and 197 in the tile.
     - ``make formal`` and ``make formal-faults``; ``make check-registers``
       on the build that lets such registers go (runs/rtl-freeze.rst,
       section Second freeze).
   * - V2
     - The top's mutant score was 26 of 30 against a bar of 26, and two
       survivors were argued unobservable because a message leads its time by
       128 cycles, while the specification defines a late message.
     - Moderate
     - A bench case of late ramp commands, and a model that makes a waiting
       command the running ramp only once its command segment has left the
       player.
     - Bench ``ramps`` (case ``late``); runs/mutants.rst.
   * - V3
     - A ``DAC_ENABLE`` write in flight when ``presetn`` is asserted was
       described but not simulated.
     - Low
     - The reset sweep takes a ``DAC_ENABLE`` write under each reset alone
       and both together, in every cycle of the transfer, at the minimum
       reset lengths, and checks the samples of every cycle.
     - Bench ``reset_sweep``.
   * - V4
     - One ``DAC_ENABLE`` flop hung on a clock leaf 116 um away, with the
       block's slowest clock edge (103 ps at typical against about 60 ps).
     - Low
     - The register is in the RTL, so the tree builder clocks it with every
       other register. Its flops sit 18 to 31 um from their leaves with
       43 to 46 ps of slew at typical.
     - runs/sram-read-fence.rst, section on the clock tree.
   * - V5
     - The tile grew from 58.6% placed to 60.9% final, mostly by repair on a
       route-stage estimate that priced short nets about twice their
       extracted capacitance.
     - Low
     - Repair after global routing prices wires from the placement with the
       fitted values.
     - runs/tile-estimate.rst.
   * - V6
     - The README's picture of the top showed only the south band's
       routing, so the floorplan could not be judged from it.
     - Low
     - Floorplan pictures of both levels with the macros outlined and
       named, the regions, and the placed cells coloured by unit, without
       wires.
     - ``make image-dds_tile image-bicske_dds``.
   * - V7
     - The ECO's netlist step was a script of the project, and the tools'
       notes did not say whether the router's own netlist update commands
       had been tried.
     - Low
     - They were not tried. The tools' notes now say so, and the next
       functional ECO tries the router's command first.
     - Reading (tools/README.rst, section on netlist changes).
   * - V8
     - The release 1.1 record quoted a log line with the build machine's
       cache path.
     - Low
     - The excerpt gives the path relative to the project.
     - Reading.


Release 1.3: DAC format on the spare cells
------------------------------------------

A review of release 1.2, made by reading its records, specification,
interface and pictures, added rows M1 to M4. The plan of the change
(specification, section DAC format change after masks) was then read against
the interface by a reviewer who had no part in it, with the trial ECO
database at hand, and rows E1 onwards are its findings. Both sets were
written down before the release's layout runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Finding
     - Severity
     - Fix (release 1.3)
     - Covered by
   * - M1
     - The method of the integration notes for using the spares (cut the
       ties, clear the holds, join clock and reset leaves, join a chain) had
       never been tried, and the eight DAC clusters hold 48 ``and2`` against
       128 DAC bits.
     - Moderate
     - Release 1.3 is such a change. It needs 8 ``mux2`` and 8 ``inv`` along
       the DAC registers, not a gate on every bit, so the DAC clusters carry
       it, and their one ``mux2`` each is all used. The integration notes
       follow what the change found and list what each cluster has left.
     - ``make final-bicske_dds_eco``; make eco-spare-table (specification,
       section DAC format change after masks).
   * - M2
     - The chain and timed-shift checks accept a flop outside the chains as
       a spare by its name and tied clock. A spare that carries function
       must be in a chain.
     - Moderate
     - A fault entry of the ECO configuration leaves the used spare flop out
       of the chains with its clock live, and both checks fail on it.
     - Sign-off ``faults`` of ``bicske_dds_eco``.
   * - M3
     - The tile's sign-off hold is +0.025 ns on ``chain_in`` at the fast
       corner (release 1.1: +0.033 ns), since repair after global routing no
       longer adds its hold buffers.
     - Low
     - Open: the tile does not change in this release. The next tile build
       repairs hold after global routing with a margin on the chain inputs
       and is judged against +0.033 ns.
     - Release 1.2 sign-off of ``dds_tile`` (unchanged at 1.3).
   * - M4
     - flow/flow.mk named the sign-off command's install folder for its SDC
       procedures.
     - Low
     - The folder is found from the installed command, and make stops with
       a message naming it when it is missing.
     - ``make`` on a machine without the command (runs/eco-flow.rst).
   * - E1
     - Bench, model and cases still described release 1.2 (``ID``
       0xDD540001, 0x0144 unmapped), and nothing tested ``DAC_FORMAT``. The
       trial netlist failed the bench on ``ID`` alone.
     - High
     - Model, cases and bench follow the new RTL: register, reset value,
       the edge at which it acts, every combination with ``DAC_ENABLE``,
       full-scale samples, 0x0148 still an error, and the reset sweep with a
       ``DAC_FORMAT`` write under each reset.
     - Sign-off ``bench``, ``gatesim``, ``coverage`` and ``mutants`` of
       ``bicske_dds_eco``; runs/mutants.rst.
   * - E2
     - The tie that held only the used spare flop's five inputs was left
       driving a net with no load, and the timed scan shift stopped on a
       driver without parasitics.
     - Moderate
     - A tie that has no load left takes over one tied pin of another tie
       of its cluster. Taking its net away instead was tried first and
       counted as a removed cell in sign-off's frozen comparison. The stage
       stops on any other changed net with a driver and no load, and the
       plan script on a new net that nothing reads (seen failing on a plan
       with an unread buffer).
     - ``make check-scan-shift-timed-eco``; the ECO stage's log.
   * - E3
     - The ECO was run by hand: no make rule carried the plan through the
       router stage to the final views, and the new chain file did not
       reach the scan checks.
     - Moderate
     - ``make final-bicske_dds_eco`` runs the plan, the stage, the final
       views and the GDS in ``build/eco``, and writes the chain file there.
       The ECO's sign-off configuration is committed.
     - ``make signoff``; ``make checks-eco``.
   * - E4
     - The chain link was chosen by wire alone and could fall between a
       synchronizer's two stages.
     - Low
     - The plan never takes a link after a ``*first_stage*`` flop. A split
       pair would also fail sign-off's ``crossings``, since the first stage
       would feed a second flop.
     - Reading; sign-off ``crossings``.
   * - E5
     - The scan enable leaf was any net whose loads were all ``SCE`` pins,
       whatever its polarity, and one such net feeds a clock gate's test
       enable from ``scan_mode``.
     - Low
     - A leaf must load flops alone and reach its named port through
       buffers and an even number of inverters. The plan fails when the
       port is ``scan_mode`` or ``link_valid``.
     - The plan script (runs/eco-dac-format.rst).
   * - E6
     - The format nets are long: ``eco_format_east`` 1,370 um with a slew
       of 0.95 ns and ``eco_format_middle`` 908 um with 0.77 ns at the slow
       corner. No spare cluster lies between x = 1,010 and 2,059 um.
     - Low
     - Accepted. The library limit is 2.507 ns and the worst slew of
       release 1.2 is 1.604 ns. The nets switch only on a write of the
       register. No crosstalk analysis is made in this project, so noise on
       them is not judged.
     - Sign-off ``electrical`` and ``slack``.
   * - E7
     - Existing nets were stretched to reach the spares (``_02819_`` 10.9 to
       164 um, ``_03448_`` 31 to 184 um), and the DAC bit 15 paths lost 0.26
       to 0.35 ns of their 3 ns of slack.
     - Note
     - Accepted, every path keeps more than 2.8 ns.
     - Sign-off ``slack``.
   * - E8
     - The clock, reset and scan enable leaves that the flop joined now
       carry 8 loads, the fanout limit.
     - Low
     - Accepted. Every leaf of the planned reset tree carries 7 or 8 loads,
       so any new reset sink brings one to the limit, which sign-off allows.
     - Sign-off ``electrical``.
   * - E9
     - What the clusters can still carry was not stated.
     - Note
     - The integration notes list the spares left per cluster and what a
       further change along the DAC registers can use.
     - make eco-spare-table.
   * - E10
     - The specification still said that no spare flop is in a chain or on
       a clock, with release 1.2's chain lengths, and the plan script held
       dead code.
     - Low
     - Sections Clocks and test and Spare cells follow release 1.3; the
       dead code is removed.
     - Reading.
   * - E11
     - The stage's comment said that only the changed nets are routed
       again, while 17 other nets moved too, and its log showed a trial
       that had lowered the top routing layer.
     - Low
     - The comment says that global routing may move neighbours, and the
       record lists them. The trial with Metal4 as top layer routed 3,717
       nets again and was dropped.
     - runs/eco-dac-format.rst.

Release 1.4: clock gating
-------------------------

A review of the release 1.3 records gave rows P1 to P5. The plan of release
1.4 (specification, section Clock gating) was then reviewed from the
requirements, the specification and the release 1.3 build by a reviewer who
had no part in it, before the layout runs of the gated RTL. Its findings
are rows G1 to G10. Row T1 was found by a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The README and integration notes gave the SRAMs 63.1 mW of the top's
       89.9 mW (64.1 of 92.8 mW in release 1.0). Sign-off's macro power
       counts each tile with its own run's power (4 x 15.75 = 63.0 mW), and
       the instance table of the release 1.3 run gives the four SRAMs
       0.095 mW.
     - Medium
     - The README, integration notes and records give tiles, SRAMs and the
       top's own logic apart (release 1.3: 63.00, 0.095 and 26.82 mW). The
       release 1.0 and closure records carry a dated correction, the 1.2
       and 1.3 records a dated note.
     - Sign-off ``power`` (report.json and power/instances.tsv) of the
       release 1.3 and 1.4 runs.
   * - P2
     - About 2,160 bits of the ramp players, 944 of the tile's update
       control, the queues and the register file's configuration took every
       clock edge and held their value through a select.
     - Medium
     - Clock gating by the rule of the specification, section Clock gating.
     - Sign-off ``power`` and the ``own_power_mw`` goals; runs/clock-gating.rst.
   * - P3
     - The tile's sign-off hold was +0.025 ns on ``chain_in`` at the fast
       corner (review row M3).
     - Low
     - The chain register's clock arrives after the mean arrival that the
       port budget counts from, and repair aimed at 0.03 ns on placement
       estimates. Repair now aims at 0.08 ns and the ECO stage repairs on
       extracted wires below 0.040 ns: +0.087 ns at sign-off
       (runs/tile-hold.rst).
     - Sign-off ``hold_slack_ns`` goals at both levels.
   * - P4
     - The clusters along the DAC registers had no ``mux2``, and
       ``spare_regs_2`` no ``mux2``, ``nand2`` or ``nor2b``, after release
       1.3's change.
     - Low
     - The spare mix near the DAC registers and the register file carries
       more of those cells (specification, section Spare cells).
     - The spare table of the release build.
   * - P5
     - Release 1.3's format net ran 1.4 mm and 0.9 mm between buffers.
     - Low
     - ``DAC_FORMAT`` is synthesized and placed as ordinary logic in release
       1.4, so the net is gone.
     - Sign-off ``electrical`` of the release run.
   * - G1
     - The plan's 484,000 um2 for the tile was a core area. With 280,000
       um2 of placed cells at 58% and the tile's margins the die is about
       502,000 um2, and 482,000 um2 needs about 19,600 um2 less cell area,
       where the held bits' selects give about 9,700 um2.
     - High
     - The specification derives the die as core plus margins. The goal
       stays. Realign's datapath was put on four gates by the rule, which
       took its offset and delta selects away (3,900 um2 of synthesized
       area). The gated tile came to 487.68 x 967.68 um (471,918 um2) at
       59.5% placed, inside the floorplan check's 58% within 2 points; an
       outline sized for exactly 58% would be about 485,000 um2.
     - Sign-off ``die_area_um2`` goal and the floorplan check (58% at
       placement).
   * - G2
     - With a tile die of about 502,000 um2 the top falls by about 30,000
       um2, not 130,000, and 3,800,000 um2 needs the SRAM row channel at
       about 167 um (89,000 um2 less logic), against 25,000 to 27,000 um2
       of player selects.
     - High
     - The strips, gaps and channels of the south band are derived from
       what each holds rather than carried over, and the goal stays. The
       second attempt routed clean at 2,207.52 x 1,617.84 um (3,571,414 um2)
       after a fence of each player by its SRAM failed at placement
       (runs/top-layout-1.4.rst).
     - Sign-off ``die_area_um2`` goal of ``bicske_dds``; the south band's
       congestion at global route.
   * - G3
     - Hold at +0.040 ns was already missed in release 1.3's tile
       (``scan_in[0]`` and ``chain_in[5]`` into the chain register,
       +0.025 ns), and the top's worst hold (+0.044 ns,
       ``u_player3.read_address`` into the SRAM) starts from a bank that the
       rule gates.
     - High
     - The tile's hold is fixed at its cause (row P3). Both levels repair
       hold with a margin of 0.08 ns, which survives extraction: sign-off
       hold is +0.087 ns in the tile and +0.096 ns at the top.
     - Sign-off ``hold_slack_ns`` goals at both levels, fast corner, both
       modes.
   * - G4
     - Gated branches arrive late: release 1.3's realign gate had its clock
       pin 0.741 ns ahead of its last register, and its flops arrived 0.11
       ns (slow) and 0.058 ns (fast) after the free ones. In shift mode at
       the fast corner, free-to-gated scan links had +0.070 ns of hold
       against +0.144 ns for free-to-free links.
     - Medium
     - The clock stage reports each gate's flops, its distance from them
       and the delay from its clock pin to theirs. Hold is repaired in both
       modes with the goal's margin, scan inputs included.
     - ``reports/cts.gates.rpt`` of each level; sign-off hold in the shift
       mode at the fast corner; the timed scan shift with fast-corner
       delays.
   * - G5
     - The enable path loses 0.2 to 0.45 ns, not 0.1 to 0.3 ns: a 64-flop
       subtree below a gate takes at least 0.56 ns at the slow corner. The
       tile's ``pending_fire_time`` enable would land at +0.23 to +0.48 ns.
     - Medium
     - The specification's enable budget is given from the built trees,
       and the clock stage reports every gate's enable slack at the slow
       corner.
     - ``reports/cts.gates.rpt``; sign-off ``setup_slack_ns`` goals.
   * - G6
     - With ``scan_mode`` high the gates are open and the gated registers
       load in every cycle, where release 1.3 held, so the units are not
       equal to their release 1.3 form in test mode.
     - Medium
     - The proofs against release 1.3 hold ``scan_mode`` and ``scan_en`` at
       0 and say so. In scan mode every gated flop shifts and captures like
       a free one, which the scan checks judge.
     - ``make formal-gating`` (and its faults); ``make check-scan-shift``.
   * - G7
     - The table of held registers and its generator were not yet in the
       repository when the plan was read.
     - Medium
     - ``scripts/held_registers.py`` writes doc/held_registers.rst from the
       release 1.3 build, and the specification refers to it.
     - ``make held-register-table``, seen to fail on a bad input.
   * - G8
     - With the test enable on ``scan_mode``, every gate is open in scan
       capture, so a gate enable stuck at 1 cannot be seen by scan.
     - Low
     - Not changed in release 1.4, which kept ``scan_mode`` as every
       gate's test enable. Release 1.5 takes ``scan_en`` (row Q1).
     - Row Q1.
   * - G9
     - An unknown gate enable makes the kit model's gated clock go 0 to X,
       which the RTL takes as an edge, so an unknown enable loads like a
       known one and the four-state reset check cannot see it.
     - Low
     - The four-state reset check also fails on an unknown ``enable`` of
       any ``clock_gate`` after the core reset has acted.
     - ``make check-reset-states``, seen to fail on an RTL copy whose gate
       enable reads a register without reset.
   * - G10
     - The realign gate of earlier releases drove 237 flops, over the new
       limit of 64, and a spare flop of a later metal-only change could be
       joined to a gated clock leaf.
     - Low
     - Realign runs on four gates of at most 63 flops (offset, delta,
       multiplier, product), each from ``clk``. The specification's spare
       cell rules refuse a leaf below a clock gate for a spare flop.
     - ``reports/cts.gates.rpt``; reading.
   * - T1
     - The tile's own bench with a random start (``+test=queues``,
       random reset values) failed in half of the seeds on the gated tile:
       the run begins in reset with no falling reset edge, and a gated
       register with a reset (the amplitude step) was only reset at an edge
       of its gated clock, which never came, so it kept its start value.
       Sign-off's mutant check stopped on it.
     - High
     - Gates of registers with a reset stay open while the reset is
       asserted. In silicon the reset needs no clock, so nothing changes
       there. The proof against release 1.3 takes an edge at which the
       clear ends as cleared, since the release is timed.
     - Sign-off ``bench`` and ``mutants`` (every run passes with no mutant
       on); the tile bench with 20 seeds; ``make formal-gating``.

Release 1.5: test enables, tests and checks
-------------------------------------------

A review of release 1.4, made by reading its release and clock gating
records, rows P1 to T1, the constraints, the README and both layout
pictures, without a flow run, gave rows Q1 to Q8. Release 1.5 fixes them
with release 1.4's outline, pins and LEF.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - With ``scan_mode`` as every gate's test enable (row G8), every gate
       is open in scan capture: a gate enable stuck at 1 cannot be seen, the
       gated banks' hold is never tested, and capture clocks all 6,611
       gated flops of the block at once.
     - Medium
     - Every gate's test enable is ``scan_en``: open in shift, the
       functional enable in capture. Gates of banks with a reset stay open
       while it is asserted (row T1). ``scan_en`` now drives every gate's
       test pin and gets a planned buffer tree at both levels.
     - ``make check-scan-capture`` at both levels (runs/scan-capture.rst),
       with a gate enable tied high as a sign-off fault at each level;
       sign-off ``electrical`` in the shift mode.
   * - Q2
     - Release 1.4's mutant survivors: at the top the unknown opcode count's
       saturation, a ``slot_queued`` bit, the sine lane's saturation bit,
       ``return_slot`` without its reset and ``idle_request`` inverted in the
       SRAM load; in the tile, with the top's bench, six in the segment
       queue's truncation and second entry.
     - Medium
     - Tests in the top's bench for the reachable ones: the count's
       saturation (``apb``), crowded near commands (``ramps``, case
       ``crowded``), and set times at 2^64 − 2 that queue a second segment,
       drop a tail and drop a head (``realign``, case ``wrap``). The sine
       lanes' clip never acts at 256 entries, so it is built only below
       256, with a proof of both. The others change no output, by proof.
     - Sign-off ``mutants`` at both levels with the top's bench alone
       (runs/mutants.rst); ``make formal-unreachable`` and ``make
       formal-mutants`` with their faults (runs/unreachable-logic.rst).
   * - Q3
     - Timestamp bits 22 to 27 changed in no run.
     - Low
     - The case ``carry`` crosses 0x4_1000_0000 twice, with latency probes
       of every update type and realigns on every channel around the
       carry, and takes every counter through 2^64.
     - Bench ``realign``.
   * - Q4
     - The four tile clock pins arrived within 0.231 ns (0.050 ns in
       release 1.3). The tree builder had hung each pin wherever its
       clustering reached, at different depths and behind different
       buffers.
     - Medium
     - The clock stage plans an H of equal buffers to the four pins ahead
       of the tree, with delay buffers ahead of its root that bring the
       tile flops to the top registers' mean.
     - ``make check-clocks`` with a goal of 0.10 ns at every corner beside
       the 0.3 ns limit, and the fault ``tile_clock_pins_apart``.
   * - Q5
     - The flat timing check read the tiles' ``scan_out`` at −0.095 ns in
       the functional mode at the slow corner, where sign-off read none.
       The check counted port budgets from the ideal clock edge, one clock
       insertion before sign-off's reference. The tile's functional
       constraints also left ``scan_en`` and ``scan_mode`` free where the
       top holds them low.
     - Low
     - The check counts budgets from the register nearest the mean arrival
       of the level's own registers, as sign-off does, and fails on any
       negative boundary slack and on a tile input that the top holds at
       another value than the tile's constraints. The tile's functional
       constraints hold both scan ports low.
     - ``make check-flat-timing`` and the faults ``tile_scan_case_dropped``
       and ``tile_view_output_below_zero``.
   * - Q6
     - A release run of over 10,000 cells leaves out the kit's extra DRC
       rules, so no release had run them.
     - Medium
     - ``make drc-extra`` runs sign-off's DRC alone without ``--release``,
       all 862 rules, on both final GDS of the release commit.
     - runs/drc-extra-rules.rst (release 1.4 and 1.5).
   * - Q7
     - Power came from one workload that leaves many gated enables off in
       every cycle.
     - Low
     - The run ``ramps`` ends with a peak window (every player on 16-cycle
       segments, a link message in every slot, a realign with every event,
       an SRAM loaded over APB), and ``make power-peak`` gives sign-off's
       power on it at both levels. The goals stay on the workload.
     - runs/power-peak.rst.
   * - Q8
     - The router's power read 7.55 mW where sign-off read 9.93 mW on the
       same routed tile, and no power was measured at placement.
     - Low
     - The difference is the flops' internal power. Sign-off's timer adds a
       pin's internal power group without a condition to its conditional
       ones, where the router takes it for the states that no condition
       covers. The flow's estimate runs the workload on the placed netlist
       and prices it as sign-off does.
     - ``make power-cts-LEVEL`` (within 2.5% of sign-off at both levels);
       ``make power-place-LEVEL`` lacks the clock tree and reads 25 to 36%
       low (runs/power-peak.rst).

Release 1.6: a register write across presetn, scan_en timed
-----------------------------------------------------------

A review of release 1.5, made by reading its release, mutant,
unreachable-logic, scan-capture, layout and power records, rows Q1 to Q8,
the interface's reset and crossing sections, the constraints of both modes,
the README and both layout pictures, without a flow run, gave rows W1 to
W5. Release 1.6 fixes them with release 1.5's outline, pins and LEF.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A register write still waiting in the chain merge when ``presetn``
       falls is performed after the APB side has left reset, and its
       one-cycle acknowledge answers the next transfer: an SRAM read returns
       an earlier access's data. The merge served register writes last with
       no longest wait, and the proof of the register file's mutant rested
       on an unproved bound of 6 cycles. Port traffic holds a write 20
       cycles, and 5 of 108 trials failed on release 1.5's RTL.
     - High
     - The core holds a busy flag from taking up a request until it drops
       its acknowledge, and the APB side starts a request only while it
       sees the flag low. A register write that has waited seven cycles
       goes ahead of ramp words, so it waits at most eight. The interface's
       two sentences on ``presetn`` are corrected.
     - The bench's presetn merge trials (end of ``reset_apb``), ``make
       merge-wait`` over every run, ``make formal-merge`` with its cover and
       fault, the crossing proof for any wait with the faults
       ``old_handshake`` and ``slow_register_write`` (runs/presetn-merge.rst).
   * - W2
     - ``scan_en`` is held constant in both modes, so its paths to the scan
       flops and gate test pins, and the capture cycle its fall opens, are
       never timed.
     - Medium
     - The shift mode holds ``scan_mode`` only and times ``scan_en`` as an
       input of both shift clocks, from the tester's timing.
     - Sign-off's timing in the shift mode at both levels, with a slow
       ``scan_en`` tree as a fault (runs/scan-en-timing.rst).
   * - W3
     - The scan capture check saw 55 of the top's 149 gated banks never
       loading.
     - Low
     - Directed shift-in states set each bank's enable.
     - ``make check-scan-capture`` (runs/scan-capture.rst).
   * - W4
     - Survivors were named by draw numbers, which move with the RTL, and
       the README and records disagreed.
     - Low
     - Each survivor is named by unit, register and change, with the draw
       number and commit beside it, in the README, the mutant record and
       the proof targets.
     - runs/mutants.rst, ``make formal-mutants``.
   * - W5
     - ``HELD_RUN`` defaulted to a machine's cache folder.
     - Low
     - It has no default, and the held register table stops without it. No
       other default names a path outside the checkout; the rest are the
       sign-off command's own SDC helper and CI's fallback home folder.
     - ``make held-register-table`` without ``HELD_RUN`` stops with its
       reason.

Release 2.0: the 156.25 MHz grade
---------------------------------

The plan of release 2.0 (the specification, section Speed grades, with the
constraints, the four sign-off configurations and the 6.4 ns trial record)
was reviewed before any RTL change, by working concrete cases through it on
a routed build of release 1.6's RTL at 6.4 ns: each class's worst path,
the bench at 6.4 ns, the crossing proof at other clock ratios and the
floorplan check. The cases are in runs/review-2.0-cases. Release 2.0
changes no RTL, so no case was worked against new logic.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - At 6.4 ns the grade's bench fails 5 of 16 runs at the top and 4 of
       15 at the tile: ``dac_enable``, ``reset_core`` and ``reset_apb``
       stop on the locked bench's check that three ``pclk`` cycles span
       eight ``clk`` cycles, and both ``reset_both`` runs read a DELAY2
       write that the specification allows to complete at 25:8 but that
       the test expects refused. The plan named counterparts that did not
       exist.
     - High
     - Those runs keep 7.5 ns by their own ``+period_ns`` (the simulator
       takes the first of two; designs/README.rst gives each reason), and
       the grade bench checks the same properties at 25:8: crossing edges,
       ``DAC_ENABLE`` and ``DAC_FORMAT`` at *W* + 1, ``TIME`` after core
       resets, the presetn merge trials, the register age trials and both
       resets together with either outcome.
     - Sign-off's bench of ``dds_tile_156`` and ``bicske_dds_156``, the
       grade bench as its ``[[extra_bench]]`` and ``make bench-grade`` with
       its faults (``late_request_sync`` and the merge age).
   * - X2
     - The crossing proof took two or three ``clk`` edges per ``pclk``
       period, 7.5 ns only, and the plan claimed runs at both grades and
       with no bound. At three to five edges it fails
       ``answer_after_take_up``.
     - Medium
     - The bounds are parameters. The proof runs at 2 to 3, 3 to 4 (6.4 ns)
       and 2 to 4, with its faults at each; runs at 1 to 4, 2 to 5 and with
       no bound must end in a counterexample. The specification states the
       range (``clk`` between two and four times ``pclk``), and the
       integration notes the ``pclk`` range it gives at each grade.
     - ``make formal-mutants`` and ``make formal-mutants-faults``.
   * - X3
     - At 6.4 ns the tile places at 60.01% in release 1.6's die, over the
       rule of 58% within 2 points, while both grades' configurations held
       the tile's die to release 1.6's area, so growing it would fail the
       133.33 MHz goals.
     - Medium
     - The tile grows by one row at the north edge (487.68 by 971.46 um,
       59.5% placed), every pin in place, and the top keeps its die. Both
       grades' configurations hold the same die goals. No RTL change was
       needed for timing, and the ones tried cost utilization (the
       specification, section Speed grades).
     - ``make check-floorplan-dds_tile``, the goals of all four
       configurations, ``make compare-lef`` against release 1.6.

Also looked at and not shown failing: the top's hold at the fast corner
(+0.053 ns at sign-off on the reviewed build, 13 ps over the goal), a
precompute from the 128-cycle lead (no RTL was written for it), the 40 ns
bound of the shift mode's reset bypass (+9.70 ns arrival), the straps (every
``position`` bit at the top comes from a tie cell beside its pin; the tile's
views still carry a setup arc on ``position`` that only a real driver would
meet), the reset arithmetic at 6.4 ns and the claim that the faster grade
binds every setup path (``pclk`` and shift paths have equal slack at both).

Release 2.1: the 512-segment derivative
---------------------------------------

The plan of the derivative ``bicske_dds_512`` (the specification, section
Derivative with 512-segment ramp tables, at commit 6e1d2d3) was reviewed
before its RTL was merged, by working concrete cases through it against
release 2.0's RTL, the kit's views of both SRAM macros and the top's
floorplan stage: a player read followed in each of the next three cycles by
a player read, an APB read, an APB write and either reset; a start command
whose segment 0 is read while an APB access waits; the Latency section's
latest segment through the two-cycle read; the outline's area and pins; and
both grades. The APB figures of row Y3 come from a simulation of release
2.0's crossing with the added core cycles, not from the derivative's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The plan issued the read of segment *j* + 2 when segment *j* + 1 was
       sent, but the player's next-segment register holds segment *j* + 1
       until the merge grants it (as late as *T*\ :sub:`j` + 6), so the read
       follows the grant. With durations of 16, a start for the channel
       arriving one cycle before the grant takes the read pipeline at the
       grant, an APB read of the same SRAM follows, then a second arrival:
       segment *j* + 2 fires at *T*\ :sub:`j+1` + 1, one cycle late.
     - High
     - In the derivative a kept command's reads are not issued while the
       running ramp's segment waits for the merge, so the run's read is
       issued by the grant + 3 and its word is in the player by
       *T*\ :sub:`j` + 14, two cycles before it is sent. The specification
       states the bound from the grant.
     - The derivative's bench: the read-ahead case under the worst merge
       traffic with the start, the APB read and the arrival.
   * - Y2
     - An APB read served in the cycle in which the player would issue a
       start's segment 0 read moves the command segment two cycles later
       than in the base, not the one cycle that the plan gave; a start that
       arrives after its time then reaches the DAC port two cycles later.
     - Low
     - The specification gives the command segment's transit no cycle and
       now says that each start read can be later by the gap, an APB read
       and the running ramp's read (row Y1); the model keeps that transit
       out of every generated case.
     - The derivative's bench: APB accesses in each cycle around a player
       read, and the start cases.
   * - Y3
     - The plan said an SRAM transfer still typically ends after four or
       five ``pclk`` cycles because the extra core cycles fall within the
       acknowledge's crossing. The crossing starts only when the core raises
       the acknowledge, so they add to it: in a simulation of the crossing,
       SRAM-window reads took 6 ``pclk`` cycles on the base at 6.4 ns and 7
       at 7.5 ns, and 6 to 7 and 7 to 8 with the derivative's cycles. The
       interface's "four or five" held only for register transfers, on the
       base too.
     - Medium
     - The specification and doc/interface.rst give SRAM-window transfers
       their own figures, measured by the derivative's bench at both
       grades, and keep "four or five" for register transfers.
     - The derivative's bench, ``apb`` and window tests with the transfer
       counts printed at both grades.
   * - Y4
     - The plan's die of 2,207.52 by 1,762.96 um used the base's frozen row
       channel, which is off the row grid; the floorplan stage derives a new
       die by whole rows, giving 1,765.26 um and a margin of 3,153 um2, not
       8,231 um2. The stage froze the die together with the pins, so the
       base's pin offsets could not be kept on a derived die.
     - Medium
     - The specification gives the derived die and margin, and the
       floorplan stage takes the base's pin places with a derived die for
       the derivative.
     - The derivative's ``die_area_um2`` goal and ``make
       check-floorplan-bicske_dds_512``; ``make compare-lef`` against the
       base.

Also worked and not shown failing: every access source against the gap and
the hold check at the usual edge (a write does not move ``A_DOUT``, and a new
access in *A* + 2 changes it no earlier than 2.32 ns after the capturing
edge at the fast corner); the register map (0x0008 and 0xA000 to 0xBFFF are
unmapped on the base, and the derivative's windows overlap no register); the
start address bit 8 on both tops; the proof's statement; the pins, all of
which keep their offsets; and the read timing at both grades, where a
one-cycle path misses at 7.5 ns too.

Release 2.2: memory self-test and SRAM test isolation
-----------------------------------------------------

Release 2.1 was read for what production test and the next release need
(README, its run records, the two-cycle exception in the constraints and
the derivative's layout picture; no flow run). Five findings started the
release:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - Row
     - Finding
     - Severity
     - Fix
     - Covered by
   * - Z1
     - No memory test and no SRAM test mode: the BIST port groups are tied
       off, a scan test drives the SRAMs from chain flops and overwrites
       the ramp tables, and the 256 read data flops capture an unknown word
       and must be masked.
     - High
     - The self-test ``u_mbist`` on the BIST port group, and scan isolation
       (rows B1 to B5 below).
     - The bench's ``bist_*`` tests, ``make check-scan-capture``.
   * - Z2
     - The 256-word top's read data flops load at every clock edge; the
       derivative's gated ones leave its own power 2.1 mW (6.4 ns) below
       the base's.
     - Low
     - Both tops gate their read data registers (row B3); the base's power
       goals drop by 1.0 mW.
     - The base top's ``own_power_mw`` goals.
   * - Z3
     - The flow priced a via at 2 ohm where the kit's LEF gives 20 ohm, so
       it optimised the derivative's longest nets at a third of their
       resistance (flow +0.285 ns, sign-off +0.152 ns on the worst path).
     - Medium
     - The kit's via resistances in the flow's estimates and extraction,
       and the placement estimates fitted again (runs/flow-estimates.rst).
     - The route stage's slack against sign-off's at each level and grade.
   * - Z4
     - ``bicske_dds``'s ``ID`` was the same from release 1.3 to 2.1.
     - Low
     - New IDs for both tops; the integration notes map each ``ID`` to its
       release and top.
     - The benches' ID reads; the four-state reset check.
   * - Z5
     - The tops' own power was measured on different workloads.
     - Low
     - Both tops' own power on one common workload in the release record.
     - runs/memory-test.rst.

The plan's section on the self-test was reviewed before the specification
was written (rows B1 to B5, carried here with their tests). The written
specification (doc/spec.rst section Memory self-test and SRAM test
isolation, and doc/interface.rst, at commit d706022) was then reviewed by
working cases through it: each of rows B1 to B5 again, a run on the
512-word top through its two-cycle reads, a reset of each domain alone at
each phase of a run, starts against ramp starts at offsets −3 to +3, scan
shift and capture with the tables loaded, the run-time figures, the cell
count against the ceiling and both grades. Nothing was simulated for the
review. Rows F1 to F13 are its findings; the specification was corrected at
commit 325d728 before the RTL was merged.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A run ends on a background whose words read as slope −1, step 0,
       duration 0; a start ramp during the reload plays them without end.
       A run ended by ``rst_n`` alone does the same.
     - High
     - The table state ``HELD``: set by every core reset and accepted start,
       cleared only by software; ramp starts are dropped while it is set.
     - ``bist_run`` (starts during and after a run), ``bist_resets`` (each
       reset alone), ``formal-bist-enable`` (no ramp start taken while
       held), cases ``held`` and ``bist``.
   * - B2
     - Each guard read the other side's registered state, so a self-test
       start and a ramp start in the same cycle were both accepted.
     - Medium
     - Both decisions in ``u_mbist`` in one cycle; the ramp start wins.
     - ``bist_offsets`` (offsets −3 to +3), ``formal-bist-enable``.
   * - B3
     - A scan multiplexer before the 256-word top's read data registers
       leaves about one gate of margin at 6.4 ns.
     - Medium
     - Nothing before the register; its clock gate holds it in capture.
     - ``make check-scan-capture``, ``bist_scan``; sign-off's timing of the
       read path at 6.4 ns.
   * - B4
     - A functional ``A_WEN`` stuck at 0 passes scan and the self-test.
     - Medium
     - A write and read-back of every table word is a production test step.
     - ``bist_run``'s production test step against a stuck ``A_WEN``.
   * - B5
     - The reset's assertion clears ``A_BIST_EN`` beside a BIST access.
     - Low
     - The idle rule holds in synchronous operation; the reset is its
       stated exception.
     - ``formal-bist-enable``, ``bist_resets``.
   * - F1
     - ``DROPPED`` shared ``TABLE_STATE`` with ``HELD``: clearing it by the
       usual write of 0x2 also released the tables, and the next start
       ramp played the self-test's words.
     - High
     - ``DROPPED`` moved to ``BIST_STATUS`` bit 8; ``TABLE_STATE`` holds
       ``HELD`` alone, and no flag write changes it.
     - Case ``held``; ``bist_run``.
   * - F2
     - ``presetn`` cutting a ``BIST_CONTROL`` write leaves software
       reloading during the run: its first window writes are refused
       without an error and ``TABLE_STATE`` = 0 is then accepted over
       self-test words.
     - Medium
     - A write of ``HELD`` = 0 is ignored while ``WINDOW_REFUSED`` is set;
       the procedure reads ``HELD`` back.
     - Case ``bist`` (the release refused, then taken after the flag is
       cleared); ``bist_run``.
   * - F3
     - The backgrounds' rule and their listed values were complements, so
       the RTL and the bench could report different first failures.
     - Medium
     - The values follow the rule (0xAAAA... first).
     - ``bist_faults`` (address and bits of each planted fault).
   * - F4
     - A ramp that has sent its last segment stays running in the player,
       so every later self-test start would be refused.
     - Medium
     - Such a player is not active.
     - The model's test of a start after a ramp's last segment; ``bist_offsets``.
   * - F5
     - The production test step missed functional address faults (write
       and read each word in turn), never toggled most data bits, and
       claimed the player's half of the port.
     - Medium
     - Every write before any read, two complementary passes with distinct
       words; the player's half is named as untested.
     - ``bist_run``'s production test step.
   * - F6
     - The two-cycle read proof did not take the self-test as a source.
     - Medium
     - ``make formal-two-cycle-read`` includes ``u_mbist``, with its faults.
     - ``formal-two-cycle-read`` (faults bist_read_uncounted, bist_no_gap,
       bist_compare_early).
   * - F7
     - Older text said the base top was unchanged and CI ran release 2.0's
       equivalence, which must now fail.
     - Medium
     - Text corrected; ``equivalence-release-2.0`` is out of CI.
     - ``make ci``.
   * - F8
     - A core reset during a run clears ``DONE``, so polling for ``DONE``
       never ends.
     - Low
     - The procedure polls ``BUSY`` and then reads ``DONE``.
     - ``bist_resets``.
   * - F9
     - A mask bit stuck at 1 in the 0x5555 positions passed the mask
       element.
     - Low
     - The second masked write carries 0xAAAA....
     - ``bist_faults``; the model's mask tests.
   * - F10
     - The reset exception was written as asynchronous; the core reset is
       synchronized.
     - Low
     - The text gives the edge; the exception stays.
     - ``formal-bist-enable`` (with ``rst_n`` high after reset).
   * - F11
     - Leaving scan with arbitrary flop values can write a table word at
       the first functional edge.
     - Low
     - The integration notes give the scan exit with ``rst_n`` low.
     - ``bist_scan``.
   * - F12
     - The cell estimate left out the BIST drive registers and the
       expected-word pipeline.
     - Low
     - The figure comes from ``make unit-sizes``.
     - doc/size_bicske_dds.rst, doc/size_bicske_dds_512.rst.
   * - F13
     - Rows B1 to B5 were missing here, and the power figure cited for the
       gated read data registers had no source.
     - Low
     - Rows added; the goals cite release 2.1's record.
     - This table; the tops' configurations.

Also worked and not shown failing: the run-time figures and the timeline
on both tops, the compare pipeline through the two-cycle read, the start
decision at every offset from −3 to +3, the idle rule against every access
source, each reset alone at each phase of a run, capture with no unknown
value, the IDs and the cell ceiling.
