Top outline of release 1.4
==========================

Release 1.4 places the top's pins by query again and derives its outline
from the logic. These runs were made on the RTL of the tree before the
gated RTL was merged, on the release 1.2 tile (504.96 by 1,005.48 um) built
in the same folder, with ``make final-bicske_dds THREADS=4`` and sign-off
subsets. The figures are therefore those of the ungated top and will move
when the gated RTL and the tile's new outline arrive.

Outline
-------

The floorplan stage now sizes the south band from the netlist and the two
LEF files. The row channel between the SRAM rows gets the height at which
the top's own cells, at the placement density, fit into the channel and the
strips west and east of the SRAM block. The cell area counts every flop as
its scan twin and adds the growth up to the placed stage, which the first
placement of this outline measured at 18% (357,190 um2 in the scan netlist,
422,037 um2 placed). The band gap above the SRAM block gets one free track
for each tile pin that lies over the block, because those wires must run
west or east above it, on the share of Metal3 and Metal5 that the routing
adjustments leave free (3.21 tracks per um). The log of the floorplan
stage gives the derivation::

    Cells 357190 um2, 702474 um2 needed at placement; 151 tile pins over the SRAM block on 3.21 tracks/um
    South band 536.18 um: bottom gap 22.68, SRAMs 2 x 118.78, row channel 215.46, band gap 60.48
    Core 2340.00 x 1542.24 um, die 2420.64 x 1625.40 um, 3934508 um2

The die is 3,934,508 um2 against 3,998,560 um2 in release 1.3 and the goal
of 3,800,000 um2. The width still carries the west strip (199.68 um) and
east strip (60 um) of release 1.3, and the bottom gap (22.68 um).

We also tried deriving those three from what they hold: the west strip
from the chain head's area at the placement density over its 168 um of
height (110.88 um), the east strip and the bottom gap as the halos. That
gave a die of 2,278.08 by 1,651.86 um (3,763,069 um2), but global routing
after the clock tree overflowed (GRT-0116), horizontally at the west and
east ends of the row channel beside the SRAM edges (usage 43 of 24 tracks
at x = 310 and 1,094 um). That trial was not kept. Its diff is not
committed.

Pins and pin registers
----------------------

Pins are placed as in release 1.1, by query from the data flow, and the
frozen pins and die of ``frozen_pins.tcl`` bind only with ``pin_placement``
set to ``frozen``. The first layout missed nothing but came within
0.31 ns of the link port budget: the link receiver's pin registers had
moved to their loads, up to 1.8 mm east of the pins::

    setup/func/slow_1p08V_125C 0.30965 ns, link_data[41] to u_link_rx.pin_data[41]$_DFF_PP0_/D

The link pins now stay below the chain head, and the pin registers are held
in a strip along them, 30.24 um deep. The worst setup path moved to a
player.

Clock tree and gates
--------------------

The only gate at the top in this RTL is the held APB registers' gate on
``pclk``. It is moved to the centre of its registers after global
placement, and the clock stage reports it (reports/cts.gates.rpt)::

    gate                            sinks   off um  span um gate ns mean ns last ns   enable
    u_apb_regs.u_held_gate.u_cell      47     47.3    503.1   0.160   0.826   0.828    8.306

Its 47 registers spread over 503 um, so the gate's clock pin is 0.67 ns
ahead of them at the slow corner, which the enable path at 20 ns easily
absorbs. The ``clk`` gates of the gated RTL are not yet in the tree.

Antennas
--------

Sign-off's antenna check found two faults that the router's own check did
not, on long scan nets into ``u_tile0/scan_in[0]`` (ratio 218) and
``u_tile1/scan_in[0]`` (ratio 262). The route stage now puts a diode beside
every tile input whose driver is over 100 um away (85 pins), and the check
passes.

Results
-------

"Before" is the first layout with the derived south band, the spare mix
and the gate placement (commit d7a1de0), "after" the layout of commit
6be5e19.
Sign-off figures are from ``signoff run signoff/bicske_dds.toml --only``
subsets, the rest from the flow and ``make check-clocks``.

=========================================  ================  ================
figure                                     before            after
=========================================  ================  ================
die (um2)                                  3,934,508         3,934,508
setup slack, sign-off (ns)                 +0.310            +0.343
hold slack, sign-off (ns)                  +0.043            +0.052
antenna faults, sign-off                   2                 0
cell area, routed (um2)                    431,230           433,547
insertion, slow (ns)                       1.947 (flow)      1.819
tile clock pin spread, slow (ns)           0.093 (flow)      0.041
top registers against tile flops (ns)      0.185 (flow)      0.191
skew across the block, slow (ns)           0.411 (flow)      0.296
power, top's own, final (mW)                                 27.14
=========================================  ================  ================

The power is sign-off's ``power_mw`` less ``macro_power_mw`` (27.239 less
0.095 mW) from ``--only layout`` on the layout of commit efea089, which
carries the same placement and tree. Its notes say that the tile's power
counts only as far as its Liberty view states it, and that glitch power is
left out. No power was measured at placement.

On the layout of commit 6be5e19, ``--only antenna,slack,electrical``
passed. Earlier, on commit efea089, ``--only timing`` (electrical,
parasitics, slack, corners, constrained, clocks, sdc, exceptions) passed,
and ``--only layout`` passed everything but the two antenna faults
(placement, grid, routing, macros, power, ir at 0.083%). The own checks
check-floorplan-bicske_dds, check-clocks, check-flat-timing (within
0.005 ns), check-tm2-spacing and check-scan-shift-bicske_dds passed on
commit 6be5e19.

Not run: DRC and LVS, the whole timing and layout groups on the last
layout, the timed scan shift, and everything on the gated RTL and the new
tile.
