bicske-dds integration notes
============================

``bicske_dds`` is delivered as one hard block for the chip: four ``dds_tile``
macros, four RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs and the top logic, routed on
Metal1 to Metal5 with its supply grid on TopMetal1 and TopMetal2.
Function, registers and cycle timing are in the specification and the
interface description.

Release 2.0 serves two speed grades with one layout: ``clk`` at 156.25 MHz
(6.4 ns), the timing link's 3.125 Gb/s over its 20-bit word, or at 133.33
MHz (7.5 ns) as before (section Speed grades). Every cycle count at every
port is release 1.6's. The top keeps release 1.6's outline and pins, so a
chip floorplanned for release 1.6 takes it unchanged at the boundary; inside,
the tile is one row of 3.78 um taller (``make compare-lef`` against release
1.6's views lists what changed). ``ID`` stays 0xDD540002, so software cannot
tell release 2.0 from release 1.6 or 1.5, nor one grade from the other: no
register was added, the grade is set by the clock the chip gives the block,
not by anything inside it, and the locked tests read ``ID``. Software that
needs the grade takes it from the chip's own clock set-up.

Release 1.6 fixed the erratum of section Errata and kept release 1.5's
outline, pins and LEF.

Release 1.5 keeps release 1.4's outline, pins and LEF at both levels, so a
chip floorplanned for release 1.4 takes it unchanged at the boundary
(``make compare-lef`` against release 1.4's views finds no difference). The
inside changes: every clock gate's test enable is ``scan_en``, so scan
capture clocks a gated bank only when its enable is on (section Test), the
tile clock pins hang on a branch of their own, ``scan_en`` has a planned
buffer tree, and the sine lanes lose a clip that never acts. Function,
registers, ports and ``ID`` are those of release 1.4, and every mask
changes.

Release 1.4 was a respin of both levels with the held registers on clock
gates. Its outlines were derived again from the smaller logic and its pins
placed again, so its LEF and pins differ from release 1.3's. A chip built
for release 1.3 takes 1.4 or 1.5 only with a new floorplan around the block.

Release 1.3 was release 1.2 with ``DAC_FORMAT`` (0x0144) and the ``ID``
value 0xDD540002, made in metal only on the top's spare cells, with the
outline and pins of releases 1.0 to 1.2. Release 1.2 rebuilt both levels
from RTL with ``DAC_ENABLE`` (0x0140) in it, the registers that served no
function removed, the SRAM read data registers beside their SRAMs and spare
cells at both levels, with the outline and pins of release 1.1.

Each release is rebuilt from its commit with ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` and then ``make handoff``: release 1.6 from
5de3ce6, 1.5 from e4f2b58, 1.4 from ac6a91f, 1.3 from 76d0b72, 1.2 from e56303e, 1.1 from
1002366 and 1.0 from 0273bd0. The views of releases 1.3 and 1.1, which were
ECOs on the routed top, land in ``build/eco/handoff``; those of the others in
``build/handoff``.

Every table marked as generated in the source was written from the build of
the release 2.1 run by ``scripts/integration_tables.py`` (``make
integration-tables INTEGRATION_RUN=...``). Figures in the text name their
run where they do not come from a table.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner.

.. generated: outline
.. Written by scripts/integration_tables.py from the build at the record run of release 2.2 at commit 0d60911; do not edit.

==============  ==========  ===========
block           width (um)  height (um)
==============  ==========  ===========
``bicske_dds``  2,207.52    1,617.84
==============  ==========  ===========

.. end generated: outline

The link port is on the west edge, the APB port and ``pclk`` on the east
edge, and the DAC bus, ``clk``, the resets and the scan ports on the south
edge, where ``clk`` and ``rst_n`` sit at the foot of the channel between the
SRAM columns. The north edge has no pins. Every pin is a 0.2 um wide shape
that reaches 0.72 um into the outline (1.0 um for ``clk`` and ``rst_n``), on
the layer given below, so the chip must reach it on that layer from outside
the outline.

.. generated: pins
.. Written by scripts/integration_tables.py from the build at the record run of release 2.2 at commit 0d60911; do not edit.

===============  ======  =====  =====  ==============  ===========================
port             dir     width  side   layers          centres along the edge (um)
===============  ======  =====  =====  ==============  ===========================
``apb_paddr``    input   16     east   Metal3, Metal5  45.78 to 364.98
``apb_penable``  input   1      east   Metal3          47.88 to 47.88
``apb_prdata``   output  32     east   Metal3, Metal5  308.28 to 348.18
``apb_pready``   output  1      east   Metal5          348.18 to 348.18
``apb_psel``     input   1      east   Metal5          350.28 to 350.28
``apb_pslverr``  output  1      east   Metal5          327.18 to 327.18
``apb_pwdata``   input   32     east   Metal3, Metal5  299.88 to 383.88
``apb_pwrite``   input   1      east   Metal5          352.38 to 352.38
``pclk``         input   1      east   Metal3          385.98 to 385.98
``presetn``      input   1      east   Metal5          385.98 to 385.98
``clk``          input   1      south  Metal2          1,103.52 to 1,103.52
``dac_data``     output  128    south  Metal2, Metal4  194.4 to 2,013.6
``rst_n``        input   1      south  Metal2          1,105.44 to 1,105.44
``scan_en``      input   1      south  Metal4          1,135.2 to 1,135.2
``scan_in``      input   5      south  Metal2, Metal4  1,065.6 to 1,070.4
``scan_mode``    input   1      south  Metal2          1,132.8 to 1,132.8
``scan_out``     output  5      south  Metal2, Metal4  1,135.2 to 1,140
``link_data``    input   128    west   Metal3, Metal5  285.18 to 549.78
``link_ready``   output  1      west   Metal3          417.48 to 417.48
``link_valid``   input   1      west   Metal5          417.48 to 417.48
===============  ======  =====  =====  ==============  ===========================

.. end generated: pins

The ports themselves are described in the interface description, section
Top-level ports.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at the core voltage of the
kit's cells (1.2 V typical). Both are pins on TopMetal2 only: horizontal
straps that run across the whole block from the west to the east edge, and
the horizontal sides of the block's own ring, whose vertical sides lie on
TopMetal1 and are not pins. Each strap also carries a 2 by 4 um pin shape
on the outline at either end, listed below as the vertical shapes.

.. generated: supplies
.. Written by scripts/integration_tables.py from the build at the record run of release 2.2 at commit 0d60911; do not edit.

===  =========  ==========  ======  ==========  ===========  =======================  =================
net  layer      direction   shapes  width (um)  pitch (um)   first to last edge (um)  span (um)
===  =========  ==========  ======  ==========  ===========  =======================  =================
VDD  TopMetal2  horizontal  21      4           75.6         57.58 to 1,569.58        0 to 2,207.52
VDD  TopMetal2  horizontal  2       10          none         11.58 to 1,596.26        10.32 to 2,197.2
VDD  TopMetal2  vertical    42      2           0, 2,205.52  0 to 2,205.52            57.58 to 1,573.58
VSS  TopMetal2  horizontal  21      4           75.6         49.58 to 1,561.58        0 to 2,207.52
VSS  TopMetal2  horizontal  2       10          none         26.58 to 1,581.26        25.32 to 2,182.2
VSS  TopMetal2  vertical    42      2           0, 2,205.52  0 to 2,205.52            49.58 to 1,565.58
===  =========  ==========  ======  ==========  ===========  =======================  =================

.. end generated: supplies

TopMetal2 is the kit's top layer, so the chip cannot reach these pins with
vias from above. The chip's grid joins them on TopMetal2 itself, with straps
at the same heights and of the same width that meet the block's straps at
its west or east edge. The abstract still obstructs TopMetal2 over the whole
outline, but the straps reach the edge, so the join lies outside the
obstruction. The ring sides stop 10.32 um inside the outline (25.32 um for
the inner ``VSS`` ring side) and are reached through the straps. The join
must be checked by DRC and LVS of the merged chip.

The block's static IR-drop shares are 2.0% of the supply inside the tiles and
1.0% in the top (the specification, section Power grid and IR drop),
counted from the block's supply pins. In the release 2.0 run the
drops were 0.056% in the tile and 0.074% in the top.
The drop in the chip's grid up to the block's pins comes on top of these.

Keep-outs and halos
-------------------

- The abstract obstructs Metal1 to TopMetal2 over the whole outline. No chip
  wire may cross the block.
- We recommend a placement halo of at least 5.04 um around the outline, the
  halo that the block keeps around its own tiles and SRAMs, so that chip
  cells leave the pins' access free. This is a recommendation, not a figure
  that a check of ours has tested.
- Chip TopMetal2 shapes wider than 5 um must keep 5.0 um from the block's
  TopMetal2 (rule TM2.bR of the kit). For the ring sides this holds by
  itself outside the outline, because the ring lies more than 10 um inside
  it. The straps end on the west and east edges, so a wide chip shape beside
  those edges must keep 5.0 um from the strap ends, except for the straps
  that join them.
- The north edge has no pins and needs no routing channel.

Clocks
------

``clk`` (156.25 or 133.33 MHz, section Speed grades) and ``pclk`` (50 MHz)
are asynchronous to each other. The
block builds its own clock trees from the two ports, and the chip must not
balance anything inside it. The table gives the propagated arrival of the
rising edge at the block's registers, seen from the port, early to late with
the derates of the constraints, and for ``clk`` also at the tiles' flops
through the tiles' timing views.

.. generated: clocks
.. Written by scripts/integration_tables.py from the build at the record run of release 2.2 at commit 0d60911; do not edit.

========  ================  =================  ======  =============  ====================  ==========================
clock     func period (ns)  shift period (ns)  corner  top registers  arrival at them (ns)  arrival at tile flops (ns)
========  ================  =================  ======  =============  ====================  ==========================
``clk``   6.4               40                 slow    3639           1.505 to 2.203        1.747 to 2.039
``clk``   6.4               40                 fast    3639           0.605 to 0.902        0.733 to 0.867
``pclk``  20                40                 slow    142            0.694 to 0.801        none
``pclk``  20                40                 fast    142            0.287 to 0.344        none
========  ================  =================  ======  =============  ====================  ==========================

.. end generated: clocks

A chip register that talks to the block on ``clk`` should see its clock about
as late as the block's registers do: 1.5 to 2.1 ns after the ``clk`` port at
the slow corner and 0.6 to 0.9 ns at the fast corner. The limit on the
insertion from the port is 4.6 ns (the specification, section Clock
trees). The constraints give the clock ports no input slew limit beyond
the kit's cell limits, and the tree was built with the port driven by a
``sg13g2_buf_4``.

Resets
------

Both resets are active low and pass a synchronizer on their own clock in
both edges, two flops for ``rst_n`` and three for ``presetn``, so
``rst_n`` acts at the second ``clk`` edge after the port falls and ends at
the second edge after it rises, and ``presetn`` acts and ends at the third
``pclk`` edge. The chip need not assert or release them on a clock edge. A reset needs its clock running for its
whole length. The minimum lengths below are derived in the specification,
section Resets.

===========  ======  =======================  ===============================
port         clock   minimum length           clears alone
===========  ======  =======================  ===============================
``rst_n``    clk     16 ``clk`` cycles        the whole ``clk`` domain (time
                     (102.4 or 120 ns)        counters, channel state and
                                              pipelines, pending events and
                                              queues, ramp players, chain,
                                              ``clk``-side registers and the
                                              DAC register; ``DAC_ENABLE`` is
                                              set to 0xF), but not the SRAM
                                              contents
``presetn``  pclk    4 ``pclk`` cycles        the APB state machine and its
                     (80 ns)                  request flag only, while the
                                              ``clk``-side registers keep
                                              their values
===========  ======  =======================  ===============================

The core leaves reset at the second ``clk`` edge after ``rst_n`` rises, and
``link_ready`` rises one cycle later. In the functional
mode each reset port only has to reach the first stage of its synchronizer
within one ``clk`` period (6.4 or 7.5 ns), and hold is not timed. In the shift mode the synchronizers are
bypassed and both resets are timed as inputs of their clocks (see the port
budgets below).

Port budgets
------------

Every input and output is timed against its clock with the budgets below.
The written constraints give each delay relative to the clock's arrival at a
register of the block (``-reference_pin``), so a budget counts from the clock
edge as the block's registers see it, not from the clock port. A max input
delay is the time the chip may take after that edge to bring the signal to
the pin; a max output delay is the time the chip needs after the pin before
its own capturing edge. Every min delay is 0 ns: the block needs its inputs
held until its registers' clock edge and holds its outputs until after it.

.. generated: budgets
.. Written by scripts/integration_tables.py from the build at the record run of release 2.2 at commit 0d60911; do not edit.

===============  ======  =========  =============  =============  ==============  ==============
port             delay   clock      func max (ns)  func min (ns)  shift max (ns)  shift min (ns)
===============  ======  =========  =============  =============  ==============  ==============
``apb_paddr``    input   pclk       8              0              8               0
``apb_penable``  input   pclk       8              0              8               0
``apb_prdata``   output  pclk       8              0              8               0
``apb_pready``   output  pclk       8              0              8               0
``apb_psel``     input   pclk       8              0              8               0
``apb_pslverr``  output  pclk       8              0              8               0
``apb_pwdata``   input   pclk       8              0              8               0
``apb_pwrite``   input   pclk       8              0              8               0
``dac_data``     output  clk        3.4            0              3.4             0
``link_data``    input   clk        4.16           0              4.16            0
``link_ready``   output  clk        4.16           0              4.16            0
``link_valid``   input   clk        4.16           0              4.16            0
``presetn``      input   pclk       0              0              3               0
``rst_n``        input   clk        0              0              3               0
``scan_en``      input   clk, pclk  none           none           20              0
``scan_in``      input   clk, pclk  3              0              3               0
``scan_out``     output  clk, pclk  3              0              3               0
===============  ======  =========  =============  =============  ==============  ==============

.. end generated: budgets

In the functional mode ``rst_n`` and ``presetn`` carry a zero input delay only
to give their one-period bound a start point. ``scan_mode`` has no budget: it is
held at 0 in the functional mode and at 1 in the shift mode by case
analysis, so the chip must keep it static in each mode. ``scan_en`` is held
at 0 in the functional mode. In the shift mode it is an input of both
clocks, with a max delay of 20 ns and a min delay of 0 ns (section Test
timing).
Inputs are timed as driven by a ``sg13g2_buf_4`` and outputs as loaded by
20 fF.

Speed grades
------------

One layout of the block serves both grades. The chip picks one by the
clock it gives ``clk``; ``pclk`` stays at 50 MHz in both, and so does the
shift mode's 40 ns. The tables of this document come from the build's own
grade, 156.25 MHz, where it differs.

===============================  ================  ====================
figure                           156.25 MHz        133.33 MHz
===============================  ================  ====================
``clk`` period                   6.4 ns            7.5 ns
``link_*`` budgets, in and out   4.16 ns           4.88 ns
``dac_data`` output budget       3.4 ns            3.4 ns
``apb_*`` budgets                8.0 ns            8.0 ns
reset inputs and crossings       6.4 ns            7.5 ns
DAC samples per channel          312.5 MS/s        266.67 MS/s
link rate over a 20-bit word     3.125 Gb/s        2.667 Gb/s
constraints (``build/handoff``)  LEVEL.func.sdc    LEVEL.133.func.sdc
                                 LEVEL.shift.sdc   LEVEL.133.shift.sdc
===============================  ================  ====================

What stays in cycles at both grades: the event latency of 10 cycles from a
message's timestamp to the DAC port on every channel, one link message every
seven cycles at most, the 128 cycles of lead, 64 cycles for a realign, 16
``clk`` cycles of ``rst_n``, and every port's behaviour cycle for cycle. In
ns they scale with the period. The length of an APB transfer in ``pclk``
cycles differs between the grades (the interface description, section APB
port, gives each kind).
The crossing is proved for ``clk`` between two and four times ``pclk``'s
frequency (the specification, section Speed grades): ``pclk`` from 39.06 to
78.13 MHz at 156.25 MHz and from 33.33 to 66.67 MHz at 133.33 MHz. The
block is specified and signed off at 50 MHz only.

Both grades are signed off on the one layout, each with its own
configuration and limits (``signoff/dds_tile.toml`` and
``signoff/bicske_dds.toml`` at 133.33 MHz, ``signoff/dds_tile_156.toml``
and ``signoff/bicske_dds_156.toml`` at 156.25 MHz). The tile's timing views
do not depend on the period, so the same views serve both.

The 512-segment derivative
--------------------------

``bicske_dds_512`` is a second hard block built from the same RTL and
scripts: the same four tiles (the tile's views and GDS unchanged), four
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs instead of the 256x64 ones, and the
top logic with 9-bit ramp addresses and a two-cycle SRAM read. Its ports,
clocks, modes, resets, budgets and cycle counts at every port are
``bicske_dds``'s, at both grades (configurations ``bicske_dds_512`` at
133.33 MHz and ``bicske_dds_512_156`` at 156.25 MHz). Function and registers
differ only where the interface description, section The 512-segment
derivative, says.

==============================  ==============================  ==============================
item                            ``bicske_dds``                  ``bicske_dds_512``
==============================  ==============================  ==============================
hand-off cell                   ``bicske_dds``                  ``bicske_dds_512``
outline (um)                    2,207.52 × 1,617.84             2,207.52 × 1,738.80
die area                        3,571,414 um2                   3,838,436 um2
SRAMs                           4 × 256x64 (784.48 × 118.78)    4 × 512x64 (784.48 × 191.34)
segments a player, address      256, start address 7:0          512, start address 8:0
SRAM read                       one cycle                       two cycles (section below)
SRAM windows                    0x8000 + 0x800 *m*              0x8000 + 0x1000 *m*
``ID`` (release 2.2)            0xDD540003                      0xDD540103
``RAMP_WORDS`` (0x0008)         unmapped (``apb_pslverr``)      512
SRAM-window read (``pclk``)     interface description,          interface description,
                                section APB port                section APB port
==============================  ==============================  ==============================

Outline and pins. The derivative keeps the base's width and every signal
pin's name, edge, order, layer, size and offset from the south-west corner;
only the north edge moves up, by 120.96 um. ``make
compare-lef-bicske_dds_512`` lists the differences of the two LEF files:
the height, the cell name, the obstructions, and the supply straps, where
one more TopMetal2 pair of each net runs at 1,639.18 um (VSS) and 1,647.18
um (VDD) and the north ring sides move from 1,586.26 and 1,601.26 um to
1,707.22 and 1,722.22 um. No signal pin differs.

SRAM read. The 512x64 macro's read takes 6.31 to 6.73 ns at the slow corner,
so the block reads it in two cycles: no access in the cycle after a read,
and the read data register loads at the second edge after it
(specification, section Derivative with 512-segment ramp tables; ``make
formal-two-cycle-read``). The block's constraints, ``bicske_dds_512.func.sdc``
and ``bicske_dds_512.133.func.sdc`` in ``build/handoff``, carry this as a
two-cycle setup and a hold at the usual edge on the paths from the macros'
``A_DOUT`` to their read data registers. Those paths lie inside the block,
so the chip's timing takes them from the block's own constraints and
netlist; they never cross the boundary.

What the chip changes to take one top for the other:

- the cell name in the chip's netlist, with the same port list;
- the block's views: GDS, LEF, netlists, SPEF and SDC of the chip's grade,
  all named after the cell in ``build/handoff`` (doc/releases.rst, section
  Hand-off views);
- the floorplan: the same width and pin places, 120.96 um more height at
  the north edge, and the supply connection to the additional TopMetal2
  strap pair at the east and west edges;
- software: ``ID`` tells the tops apart (bits 15:8, 0x01 on the
  derivative); ramp tables of up to 512 words in SRAM windows 0x1000 apart
  (window 1 moves from 0x8800 to 0x9000, window 2 from 0x9000 to 0xA000,
  window 3 from 0x9800 to 0xB000); start ramp messages may use argument
  bit 8; an SRAM-window read can take one ``pclk`` cycle more (the interface
  description, section APB port);
- test: as on the base (section Test), with a self-test run of 57,348
  cycles against 19,204 (section Memory self-test); the derivative's scan
  chains are 2,869, 2,869, 2,869,
  2,870 and 94 flops long.

Every other section of these notes holds for both tops; where a figure is
the base's, the derivative's comes from its own release run
(runs/release-2.1.rst).

Memory self-test
----------------

Release 2.2 adds a memory self-test of the four SRAMs to both tops
(specification, section Memory self-test and SRAM test isolation). It runs
at speed on ``clk`` through the macros' BIST port group, March C- over
seven data backgrounds and a bit mask element, and overwrites all four
ramp tables.

Procedure:

1. Make sure no ramp start is due: a start is refused while any player
   holds a command or a ramp that has segments left to send.
2. Clear ``REFUSED`` and ``WINDOW_REFUSED`` (write 0xC to ``BIST_STATUS``),
   then write ``BIST_CONTROL`` = 1.
3. Read ``BIST_STATUS`` until ``BUSY`` is 0, then read ``DONE``. ``DONE``
   clear means the start was refused (``REFUSED`` set) or a core reset
   ended the run.
4. Read ``FAIL`` (``BIST_STATUS`` bits 7:4). For each failed SRAM *m*, read
   ``BIST_FAIL_ADDR`` and ``BIST_FAIL_LO``/``HI`` at 0x0160 + 0x10 *m*: the
   first failing word in run order and the bits that differed.
5. Load the tables over the SRAM windows, write ``TABLE_STATE`` = 0 and read
   it back. ``HELD`` still set means that a window write came during a run
   and was refused (``WINDOW_REFUSED``): clear that flag and load again.

=======================  =====================  =====================
run time                 ``bicske_dds``         ``bicske_dds_512``
=======================  =====================  =====================
``clk`` cycles           19,204                 57,348
at 156.25 MHz (6.4 ns)   122.91 us              367.03 us
at 133.33 MHz (7.5 ns)   144.03 us              430.11 us
=======================  =====================  =====================

Table state. From an accepted start, and from every core reset, the players
drop every ramp start from the link (``BIST_STATUS`` bit 8, ``DROPPED``,
records it) until software writes ``TABLE_STATE`` = 0, which is ignored
during a run and while ``WINDOW_REFUSED`` is set. A core reset during
a run ends it, with the tables undefined and the self-test's status
cleared; ``presetn`` alone leaves the run going. During a run an SRAM
window access is refused without an error (writes lost, reads zero,
``WINDOW_REFUSED`` set).

Software written for earlier releases must add one step to its start-up:
after loading the ramp tables (after every core reset), write
``TABLE_STATE`` (0x0150) = 0. Without it every start ramp message is
dropped. Nothing else changes for such software: the register map gains
only addresses that answered with ``apb_pslverr`` before, and ``ID`` reads
0xDD540003 (``bicske_dds``) or 0xDD540103 (``bicske_dds_512``).

=============  ===================  =====================================
``ID``         top                  releases
=============  ===================  =====================================
0xDD540001     ``bicske_dds``       1.0 to 1.2
0xDD540002     ``bicske_dds``       1.3 to 2.1
0xDD540003     ``bicske_dds``       2.2
0xDD540102     ``bicske_dds_512``   2.1
0xDD540103     ``bicske_dds_512``   2.2
=============  ===================  =====================================

Production test of the block, in this order:

1. Scan shift and capture on the five chains, without a mask (section
   Test). It covers the logic and the read data registers' hold, not the
   SRAMs, which take no access.
2. The self-test (procedure above) at the chip's grade. It covers the
   arrays with their decoders, sense amplifiers and write drivers, the BIST
   port group, the read data registers and the compare.
3. An APB write of every word of every table, and only then a read-back of
   every word, in two passes with complementary data that differ between
   any two words of a table and take every bit to 0 and to 1 (for example
   each 16-bit quarter of word *w* holding *w* in bits 8:0 and *w* bits
   6:0 in bits 15:9, then the complement). It covers the register file's
   half of the functional port (enables, address and data), the window
   decode and the macro's input select. The second pass can be the table
   load of step 5 above. It leaves untested the player's half of the port
   (its address and read enable into the port's multiplexer), which only
   ramps played from the link and watched on ``dac_data`` reach, and the
   functional bit mask, which is tied to all ones.

A fault on the functional port alone (for example ``A_WEN`` stuck low)
passes steps 1 and 2 and fails step 3, which the bench shows.

Link and DAC timing at the boundary
-----------------------------------

The link inputs are captured by registers of the link receiver in the
block's west region, and ``link_ready`` and the DAC bus come straight from
registers (the interface description, sections Link port and DAC port). The
table gives the worst setup and hold slack of each port group in the
functional mode with the budgets above, on the extracted wires of the block.

.. generated: boundary
.. Written by scripts/integration_tables.py from the build at the record run of release 2.2 at commit 0d60911; do not edit.

==============  ======  ====================  ===================  ====================  ===================
port            dir     func_slow setup (ns)  func_slow hold (ns)  func_fast setup (ns)  func_fast hold (ns)
==============  ======  ====================  ===================  ====================  ===================
``link_valid``  input   0.820                 0.611                1.576                 0.201
``link_data``   input   0.478                 0.510                1.429                 0.159
``link_ready``  output  0.973                 0.556                1.631                 0.180
``dac_data``    output  0.618                 0.295                2.025                 0.087
==============  ======  ====================  ===================  ====================  ===================

.. end generated: boundary

The setup slack is what the chip may add to the budget on that port without
breaking the block's side. ``link_data`` has the least, so the chip's link
receiver should place its output registers close to the west edge. The DAC
bus is spread over 1.9 mm of the south edge, and its 3.4 ns output budget is
what the chip has from the pins to its DAC registers or pads. The DAC port's
function and sample order are in the interface description, section DAC
port.

Test
----

The block is tested by scan alone. Every register is a mux-D scan flop on
one of five chains, gated flops included: 11,525 flops, of which 3,381 are
the top's own and 2,036 lie in each tile. Only the unused spare flops (28
in the top, 24 in each tile) stay off the chains, with their clocks tied.
Chains 0 to 3 run on ``clk`` through the top's own flops and then through
chain *j* of tiles 0 to 3 in turn, and chain 4 holds the ``pclk`` domain
(the specification, section Clocks and test). The SRAMs are tested by
the block's memory self-test on their BIST port group (section Memory
self-test) and kept out of the scan test. The block has no test
compression and no test points.

.. generated: chains
.. Written by scripts/integration_tables.py from the build at the record run of release 2.2 at commit 0d60911; do not edit.

=====  ==============  ===============  =====  =========  =========================  ======
chain  input           output           clock  top flops  tile flops (tiles 0 to 3)  length
=====  ==============  ===============  =====  =========  =========================  ======
0      ``scan_in[0]``  ``scan_out[0]``  clk    908        509 + 509 + 509 + 509      2944
1      ``scan_in[1]``  ``scan_out[1]``  clk    909        509 + 509 + 509 + 509      2945
2      ``scan_in[2]``  ``scan_out[2]``  clk    909        509 + 509 + 509 + 509      2945
3      ``scan_in[3]``  ``scan_out[3]``  clk    909        509 + 509 + 509 + 509      2945
4      ``scan_in[4]``  ``scan_out[4]``  pclk   142        none                       142
=====  ==============  ===============  =====  =========  =========================  ======

.. end generated: chains

Test ports
~~~~~~~~~~

=======================  ====  =====  ===============================  ==========================
port                     dir   width  shift                            capture
=======================  ====  =====  ===============================  ==========================
``scan_mode``            in    1      high                             high
``scan_en``              in    1      high                             low
``scan_in``              in    5      chain inputs, 0 to 3 on ``clk``  any value
                                      and 4 on ``pclk``
``scan_out``             out   5      chain outputs                    not observed
``clk``, ``pclk``        in    1      40 ns each                       one pulse of one clock
``rst_n``, ``presetn``   in    1      high                             high
=======================  ====  =====  ===============================  ==========================

In function ``scan_mode`` and ``scan_en`` are low. The other inputs and
outputs are free in test: the link and APB inputs are driven by the tester
in capture, and ``dac_data``, ``link_ready`` and the APB outputs can be
observed.

What the test inputs control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ===================================  ==================================
element                        ``scan_mode`` high                   ``scan_en`` high (low)
=============================  ===================================  ==================================
scan flops                     nothing                              shift from ``SCD`` (load ``D``)
clock gates, 65 in the top     nothing                              every gate open (each gate
and 21 in each tile                                                 follows its own enable)
reset synchronizers of         bypassed, so ``rst_n`` and           nothing
``rst_n`` and ``presetn``      ``presetn`` drive the reset pins
                               directly
the tile's ``scan_mode`` pin   no load                              nothing
SRAMs                          no access: functional and BIST       nothing
                               enables held low, ``A_BIST_EN`` 0
read data registers            their gates' functional enable off   shift (hold their value)
(``u_sramN.read_data``)
=============================  ===================================  ==================================

``scan_en`` is the test enable of every clock gate at both levels, so in
shift every gated flop shifts like a free one. In capture each gate follows
the enable of its bank: a bank whose enable is off keeps the bits shifted
into it, and one whose enable is on loads ``D``. ATPG must therefore model
the kit's gate (sg13g2_slgcp_1, whose latch takes the enable or the test
enable while the clock is low) and the logic of each enable as the netlist
holds it. The gate of a bank with a reset is also open while that reset is
asserted.

In ``scan_mode`` the SRAMs take no access in shift or capture, so a scan
test keeps the ramp tables. The read data registers (``u_sramN.read_data``,
4 by 64 flops, on the chains) sit behind clock gates whose functional
enable is off in ``scan_mode`` and whose test enable is ``scan_en``: they
shift like every flop and hold their shifted value in capture. Nothing in
capture comes from an SRAM, so no flop needs a mask.

What ATPG must hold
~~~~~~~~~~~~~~~~~~~

- ``scan_mode`` high from before the first shift edge to after the last
  unload, through every capture.
- ``scan_en`` high for every shift edge and low for the capture pulse.
  Change it while both clocks are low. Our checks change it at the falling
  edge, 20 ns before the next rising edge. The shift mode times it from
  there to every scan flop and clock gate, so a change at the falling edge
  reaches them all before the next rising edge (section Test timing).
- ``rst_n`` and ``presetn`` high. With ``scan_mode`` high each reaches its
  registers' reset pins without a synchronizer, so a low level clears them
  at once, in shift too, and opens the gates of the banks with that reset.
- Leaving scan with the tables kept: the last unload leaves arbitrary
  values in the flops that start SRAM accesses, so bring ``rst_n`` low with
  ``scan_mode`` still high, then lower ``scan_mode`` and ``scan_en``, and
  release ``rst_n`` after at least 16 ``clk`` cycles. The tables then hold
  what they held before the scan test, and ``TABLE_STATE`` = 0 releases
  them.
- Both clocks at the 40 ns shift period in shift. In capture pulse one
  clock at a time. The paths between the domains (the held APB address,
  data and direction into the ``clk`` side, the request and acknowledge
  synchronizers, and the core reset's synchronizer on the APB side) are
  false in the functional constraints and are not timed for a common
  capture edge. Our checks pulse both clocks in phase in zero delay, which
  shows the logic of those paths but not their timing.
- The SRAMs as black boxes. Their outputs reach only the read data
  registers, which hold in capture, so no mask is needed (release 2.1 and
  earlier: those 256 flops loaded an unknown word at every capture edge and
  had to be masked).

Test timing
~~~~~~~~~~~

The shift mode times every chain path at 40 ns with ``scan_mode`` high, and
the ports below, ``scan_en`` among them. The capture cycle (``scan_mode``
high, ``scan_en`` low) is not a mode of its own in the constraints. Its
paths between registers are the functional ones, which the functional mode
times at 7.5 ns and 20 ns, apart from the reset ports' paths through the
bypass, which the shift mode times, and the crossings between the clocks.
The fall of ``scan_en`` that opens the capture cycle, and its rise after
it, are timed in the shift mode.

.. generated: scan_boundary
.. Written by scripts/integration_tables.py from the build at the record run of release 2.2 at commit 0d60911; do not edit.

============  ======  =====================  ====================  =====================  ====================
port          dir     shift_slow setup (ns)  shift_slow hold (ns)  shift_fast setup (ns)  shift_fast hold (ns)
============  ======  =====================  ====================  =====================  ====================
``scan_in``   input   34.513                 0.585                 35.287                 0.183
``scan_out``  output  32.351                 1.277                 34.605                 0.452
``scan_en``   input   12.577                 1.181                 16.194                 0.493
``rst_n``     input   30.382                 0.488                 33.740                 0.179
``presetn``   input   33.080                 0.510                 34.724                 0.188
============  ======  =====================  ====================  =====================  ====================

.. end generated: scan_boundary

The small setup slack of ``rst_n`` in the shift mode is not on a register of
``clk``. It is the 7.5 ns bound on the wire into the APB side's synchronizer
of the core reset, which in the shift mode ``rst_n`` reaches through the
bypass.

In the shift mode ``scan_en`` is an input of both ``clk`` and ``pclk``, and
like every budget its delays count from each clock's mean arrival at the
block's registers:

- Max delay 20 ns. The tester changes it at the falling edge, so it has the
  other half period to reach every load before the next rising edge.
- Min delay 0 ns, the latest minimum that the shift mode's port limits
  allow. Hold is checked as if ``scan_en`` changed at the rising edge
  itself.

Its loads are the ``SCE`` pin of every scan flop and the test enable
(``SCE``) of every clock gate, each timed by the cell's own setup and hold
arcs against its clock pin, and the ``scan_en`` pin of each tile, timed by
the setup and hold arcs of the tile's timing views. The gate's latch takes
its enables while the clock is low and closes at the rising edge, so these
arcs are the whole check of the gate. In the functional mode ``scan_en``
stays held at 0, and the tile views' ``scan_en`` arcs are then off.

The worst ``scan_en`` paths in sign-off's timing (``signoff run --only
timing``) of the build of commit c11156a:

==============  ======  ==========  ==================================  =========  ==========================
level           corner  setup (ns)  setup endpoint                      hold (ns)  hold endpoint
==============  ======  ==========  ==================================  =========  ==========================
``dds_tile``    slow    16.177      ``u_update.u_pending_time_gate``    1.102      ``u_realign.product[59]``
``dds_tile``    typ     17.208      ``u_update.u_pending_time_gate``    0.631      ``u_realign.product[59]``
``dds_tile``    fast    17.805      ``u_update.u_pending_time_gate``    0.370      ``u_realign.product[59]``
``bicske_dds``  slow    12.340      ``u_tile0/scan_en``                 1.405      ``u_player0.slot_start[1]``
``bicske_dds``  typ     14.765      ``u_tile0/scan_en``                 0.836      ``u_player0.slot_start[1]``
``bicske_dds``  fast    16.163      ``u_tile0/scan_en``                 0.526      ``u_player0.slot_start[1]``
==============  ======  ==========  ==================================  =========  ==========================

The tile's setup endpoint is a clock gate's test enable, and its hold
endpoint a flop's ``SCE``. At the top the latest path ends at a tile pin, and
the earliest starts from the mean ``pclk`` arrival and ends at a register of
``clk``, whose tree is longer (0.61 ns at the fast corner on that path). The
flow puts delay cells between the ``scan_en`` port and its tree for such
paths (run record Timing of scan_en).

What was run
~~~~~~~~~~~~

We ran the project's scan checks on the final netlists of both levels, each
at 40 ns with both clocks in phase:

- Shift (``make check-scan-shift``): a pattern from every ``scan_in`` to its
  ``scan_out``, in zero delay and with the fast corner's delays
  (``make check-scan-shift-timed``). Every chain shifted, on the release
  1.4 build and on the build at commit 28c1987.
- Capture (``make check-scan-capture``): random patterns in zero delay,
  then directed ones, each shifted in, captured in one cycle with
  ``scan_en`` low and shifted out, with the link and APB inputs set in the
  capture cycle. Each gated bank must keep its bits when its enable was off
  and load ``D`` when it was on, every bank must be seen both ways, and
  every free flop must load ``D``. The enable is read on the net that
  drives the gate, so a gate whose enable pin is stuck at 1 fails the check.

The capture check at commit 820c7e5 on a build of 58cdf6d, whose design is
that of release 1.5 (runs/scan-capture.rst):

=======================================  ===============  ===================
figure                                   ``dds_tile``     ``bicske_dds``
=======================================  ===============  ===================
random patterns                          1,000            64
directed patterns                        9                11
gates, gated flops                       21, 1,036        149, 6,611
banks seen holding with the enable off   21               149
banks seen loading with the enable on    21               149 (94 in the
                                                          random patterns)
free flops that missed ``D``             0                0
unknown bits from the SRAMs              no SRAM          64
=======================================  ===============  ===================

Random patterns rarely turn on an enable that needs an exact register
number, address or opcode, and at the top 55 banks were never seen loading
in 64 of them. The check therefore solves each enable's cone on the final
DEF for a chain state and capture inputs that turn it on, and off, and
shifts those states in after the random patterns. No bank is listed as one
that capture cannot show.

Not run:

- ATPG, so there is no pattern count and no fault coverage.
- Capture with delays or at speed.
- Capture with one clock pulsed alone, or with a reset asserted.
- The SRAMs beyond the kit's behavioural model, which the capture check
  simulated.

Corners and derates
-------------------

The views were made at three corners. The flow repaired and timed the block
at the slow and fast corners in both modes, and the typical views come from
the same database.

======  ========================  ========================  =====================
corner  cells                     SRAM                      extracted capacitance
======  ========================  ========================  =====================
slow    slow, 1.08 V, 125 °C      slow, 1.08 V, 125 °C      nominal × 1.12
typ     typical, 1.20 V, 25 °C    typical, 1.20 V, 25 °C    nominal
fast    fast, 1.32 V, −40 °C      fast, 1.32 V, −55 °C      nominal × 0.88
======  ========================  ========================  =====================

- Wires are extracted with the kit's nominal rules. The slow and fast SPEF
  scale the capacitance of the nominal extraction by its unit line, and the
  resistance is the nominal one at every corner.
- Both modes derate cell and net delays by 0.95 early and 1.05 late.
- Clock uncertainty for setup is 0.225 ns on ``clk`` and 0.6 ns on ``pclk``
  in the functional mode and 1.2 ns in the shift mode; for hold it is
  0.05 ns everywhere.
- The tile's timing views carry delays without the tile's derates, so the
  top derates them once like any cell, and checks with them, because the
  top cannot derate a check inside a model. A chip that reads the tile's
  views must derate their delays by the same 0.95 and 1.05 and leave their
  checks as they are.

What rests on the SRAM's abstract and models
--------------------------------------------

The SRAM is the kit's macro. We used its abstract, its Liberty at all three
corners, its layout and its behavioural model as the kit gives them, and did
not characterize it ourselves. The following therefore rest on those views
and are estimates to that degree:

- Read and write timing of the SRAMs, including the registered read data
  with 5.22 ns of read access at the slow corner (the specification, section
  Memories), rests on the kit's Liberty. No SRAM timing rests on a
  typical-only view. At the fast corner the SRAM's view is at −55 °C and
  the cells' at −40 °C, so the fast corner mixes two temperatures.
- Routing over and around the SRAMs, their pin access and their supply
  connections rest on the kit's abstract. The DRC of the merged layout saw
  the SRAM's own layout.
- The power on the sign-off bench's workload (49.1 mW in the release 1.5
  run: the four tiles 39.2 mW, the SRAMs 0.095 mW and the top's own logic
  9.8 mW; 83.4 mW in the ``ramps`` run's peak window, runs/power-peak.rst;
  release 1.3: 89.9 mW, with 63.0, 0.095 and 26.8 mW) and the static
  IR drop rest, for the SRAMs' share, on the SRAM's Liberty power tables and
  on its abstract's supply pins, and are estimates there. Notes of earlier
  releases gave the macro power (64.1 mW) as the SRAMs' share; it is mostly
  the tiles.
- Functional simulation of the block, including the scan check, used the
  kit's behavioural model of the SRAM, which ignores its delay inputs.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` and checks that
each one reads back. The list of
views, with the corner and mode that each comes from, is in doc/releases.rst,
section Hand-off views. The block's constraints name internal register pins as reference
points, so they apply to the block's own netlist only.

Changes after masks
-------------------

Releases 1.0 and 1.1 hold no spare cells, so a change of function after
their masks can only be made on the base layers, as release 1.1 itself was.

From release 1.2 on the block carries spare cells at both levels (the
specification, section Spare cells). The tile has 12 clusters on a grid of 3
by 4 over its core. The top has 14, with 4 in the register file, 2 on the APB
side and 8 along the DAC registers. Each cluster holds 2 scan flops
(sg13g2_sdfrbpq_1) and 20 gates, with its own tie cells. From release 1.4 the
clusters of the register file and along the DAC registers hold 27 gates, with
4 ``mux2``, 3 ``nand2`` and 4 ``nor2b``, because release 1.3's change used
those kinds up there. Every spare is named ``spare_*``, so
``get_cells spare_dac_*`` on the final database lists the clusters along the
DAC registers with their places, and the kind of each cell is in its name
(``spare_dac_3_and2_5``). The netlist hand-off lists them like every other
cell.

A metal-only change uses them as follows. Release 1.3 made its change this
way (specification, section DAC format change after masks), and the list
follows what it found:

- Every input of a spare is tied low on a net ``CLUSTER_low_N`` from a tie
  cell ``CLUSTER_tie_N``. An input that the change uses must be cut from
  that net and joined to its new net. Inputs that the change leaves unused
  stay tied. Outputs are open and are joined to their loads. A tie whose
  pins all go to the change must take over one tied pin of another tie of
  its cluster: a net with a driver alone stops the timed scan check (no
  parasitics for its driver), and a tie on no net counts as a removed cell in
  sign-off's frozen comparison.
- Gates, ties and tie nets are held by dont_touch, and the database refuses
  to connect a pin to a held net. Clear the hold on each cell and net that
  the change rewires first, and set it again after. The leaves of the reset
  tree are held the same way.
- A spare flop's ``CLK`` and ``RESET_B`` are tied low, so the flop is no
  clock sink and stays in reset. Both must be cut from the tie and joined to
  the nearest leaf of the clock tree and of the reset tree of the register's
  domain with fewer than 8 loads, the cells' fanout limit. From release 1.4
  the clock leaf must be one of the free tree, not one below a clock gate,
  whose flops are clocked only when their bank loads. Every leaf of the
  planned reset tree carries 7 or 8 loads, so the new flop brings its reset
  leaf to 8.
- To keep the new register in scan, join ``SCE`` to a leaf of the
  ``scan_en`` tree that reaches ``scan_en`` through an even number of
  inverters. From release 1.5 the clock gates' test enables hang on the
  same tree. Put the flop into a chain of its own clock by its ``SCD``
  and ``Q``, never after a synchronizer's first stage, and list it in the
  chain file. The floorplan and scan shift checks then fail on a spare flop
  with a live clock that is on no chain.
- No cell moves or changes, so the base layers stay as they are. Only the
  rewired nets are routed again, although global routing also moved 17
  neighbouring nets in release 1.3. Keep the router's top layer: lowering it
  routes again every net with wire above it.
- The router's own commands for a new netlist re-derive the change and
  place new cells rather than using the spares (tools/README.rst), so the
  pins are moved with the database's own calls.

In release 1.4 no spare is in use, and the top's clusters stand as
follows (generated by ``make spare-table-bicske_dds``):

.. include:: spares_bicske_dds.rst

Errata
------

``presetn`` during a waiting register write (release 1.5 and earlier)
  A write to ``EPOCH_HI``, a ``LINK_DELAY`` or a ``STATUS`` register waits
  in the chain merge behind link messages and ramp words, and up to release
  1.5 that wait had no bound: traffic at the ports held one for 20 cycles.
  If ``presetn`` fell while such a write waited, the core finished it after
  the APB side had left reset, and its one-cycle acknowledge could answer
  the next transfer to a core target. An SRAM or core register read then
  ended without error but returned the data of the access before it, and
  the core performed the read only after the APB side had finished it. The
  bench's presetn merge trials failed in 5 of 108 starts on release 1.5,
  each with a ``presetn`` that fell within two ``pclk`` cycles of the
  write's setup (runs/presetn-merge.rst). In those trials the second access
  after ``presetn`` and every later one were answered correctly, so on those
  releases software can read ``EPOCH_LO`` first after a ``presetn`` and
  discard the data. That was seen in simulation, not proved.

  From release 1.6 the APB side starts a request only while it sees the
  core idle, and a register write waits at most eight cycles in the merge,
  so the first access after ``presetn`` may wait a few cycles and then
  returns its own data.

``presetn`` in the access cycle of a back-to-back write, and ``APB_STATUS`` after ``presetn`` (release 2.1 and earlier)
  A transfer to a core target that follows an answer with no idle cycle
  waits one or two ``pclk`` cycles for the last acknowledge to fall. Up to
  release 2.1 it took its address, data and direction from the bus at the
  edge that raised its request. If ``presetn`` fell in its first access
  cycle and the master dropped ``apb_psel``, the core performed the idle bus
  in its place: an SRAM word's upper half took the idle bus's data with the
  held lower half, or a core register took the idle bus's value, and the
  write itself was lost. At 7.5 ns the reset could also reach the APB side
  before the request rose, and the write was lost alone. A read of
  ``APB_STATUS`` set up at the second or third ``pclk`` edge after
  ``presetn`` rose returned 1 with the core running; a read set up later, or
  a second read, returns the core's state.

  From release 2.2 the waiting transfer is copied at the edge that samples
  its setup cycle, ``presetn`` passes a third synchronizer stage so that the
  request rises before the reset arrives, and ``APB_STATUS`` waits for the
  APB side's synchronizer of the core reset.

Not covered
-----------

- The chip-level supply join at the block's west and east edges has not
  been tried.
- No timing was run with the block in a chip context: the budgets above are
  the block's assumptions, not measured chip paths.
- The halo recommendation is not tested by any check of ours.
