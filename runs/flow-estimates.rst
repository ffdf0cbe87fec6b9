Wire estimates with the kit's via resistance
=============================================

The flow prices wires in two ways before sign-off sees them: estimates
(placement, clock tree and global route) from the values in
flow/lib/kit.tcl, and after routing its own extraction with the kit's
rules. Up to release 2.1 both took 2 ohm a via, where the kit's technology
LEF gives 20 ohm for Via1 to Via4. In the derivative the worst path at 6.4
ns crosses one 1.5 mm net, which sign-off extracted at 2,883 ohm and the
flow at 992 ohm (runs/derivative-512.rst, section Via resistance).

Cause
-----

Sign-off extracts each corner with the kit's rules after setting every
cut layer's resistance from the LEF in the database. The router's
extraction also takes each cut's resistance from the database, but there
it found the platform's setRC.tcl values, which the placement stage
sources and the database keeps through every later stage. The ``-via``
values of ``set_extracted_rc`` reach only the estimates of each scene, and
those were 2 ohm as well.

We extracted release 2.1's routed tile and derivative once more in the
router, from their ECO databases, with the cut layers at 2 and at 20 ohm,
and summed resistance and capacitance over every net of each SPEF against
sign-off's (slow corner):

==========================  ===========  ===========  ===========
release 2.1, resistance     2 ohm vias   20 ohm vias  capacitance
against sign-off's
==========================  ===========  ===========  ===========
tile, all nets              0.201        0.994        1.032
tile, nets over 200 ohm     0.230        0.994        1.019
derivative, all nets        0.285        0.994        1.018
derivative, over 200 ohm    0.315        0.994        1.014
==========================  ===========  ===========  ===========

In the tile four fifths of the extracted resistance is in the vias. With
the cuts at 20 ohm, the flow's worst setup slack on the same routed
databases went from +0.345 to +0.335 ns in the tile and from +0.285 to
−0.045 ns in the derivative (6.4 ns, slow corner), where sign-off has
+0.570 and +0.152 ns.

Values
------

=============================  ======================  ======================  =========================================
value (flow/lib/kit.tcl)       release 2.1             now                     rests on
=============================  ======================  ======================  =========================================
Via1 to Via4                   2 ohm                   20 ohm                  the kit's sg13g2_tech.lef, read at run time
TopVia1, TopVia2               0.4, 0.22 ohm           4.0, 2.2 ohm            the same
Metal1 resistance              0.69 ohm/um             (same)                  the rules' RESOVER at minimum width
Metal2 to Metal5 resistance    0.44 ohm/um             (same)                  the same
layer capacitance              0.122 to 0.207 fF/um    (same)                  fitted to the extraction (runs/correlation.rst)
tile estimate, signal          0.81 ohm/um, 0.168 fF   1.23 ohm/um, 0.168 fF   sign-off's SPEF, nets of 200 um and more
tile estimate, clock           0.83 ohm/um, 0.131 fF   (same)                  see below
top estimate, signal           0.62 ohm/um, 0.186 fF   1.30 ohm/um, 0.186 fF   sign-off's SPEF, nets of 200 um and more
top estimate, clock            0.79 ohm/um, 0.150 fF   (same)                  see below
=============================  ======================  ======================  =========================================

``kit_via_resistance`` reads the cut layers' ``RESISTANCE`` from the kit's
LEF and stops the stage if one of the six vias has none; with Via2's line
commented out in a copy of the LEF it stopped with "gives no resistance
for Via2". ``set_cut_resistance`` writes the values into the database
right before every extraction, as sign-off does, and ``set_extracted_rc``
gives them to the estimates of every scene. The placement stage still
sources the platform's setRC.tcl. Its estimates time placement repair
with the platform's 2.07 ohm/um, which over-prices long nets, and it was
left alone so that the placements stay comparable with release 2.1.

The placement estimate has no layers and charges a via stack at every pin
with the via values in force, so the per-um value carries only the wire.
We fitted it on release 2.1's three routed levels: each net estimated from
the placement (``estimate_parasitics -placement -spef_file``) against
sign-off's SPEF of the same layout, summed over the nets whose estimated
length is 200 um or more, where the wire counts in a path's delay.

