DAC enable ECO
==============

Release 1.1 adds ``DAC_ENABLE`` (0x0140) to the routed release 1.0 top as a
functional ECO. The release's RTL, testbench, model, cases, constraints and
flow scripts are unchanged, and make still rebuilds both release layouts. The
change to RTL, bench, model and cases is ``eco/dac_enable.patch``, which make
applies to a copy of the tree in ``build/eco/tree``; the ECO's layout is built
in ``build/eco`` by ``make final-bicske_dds_eco`` and judged as
``bicske_dds_eco``. Figures below are from the ECO build of commit 092f4bf and
its sign-off record run, unless a line names another run; the release 1.1
run at 1002366 (runs/release-1.1.rst) gave the same figures.

The change
----------

- ``core_regs`` holds the four enable bits, written and read at 0x0140
  through the crossing; ``apb_regs`` counts 0x0140 as a core register.
- ``dac_out`` loads zero into a channel's 32 bits while its bit is clear.
- The four flops reset to 0xF. Synthesis builds them as reset-to-zero flops
  holding the complement, with inverters at D and Q.

The patch
---------

The patched top synthesized to 20,491 cells (release 20,384). The
functional patch compared it with the routed release netlist by random
simulation and SAT (4,542 proofs, 49 counterexamples, 2 minutes):

============================  =====
item                          count
============================  =====
changed points                174
registers added               4
gates copied                  295
gates removed                 113
nets matched by proof         285
============================  =====

The changed points are the 128 DAC register bits, the four new flops, the
32 ``apb_prdata`` bits, the APB side's state, request, ready and error, the
enable of the held-register clock gate, and ``read_data[3:0]``. A first
version judged points by simulation alone and found only the DAC bits,
because the new decode is true in one random pattern of 16,384; a second
found 326 points because signatures of two widths were compared after a
counterexample was added. Both faults were fixed before any layout was
made (rows E1 and E2 of the design review). The same patch run between the
release's own synthesized and routed netlists finds no changed point.

The ECO stage
-------------

The stage (``flow/bicske_dds_eco/eco.tcl``) took 20 seconds, the final
views 6 seconds; the whole ECO from an empty ECO root, synthesis and patch
included, took about 3 minutes on 8 threads.

- 299 cells were made and legalized with every start cell locked, 9.0 um
  from their starting points on average and 61.1 um at most (six cells
  left beside a macro edge).
- Each new flop went into its own ``clk`` chain where it adds the least
  wire: chain 0 before ``u_core_reset.first_stage`` (0 um), chain 1
  (184 um), chain 2 (95 um) and chain 3 (519 um). Clocks came from leaves
  43 to 116 um away, resets from leaves 42 to 180 um away, each with fewer
  than eight loads.
- Routing the 607 changed nets left 621 router markers after the first
  pass and none at the end. Antenna repair added 5 diodes.
- One repair round ran, since the new nets broke fanout (4), slew (1) and
  capacitance (2) limits: 8 buffers on those nets, 8 on setup paths and one
  new cell upsized, with start cells held. The layout's own timing was then
  +0.377 ns setup and +0.041 ns hold (release +0.372 and +0.039).

From the ECO's sign-off run (``frozen`` figures):

======================  =====
figure                  value
======================  =====
cells added             315
cells removed           113
cells resized           0
cells moved             0
nets rerouted           997
======================  =====

Fill cells are taken out and put back by the stage; the frozen placement
check does not count fill, and TopMetal1 and TopMetal2 are unchanged.

Slack before and after
----------------------

Sign-off slack in ns, release 1.0 (release run, 0273bd0) against the ECO:

=======  ======  ===========  ==========  ==========  =========
mode     corner  setup 1.0    setup 1.1   hold 1.0    hold 1.1
=======  ======  ===========  ==========  ==========  =========
func     slow    +0.325       +0.331      +0.209      +0.212
func     typ     +1.156       +1.167      +0.116      +0.115
func     fast    +1.513       +1.521      +0.056      +0.055
shift    slow    +0.858       +0.854      +0.209      +0.212
shift    typ     +2.192       +2.189      +0.116      +0.115
shift    fast    +2.969       +2.967      +0.056      +0.055
=======  ======  ===========  ==========  ==========  =========

No worst path moved by more than 0.011 ns, so the goals (+0.275 and
+0.006 ns) hold with margin. The worst setup path is still the read of
SRAM 0 (finding D1). Wire length grew by 1.9% (2,873 to 2,928 mm), vias by
1.8%, and cell area by 2,083 um2 (placed cells 27,234 to 27,441).

Some report lines of the layout's own timing after the stage::

    Patch: 299 cells added, of which 4 flops, 113 cells removed, 592 nets changed
    New cells legalized: 299, moved 9.0 um on average and 61.1 um at most
    Release slacks 0.372 / 0.039 ns, ECO targets 0.322 / -0.011 ns
    Round 1: setup 0.377 ns, hold 0.041 ns
    eco: WNS 0.000 ns, TNS 0.000 ns, hold 0.041 ns, 0 router violations

A metal-only version
--------------------

Neither level has spare cells (finding D2), so this change could only be
made on the base layers. A metal-only version of it would have needed, as
spare cells in place before masks, at least the cells that the patch
copied: 4 scan flops, 108 ``and2`` or equal (one beside each group of DAC
register bits, along the 1.2 mm DAC row), 33 ``a22oi``, 31 inverters,
29 ``nor2b``, 24 buffers, 10 each of ``nand2`` and ``nor2``, 9 each of
``a21oi``, ``a221oi`` and ``o21ai``, and 15 others of two to four inputs,
in the APB side and the register file, about 300 cells, plus 5 antenna
diodes and 16 repair buffers. A spare set that is generic (mixed NAND,
NOR, AOI and flops spread over the die) would need a larger count, because
the 128 DAC gates must sit beside their registers.

Next full rebuild
-----------------

Nothing in the frozen layout changes for the two findings of the release
run; the next full rebuild of the top would:

- D1: fence each SRAM wrapper's 64 read data registers beside its macro's
  pin edge, so that the wire to the register file comes after the register.
  The worst path today has ``A_DOUT[23]`` at 5.45 ns after the clock at the
  slow corner, a sg13g2_buf_2 driving 0.351 pF at a 1.11 ns slew to
  ``u_sram0.read_data[23]`` at x = 2,072 um, 1,400 um east of the pin, and a
  setup time of 0.58 ns there.
- D2: place spare cells after global placement, with tied inputs and held
  from repair, in the register file, the APB side and along the DAC
  registers, sized from the list above.

Not run
-------

- The stricter antenna deck of the kit's notes was not run on the ECO's
  GDS, as on release 1.0.
- The ECO stage was run on one machine and thread count; its repeatability
  at other thread counts was not checked.
- No hand-written mutants of the new logic; the signed-off mutant draw
  caught the one mutant it placed in the new logic (and a second draw with
  another seed caught two more).
