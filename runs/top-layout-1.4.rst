Top layout of release 1.4
=========================

This is the top's second round of release 1.4, now on the gated RTL of
both levels (65 clock gates at the top) and the tile's new outline (487.68
by 967.68 um). Every layout was built with ``make final-bicske_dds
THREADS=4`` and judged with subsets of ``signoff run
signoff/bicske_dds.toml``, each in its own folder under build/. "First
layout" is the tree of commit 76adfe2, with the strips and gaps that the
first round carried over from release 1.3. The layout that is kept is that
of commit c0d9adc (393ead8 changes a comment only, and its final DEF is the
same).

Gated logic
-----------

Gating took the hold selects out of the players, the register file and the
time base. The top's own logic went from 19,312 to 15,363 synthesized
cells, 3,949 fewer, and from 357,190 to 324,578 um2 after the scan swap.
From the scan netlist to placement it grows by 22% (324,578 to 396,269 um2
in the first layout), not the 18% that the first round measured on the
ungated netlist, so the floorplan now takes 22%.

The first layout already came to 3,715,496 um2, under the goal of
3,800,000 um2, because the narrower and shorter tile takes 69 um off the
tile row and 38 um off the core's height. Its routing was clean, and
sign-off's slack check passed with +0.521 ns of setup and +0.052 ns of hold.
Sign-off's electrical check failed on 11 clock gate test enables
(``u_player2.g_slot[1].u_slot_stamp_gate.u_cell/SCE``, 3.007 ns of slew
at the slow corner, limit 2.507 ns), at the leaves of the ``scan_mode``
tree, whose nets ran up to 1.6 mm there.

Outline
-------

The strips and the bottom gap are now derived from what they hold:

- West strip: the chain head beside tile 0's ``chain_in`` pins is the only
  logic there. Its registers and buffers (8,526 um2 as scan twins) at the
  placement density and with the growth, over its region's 168.36 um of
  height, need 104.4 um, and with the tile halo the strip is 109.44 um.
- East strip: it holds no cells, so it is the tile halo (5.04 um).
- Bottom gap: the lower SRAM row faces north and a soft blockage keeps
  cells out from under it, so it is the SRAM halo (5.04 um).
- Row channel: derived as before from the cell area, now over narrower
  side strips, so it grows from 204.12 to 253.26 um.

The floorplan stage logs the derivation::

    Chain head 8526 um2 over 168.36 um, west strip 109.44 um
    Cells 324578 um2, 659975 um2 needed at placement; 175 tile pins over the SRAM block on 3.21 tracks/um
    South band 563.90 um: bottom gap 5.04, SRAMs 2 x 118.78, row channel 253.26, band gap 68.04
    Core 2126.88 x 1534.68 um, die 2207.52 x 1617.84 um, 3571414 um2

Congestion
----------

The first round's trial of the same derivation overflowed at the west and
east ends of the row channel beside the SRAM edges. We read the
congestion reports of the global route at the route stage, summed the
demand over the adjusted capacity in bins of 100 by 50 um, and looked at
where each unit's cells were placed.

- In the first layout the load over the adjusted capacity lies along the
  whole row channel and peaks where the two halves of the channel meet,
  beside the column channel (x = 900 to 1,300 um, up to 697 tracks in a
  bin of the horizontal layers). 12,778 gcell edges were over it by 29,500
  tracks, all within the real tracks.
- The players are not placed by their SRAMs. Each player's registers
  spread over the whole band (10% to 90% of them between x = 168 and
  2,160 um), so its nets run the length of the channel and leave it at
  both ends. The gates' registers span up to 1.9 mm.
- With the derived outline the channel is 49 um taller, so it holds more
  of the logic and has more horizontal tracks, while the side strips,
  from which wires enter the channel at its ends, hold less. The edges
  over the adjusted capacity fell to 6,867 by 8,993 tracks (up to 211 in
  a bin, at the same place), the clock stage's global route had no
  overflow against 5 in the first layout, and the route stage closed with
  no overflow and no router violation.