===================================  ===========  ===========  ===========
extracted over estimated resistance  tile         base top     derivative
===================================  ===========  ===========  ===========
release values, 2 ohm vias           1.811        2.232        2.286
release values, 20 ohm vias          1.386        1.818        1.876
now, 20 ohm vias                     1.002        0.972        0.999
now, nets under 50 um                1.426        1.316        1.339
now, clock nets of 200 um and more   1.562        1.691        1.715
===================================  ===========  ===========  ===========

Short nets stay under-estimated, by their vias, but their wire delay is a
few picoseconds. The long clock nets came out at the same ratio with the
clock value raised from 0.83 to 1.80 ohm/um, so the estimate does not
price them by that value, and it stays as it was. Capacitance was left
alone: signal nets extract at 0.95 (tile) and 1.01 to 1.02 (tops) of the
estimate, clock nets at 0.75 to 0.84, on the safe side.

A first fit of the estimates, made with the platform's vias in force
(1.47 and 1.80 ohm/um in the tile, 1.40 and 1.79 at the tops), came out
13% over in the tile once the estimate charged 20 ohm vias. The tile built
on it reached +0.470 ns at the route stage with +0.049 ns of hold and was
not judged by sign-off.

Tile
----

The tile was rebuilt at commit e1556a4 from the synthesized netlist of
release 2.1 (the same file), on its frozen outline and pins, with ``make
final-dds_tile THREADS=4``, and judged with ``signoff run
signoff/dds_tile_156.toml --only slack,electrical --out
build/signoff/tile-vias-156 -j 4`` and the same for ``dds_tile.toml`` into
``tile-vias-133``, side by side, then ``--only power`` into
``tile-vias-156-power`` and ``tile-vias-133-power``. Setup and hold in ns
at the slow and fast corner, 6.4 ns grade; the 7.5 ns route figure comes
from ``make stage-paths-dds_tile PATHS_STAGE=route PATHS_PERIOD=7.5``.

=============  ===========  ===========  ======  ========  ==============================
stage          release 2.1  now          hold    overflow  notes
=============  ===========  ===========  ======  ========  ==============================
placement      +0.543       +0.543               0         same placement, 59.5%
clock tree     +0.337       +0.557       +0.078            61.7%
route          +0.345       +0.598       +0.058  0         61.9%, 0 router violations,
                                                           0 antennas; 7.5 ns +1.665
ECO, final     +0.345       +0.598       +0.058            no round needed
sign-off 6.4   +0.570       +0.835       +0.074            goal +0.100, hold goal +0.040
sign-off 7.5   +1.637       +1.902       +0.074            goal +0.300
power          11.38, 9.84  11.38, 9.84                    mW at 6.4 and 7.5 ns; goals
                                                           12.07 and 10.30 mW
=============  ===========  ===========  ======  ========  ==============================

TNS is zero at every stage. The electrical checks passed (19 items at each
grade). Hold at sign-off is at the fast corner, 15 ps below release 2.1's.
Cell area after routing is 283,106 um2 against 281,673 um2. The tile's
LEF differs from release 2.1's only in the antenna figures of its pins,
and ``make compare-lef COMPARE_LEVELS=dds_tile
LEF_REFERENCE=/var/cache/bicske-release21/handoff`` passed with 312 pins
and no difference.

The worst path is the same in the flow and at sign-off at both grades,
``position[1]`` to ``u_update.status[1]``, and the flow reads it 0.237 ns
below sign-off at both grades (0.225 ns in release 2.1). We split the gap
at 6.4 ns on the rebuilt layout by timing the ECO database again with one
part of sign-off's set-up at a time:

==========================================================  ========  ======
session                                                     setup     step
==========================================================  ========  ======
route stage: the flow's scenes, its own extraction          +0.598
the same scenes with sign-off's SPEF                        +0.645    +0.047
one corner, constraints read after the SPEF, kit Liberty    +0.662    +0.017
the same with sign-off's Liberty                            +0.835    +0.173
==========================================================  ========  ======

