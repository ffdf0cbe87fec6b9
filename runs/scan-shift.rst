Scan shift with delays
======================

The tile has four chains of 512 flops. At the top, chain *j* (0 to 3) runs
through 884 of the top's ``clk`` flops and then through chain *j* of tiles 0
to 3, 2,932 flops in all, and chain 4 holds the 92 ``pclk`` flops. Both
checks below shift a pseudo-random pattern into every chain at the 40 ns
shift period, with ``scan_en`` and ``scan_mode`` high, and compare 256 bits at
``scan_out`` after each chain's length (``scripts/scan_shift_tb.sv``). The
layouts are those of the first full sign-off (tile at c079691, top at
5b2f2f0), and the checks ran at commit d031a98.

Zero-delay check
----------------

``make check-scan-shift`` runs the final netlists with the cell models'
timing blocks off. It shows the chain order and connectivity: every scan flop
is on exactly one chain, the chain lengths match ``chains.txt``, the tiles'
chains are joined in order at the top, and each ``scan_in`` reaches its
``scan_out`` through exactly that many flops. It shows nothing about timing.
Every flop takes its input at the ideal clock edge, so a shift path that is
too fast for its clock skew passes, and so does a slow one. The shift timing
is covered by the sign-off's shift-mode hold check, which times every chain
path at the three corners with derates and clock uncertainty.

Timed check at the fast corner
------------------------------

``make check-scan-shift-timed`` repeats the shift on the same netlists with
the fast corner's delays, where hold is tightest. ``flow/write_sdf.tcl``
writes the SDF with OpenROAD's ``write_sdf`` from the fast libraries (1.32 V,
-40 C, the SRAM's -55 C view), the final netlists and the fast SPEF, and stops
unless the parasitics cover every driver. The port drivers and loads come from
``LEVEL.ports.sdc``. The top is linked flat, each tile by its own netlist and
its own fast SPEF, so one file times the tiles' flops and wires inside the top
as well as the top's own; the tile's timing model is not used. Arcs that the
timer leaves out, such as reset to Q, get values as well.

The simulator annotates the minimum values with the models' specify blocks
on, negative limits acting, and a flop set to X on any violation. The D
pins' setup and hold rows are left out of the file (``scripts/shift_sdf.py``)
because ``scan_en`` is high through the run and the kit's models check D
without a condition. The check fails on an annotation fault (a cell, path,
wire or timing check not applied, a parse error, an infeasible negative
limit), a simulator error, a missing verdict, or a violation on any cell but
the SRAMs.

==========================  ================  ==================
figure                      ``dds_tile``      ``bicske_dds``
==========================  ================  ==================
cells annotated             20,459 of 20,459  108,638 of 108,638
delay paths annotated       79,879 of 79,879  424,221 of 424,221
wires annotated             51,354 of 51,488  274,901 of 274,901
timing checks annotated     26,634 of 26,634  158,166 of 158,166
D rows left out             8,192             47,280
chains, bits compared each  4, 256            5, 256
violations on chain flops   0                 0
violations on SRAMs         none              893
SDF written, simulation     0.4 s, 3 s        2.3 s, 51 to 64 s
==========================  ================  ==================

Both levels pass, in 75 s for the whole target::

    check-scan-shift-timed: dds_tile PASS
    timing checks: 893 violations, 893 of them on cells off the chains
    check-scan-shift-timed: bicske_dds PASS

In the tile, the 134 wires not applied are those to the output ports
``chain_out`` and ``status``, which the testbench leaves open. The wires to
``scan_out`` are applied, and so are those to ``dac_data``, also left open; we
did not find why the simulator treats these ports apart. None of the unapplied
wires lies on a chain. At the top, the four SRAM instances are annotated in
part: their models' BIST clock path keeps its default, and that clock is tied
off. Delays of reset to Q have no rising value, so 2,048 and 11,820 empty
values are reported.

The SRAM violations (464 on ``u_sram2``, 429 on ``u_sram3``) come from
``u_apb_regs.held_write_data``, a ``pclk`` register that drives the upper half
of ``A_DIN`` through ``core_regs``. In function it is held while the request
crosses, and the constraints declare that crossing false for hold. In shift
mode both clocks run in phase and the register shifts, so its change reaches
the SRAM inside the SRAM's hold window, which lies after the clock edge. With
that exception taken out, the fast-corner timer agrees (slack -0.48 ns at
``u_sram2.u_memory/A_DIN[53]``). The SRAMs are on no chain and what they store
during a shift is never read, so these rows are listed and do not fail the
check. The SRAM models check their inputs only while the memory is enabled, so
which SRAMs report depends on the shifted pattern (here ``u_sram2`` and
``u_sram3``). With the D rows kept, 26 further setup violations appear on the
D pins of ``u_core_regs.sram_address[7:5]``, which are fed from the same held
registers.

Seen to fail
------------

We ran the tile check on prepared SDF files (``SCAN_TIMED_SDF=FILE``), and
the SDF script on the wrong parasitics:

====================================================  ===============================================
input                                                 result
====================================================  ===============================================
clock wire of ``u_update.next_time[52]`` at 0.3 ns    174 setup violations on that flop, 69 mismatches
same wire at 1.5 ns                                   no violation, 138 mismatches (hold race)
same wire at 0.2 ns                                   pass
that flop renamed in the file                         1 cell not found, 13 checks not applied
the top's SPEF given for the tile                     4,704 drivers without parasitics, no SDF
====================================================  ===============================================

A large clock delay shows as a shifted bit rather than as a violation,
because the early data edge lies well before the late clock's window. The
check fails either way.

Not run
-------

- The slow and typical corners. At 40 ns no shift path is near its setup
  limit.
- Derates and clock uncertainty. The SDF holds plain delays, so the sign-off
  hold check with its 5% derates and 0.05 ns uncertainty stays the bound.
- The capture cycle, with ``scan_en`` low between shifts.
- Other clock phases between ``clk`` and ``pclk``. The testbench runs both in
  phase at the ports.