We did not rebuild the first round's trial on the ungated netlist, so how
much of the cure is the gating and how much the taller channel is not
known.

Attempts
--------

1. Derived strips and gap with each player held in the quarter of the
   south band that holds its SRAM (uncommitted). Global placement stopped
   with GPL-0303: the placer closes a region that holds cells to every
   other cell, whatever its type, and the four quarters left no rows for
   the rest of the logic. A player fence would have to hold the player's
   logic as well as its named registers, which the flat netlist does not
   name, so we dropped it.
2. Derived strips and gap alone (commit 3912697). Routed clean at
   3,571,414 um2 and kept.

No third attempt was needed for the goal.

Timing
------

The hold margin of repair went from 0.03 to 0.08 ns, as in the tile,
because the first layout's repaired hold came out of extraction at
+0.019 ns in the flow (``dac_data[123]``) against the goal of +0.040 ns.

That margin put two delay cells (0.62 ns at the slow corner) on ``rst_n``
ahead of the core reset synchronizer, for the synchronizer's hold in shift
mode at global route (-0.024 ns). The wire from the port to the
synchronizer is held from repair, and it also feeds the scan-mode bypass,
so the delay landed ahead of the split and sign-off's bound from ``rst_n``
into the APB side's core reset synchronizer in shift mode fell to
+0.247 ns::

    setup/shift/slow_1p08V_125C 0.24739 ns (at least 0), rst_n to u_apb_regs.u_core_reset_sync.first_stage$_DFF_PP0_/D

The flow had read the same path at +0.463 ns, because its port budgets
count from a reference register picked at the clock stage. Read again after
extraction, the flow gave +0.31 ns. Hold repair now releases that wire while
it runs, so the delay goes on the synchronizer's own pin (a delay cell and a
buffer behind the split) and the bound is +0.759 ns at sign-off. Repair
after the tree and at global route also takes the case ports now, so that
the test enables' slew is repaired at every stage. On the derived outline
it changes nothing: a trial build without it gave the same final DEF, and
sign-off's electrical check passed on both.

Clock tree and gates
--------------------

``reports/cts.gates.rpt`` lists each gate with its registers, its distance
from their centre, their spread, its clock pin's arrival, their arrivals
and its enable slack at the slow corner, on placement estimates. The 65
gates clock 2,467 registers, at most 64 on one. Their subtrees take 0.37
to 0.90 ns from the gate's clock pin to its registers, and their registers
see the clock 0.78 to 1.99 ns after the port. The worst enable is the one
synthesis named::

    u_player0.u_run_next_segment_gate.u_cell: 64 registers, 41.6 um from their centre, spread 929.6 um,
      clock pin 1.150 ns, registers 1.865 to 1.976 ns (mean 1.943, 0.826 ns below the gate), enable slack 0.711 ns

On extracted wires (``reports/final.gates.rpt``) the worst enable is
+0.786 ns, on ``u_player0.g_slot[1].u_slot_stamp_gate``, and the first
one is at +0.996 ns. Gates of players 2 and 3 stand up to 241 um from their
registers' centre, because that centre often falls on an SRAM or in a
keep-out and legalizing moves them away.

From ``make check-clocks`` (slow corner): insertion 1.977 ns (limit 4.6),
tile clock pins within 0.231 ns (limit 0.3), top registers against the tile
flops within 0.276 ns (limit 0.4) and skew across the block 0.481 ns (limit
0.8). The tile pins were within 0.041 ns in the first round's ungated tree
and within 0.233 ns in the first gated layout (flow report), so the spread
comes with the gated tree, not with the outline. Sign-off's clock slew is 55 ps at the
typical corner.

Power
-----