- Extraction: the router's extraction gives the same resistance as
  sign-off's (0.995 of it) but 3.3% more capacitance, 7% on nets under 50
  um, from the same rules and cut values; it keeps about 1.7 times as many
  coupling capacitors. Not traced further.
- Port budgets: ``at_mean_arrival`` picks its reference register when the
  constraints are read, which the flow's scenes do on estimated wires, so
  the input's budget counts from 1.116 ns instead of 1.082 ns.
- Liberty: the flow reads the kit's cell library (revision 0.1.4) and
  sign-off the platform's copy (revision 0.1.3). Their tables agree to the
  fourth digit, but 0.1.4 gives pin capacitance as a range whose top, which
  a setup path takes, lies 5 to 10% over 0.1.3's single value. This is
  most of the gap on every level, on the safe side.

Derivative and base top
-----------------------

Both tops were rebuilt at e1556a4 on the rebuilt tile's views, from the
synthesized netlists of release 2.1 (the same files; the self-test RTL is
not merged), with ``make final-bicske_dds_512 THREADS=8`` and ``make
final-bicske_dds THREADS=8``, and judged with ``--only slack,electrical``
into ``build/signoff/d512-vias-156``, ``d512-vias-133``,
``base-vias-156`` and ``base-vias-133``. "groute" is the clock stage
globally routed before the route stage's repair (``make stage-paths-LEVEL
PATHS_STAGE=groute``), and "repaired" the same after a copy of the route
stage's repair on global routes, run outside the tree.

=============  ==================  ==================  ==================  ==================
stage (6.4)    derivative, 2.1     derivative, now     base, 2.1           base, now
=============  ==================  ==================  ==================  ==================
placement      +0.206              +0.159              +0.282              +0.290
clock tree     +0.464              +0.281              +0.416              +0.247
groute         −0.207              −1.058                                  −0.367
repaired                           −0.381
route, ECO     +0.285, no round    +0.145, no round    +0.337, no round    +0.171, no round
route at 7.5   +1.100              +1.017                                  +1.007
sign-off 6.4   +0.152              +0.346              +0.359              +0.291
sign-off 7.5   +1.216              +1.071              +1.058              +1.088
hold           +0.089              +0.074              +0.078              +0.086
cell area      434,620 um2         437,394 um2         417,646 um2         430,710 um2
=============  ==================  ==================  ==================  ==================

No stage had routing overflow, the router left no violation and no
antenna, and the electrical checks passed at both grades. The derivative's
global route had 13,847 gcell edges over the adjusted capacity (13,110 in
release 2.1). Both tops meet the goals of +0.100 and +0.300 ns of setup
and +0.040 ns of hold.

The derivative's worst path at 6.4 ns is still the merge into the chain
head, now ``u_player2.regular_valid`` to ``chain_head[75]`` at +0.346 ns;
at 7.5 ns it is ``link_data[94]`` into its register (+1.071 ns). The base
top lost 68 ps at 6.4 ns on the SRAM read of ``u_sram1`` (+0.291 ns, in
release 2.1 ``u_sram2`` at +0.359 ns): the new tree clocks that SRAM 36 ps
after its read data registers, where release 2.1 clocked ``u_sram2`` 64 ps
before its own. The wire on the path is one buffer, as before. It gained
30 ps at 7.5 ns and 8 ps of hold.

The flow's route stage reads 0.201 ns below sign-off in the derivative
(0.054 ns at 7.5 ns) and 0.120 ns in the base top (0.081 ns at 7.5 ns);
in release 2.1 the derivative read 0.133 ns above sign-off and the base
0.022 ns below. Split as for the tile, on the derivative's worst path at
6.4 ns: +0.145 ns in the route stage, +0.186 ns with sign-off's SPEF
(extraction, 0.041 ns), +0.186 ns in one corner with the constraints read
after the SPEF (no port on the path), +0.345 ns with sign-off's Liberty
(0.159 ns). At 7.5 ns the worst paths start at ports, whose cells see less
of the Liberty difference.

