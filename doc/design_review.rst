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