``signoff run signoff/bicske_dds.toml --only power --out build/so-power``
on the routed top gave ``power_mw`` 9.857 and ``macro_power_mw`` 0.095,
so the top's own power is 9.762 mW (goal 20.11, release 1.3 26.82). No
sign-off run of the tile lies in this build folder, so the tiles counted
with no power, and ``macro_power_mw`` is the SRAMs alone, from their
Liberty model. A run with the tile's report adds each tile's power to both
figures, which leaves their difference as it is. The clock network takes
3.53 mW of the 9.86 mW. Glitch power is left out, since the workload runs
without cell delays. The first layout gave 9.836 mW. No power was measured
at placement.

Results
-------

Figures are sign-off's unless the flow is named.

==========================================  ====================  ====================
figure                                      first layout          kept layout
==========================================  ====================  ====================
die (um2)                                   3,715,496             3,571,414
west strip, east strip, bottom gap (um)     199.68, 60, 22.68     109.44, 5.04, 5.04
row channel (um)                            204.12                253.26
edges over adjusted capacity, route stage   12,778                6,867
cell area, routed (um2)                     427,177               415,140
setup slack (ns)                            +0.521                +0.581
hold slack (ns)                             +0.052                +0.096
electrical                                  11 slew faults        passed
own power (mW)                              9.836                 9.762
worst enable, clock stage, flow (ns)        +0.439                +0.711
insertion, slow, flow (ns)                  2.163                 1.954
tile clock pin spread, slow, flow (ns)      0.233                 0.229
skew across the block, slow, flow (ns)      0.561                 0.519
==========================================  ====================  ====================

Between the two, commit 526d7ec (the derived outline with the 0.08 ns
hold margin) had +0.247 ns of setup and +0.098 ns of hold at sign-off, as
told above.

On the kept layout ``--only timing,layout`` (build/so-top) passed every
item: placement, grid, macros, antenna, electrical, parasitics, corners,
slack, power, constrained, clocks, exceptions, sdc, routing and ir. The
worst setup is ``link_data[16]`` into its pin register (+0.581 ns), the
worst hold ``apb_pwrite`` into ``u_apb_regs.held_write`` at the fast
corner (+0.096 ns). The SRAM address pins and the free-to-gated scan links
(review rows G3 and G4) are not the worst paths in either mode.

The own checks passed on the kept layout: check-floorplan-final-bicske_dds
(16 checks, placed 45.3%, final 48.2% by its own count),
check-clocks, check-flat-timing (boundary slacks within 0.004 ns of each
other), check-tm2-spacing, check-scan-shift-bicske_dds (chains of 2,856 or
2,857 and 92) and check-scan-shift-timed-bicske_dds. ``make final-dds_tile``
is still up to date after the shared library changes, and the tile's final
DEF is the same as that of main's build.

Not run or open
---------------

- ``--only drc,lvs`` (build/so-decks) on the kept layout: drc passed
  (862 rules, 1,894 s, density not checked). lvs passed 11 of its 12
  items (opens, shorts, ports, the top's 65,960 instances and 361 ports,
  both macros' edges) and failed ``inside/dds_tile``, because no whole
  sign-off run of the tile lies in the build. The tile's own ``--only
  drc,lvs`` passed (build/signoff/dds_tile-decks), but a partial run does
  not count, and lvs run again with it (build/so-lvs) failed the same item.
  The integration run, with the tile's whole run before it, decides it.
- The tables behind check-flat-timing read boundary slacks that are
  negative in places (``u_tile3/scan_out[0]`` to ``scan_out[0]``, -0.095 ns
  at func/slow, and shift-mode hold into the tile down to -0.074 ns at the
  fast corner), in both views alike. Sign-off times the same ports with
  more than +1.1 ns. The check compares the views only, and we did not
  find where its timing differs from sign-off's.
- The players still spread over the whole band. A fence for each player
  needs its logic named or traced first (attempt 1).
- The tile clock pins are within 0.231 ns of the 0.3 ns limit.
- The README's picture captions still speak of release 1.2.
- Power at the integration run will count the tiles from the tile's own
  report. Only the difference was measured here.