Chain head paths
----------------

We read the derivative's placement and clock stage: the paths at placement
and global route, the congestion report and a picture of the placed
layout with each player's registers, the chain merge and the chain head's
fan-in logic coloured (drawn outside the tree).

- Each player's registers spread over the whole row channel, from x = 100
  to 2,100 um, whichever side its SRAM is on, because they also serve the
  chain head beside tile 0, the register file and the time base.
- The chain head's fan-in logic (2,383 cells, 22,100 um2) lies at both
  ends: about 450 cells west of x = 250 um by the chain head, and 780 east
  of x = 1,750 um by the register file, which the APB pins hold at the east
  end. The merge's arbitration stands there.
- The worst merge path runs from ``u_player2.regular_valid`` at x = 1,615
  um east to the arbitration at x = 2,020 um, back west through repeaters
  to the bit's selection at x = 848 um, and from there one sg13g2_buf_2
  drives the last 1.15 mm to ``chain_head[75]`` (0.274 pF, 0.88 ns).

Release 2.1's worst path, ``u_player3.regular_valid`` to
``chain_head[119]``, timed on both layouts with sign-off's SPEF and
Liberty (the same session gives sign-off's worst slack within 2 ps),
went from +0.150 to +0.450 ns. The long net on it did not get better: an
sg13g2_inv_4 drives 0.457 pF to four loads, and the gate at its far end
takes 1.39 ns, against release 2.1's sg13g2_buf_4 with 0.437 pF, six loads
and 0.98 ns at the far gate. The path gained in the logic ahead of the net,
which now reaches its driver at 4.93 ns instead of 6.00 ns. The repair
does not take up the net, because the path meets with more than its margin
in the flow's timing (+0.217 ns at the route stage). The net is therefore
not fixed at its cause; the corrected estimates give the derivative its
margin (+0.246 ns over the goal) through the repair of the rest of the
path.

Tried and dropped
-----------------

Each in a build folder of its own, from the netlist and floorplan of this
build, changing only the top's scripts:

- The chain head's fan-in logic (1,605 cells at placement) held at the
  west end of the south band, x = 60 to 579 um between the lower SRAM row
  and the tile row: routing overflow 60,931 at placement and 45,300 after
  the clock tree, +0.128 ns after it. Not routed.
- Each player's registers held on its SRAM's half of the band: global
  placement stopped, because a region keeps every other cell out, and a
  player's gates, which lost their names in synthesis, cannot join its
  registers' region.
- Longest unbuffered wire of 600 um in the placement and clock stages'
  repair: −0.880 ns after the repair on global routes (−0.381 without),
  15,863 gcell edges over capacity. Not routed.
- Longest unbuffered wire of 1,200 um: −0.320 ns after the repair on global
  routes, TNS −1.97 against −4.26 ns; routed it ended at −0.023 ns with
  +0.012 ns of hold, the ECO stage took it to −0.008 ns and added 6,900
  um2, and sign-off gave +0.208 and +0.921 ns with +0.124 ns of hold
  (``d512-wire-156``, ``d512-wire-133``), the worst path a player's own
  ``first_slot`` into a clock gate. The scripts went back, and the
  derivative was built again with the same stage figures as above.

Open
----

- The crossing net from the arbitration to the chain head side is one
  weak driver on about 1.5 mm, as in release 2.1. Holding the arbitration
  and the register file's side of the merge near the middle of the band,
  without the selection of all 130 bits, was not tried.
- The base top's 68 ps at 6.4 ns come from the tree's skew at ``u_sram1``,
  not from the wires, and were not recovered.
- The flow reads 0.12 to 0.24 ns below sign-off at 6.4 ns at every level,
  nearly all from the Liberty revision. Reading sign-off's copy of the
  cell library in the flow was not tried.

Not run
-------

No full sign-off and none of the project's own checks ran on these
layouts: antennas, DRC, LVS, power of the tops, clocks, the flat timing
check and the hand-off were not judged. The tops' LEF files were not
written or compared. The tile's power ran (``--only power``), the tops'
did not.
