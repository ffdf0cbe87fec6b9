Layout of the 512-segment derivative
====================================

``bicske_dds_512`` is built by the base top's scripts in flow/bicske_dds/:
``FLOW_SCRIPTS_bicske_dds_512`` in flow/flow.mk points the level at them,
and the scripts take the SRAM master from the level's netlist, the macro
sizes from its LEF and every other object by query. The tile is not built
again, and its views and GDS come from the tile's own build. One layout is
built at 6.4 ns and judged at both grades.

The layout of this record is that of commit bbc8e68 (the RTL of 614a205),
built with ``make final-bicske_dds_512 THREADS=8`` and judged with ``signoff
run signoff/bicske_dds_512_156.toml --only slack,electrical --out
build/signoff/try-01-156 -j 4`` and the same for
``signoff/bicske_dds_512.toml`` into ``build/signoff/try-01-133``, side by
side. The derivative's design descriptions were not yet in the tree, so
synthesis was given their file list on the command line
(``bicske_dds_512_SYNTH_RTL``: rtl/common, rtl/tile, rtl/top and
rtl/derivative, ``bicske_dds_512_INCLUDES``: rtl/top), and sign-off ran in
a copy of the tree that held those descriptions. At commit f2fb668, with the
descriptions and the RTL of 5d05c98 merged, the same make command found
every stage up to date (the synthesized netlist is the same file), and the
two sign-off runs gave the same figures (``build/signoff/try-02-156`` and
``try-02-133``, run from the tree itself).

Outline
-------

The base top keeps release 2.0's die, which its frozen pins hold. The
derivative keeps only the width (2,207.52 um, the tile row with its
strips) and goes through the derivation that the floorplan stage already
had: the row channel between the SRAM rows takes the top's cells at the
placement density, less what the strips beside the SRAM block hold over the
whole south band. The taller SRAM rows make those strips 145.12 um taller,
so they hold 67,800 um2 more and the row channel shrinks. The stage logs::

    Chain head 8537 um2 over 168.36 um, west strip 109.44 um
    Cells 330312 um2, 671633 um2 needed at placement; 175 tile pins over the SRAM block on 3.21 tracks/um
    Side strips 467.20 um wide over 455.76 um take 212931 um2, the row channel the rest
    South band 682.56 um: bottom gap 5.04, SRAMs 2 x 191.34, row channel 226.80, band gap 68.04
    Core 2126.88 x 1655.64 um, die 2207.52 x 1738.80 um, 3838436 um2
    Die area goal 3900000 um2, 61564 um2 to spare

=====================  ==================  ==================  ==================================
size (um)              ``bicske_dds``      ``bicske_dds_512``  why
=====================  ==================  ==================  ==================================
SRAM                   784.48 × 118.78     784.48 × 191.34     the level's macro, from its LEF
row channel            249.48 (253.26      226.80              (671,633 − 212,931 + 16,628) um2
                       derived, frozen                         over 2,116.80 um, up to whole rows
                       one row lower)
band gap, bottom gap   68.04, 5.04         68.04, 5.04         unchanged
south band             560.12              682.56
core                   2,126.88 ×          2,126.88 ×          the south band and the tile,
                       1,534.68            1,655.64            up to whole rows
die                    2,207.52 ×          2,207.52 ×          3,838,436 um2, 61,564 um2 under
                       1,617.84            1,738.80            the goal of 3,900,000 um2
=====================  ==================  ==================  ==================================

The die is 120.96 um taller than the base's, against 145.12 um with the
base's row channel (the specification's 2,207.52 × 1,762.96 um). The
floorplan stage stops where a derived die is over its goal
(``die_area_goals`` in flow/bicske_dds/setup.tcl); with the goal set to
3,800,000 um2 in a copy of the scripts it stopped with "the derived die is
over its goal of 3800000 um2".

.. image:: ../doc/images/bicske_dds_512_floorplan.png
   :width: 700
   :alt: The derivative's floorplan: units of the top coloured, routed at 6.4 ns

Pins
----

All 359 signal pins are placed from the base's frozen table
(flow/bicske_dds/frozen_pins.tcl), so names, edges, order, layers, sizes
and offsets from the south-west corner are the base's: a comparison of the
two final DEFs found no signal pin that differs. The supply pins are the
TopMetal2 straps and ring sides. The base's 23 straps of each net keep
their heights, one more pair follows at 1,639.18 and 1,647.18 um, and the
north ring side moves from 1,586.26 / 1,601.26 um to 1,707.22 / 1,722.22
um (VSS / VDD). An abstract written from this layout by flow/handoff.tcl
(outside the tree, with the scripts' folder given as for the stages), with
its macro renamed to ``bicske_dds``, was compared by
scripts/compare_lef.py with release 2.0's hand-off LEF: it lists the size
(2,207.52 × 1,617.84 um became 2,207.52 × 1,738.80 um) and the shapes of
``VDD`` and ``VSS``, and no signal pin.

Two-cycle read
--------------

constraints/bicske_dds.sdc finds the cells whose master is
RM_IHPSG13_1P_512x64_c2_bm_bist and sets a two-cycle setup and a hold at
the usual edge on the paths from them through their outputs. On the base
top the query finds nothing, and sign-off's ``sdc``, ``constrained`` and
``exceptions`` checks on the base give the same 17 exceptions and 1,886
excepted endpoints as the release 2.0 run (``build/signoff/base-sdc-01``).
On the derivative they pass with 19 exceptions
(``build/signoff/try-01-156-sdc``), and note that the two multicycle lines
need the project's proof. On the routed layout the read paths have 5.340 ns
of setup at the slow corner (−1.06 ns as a one-cycle path) and 2.062 ns of
hold at the fast corner. The shift mode keeps the one-cycle read, which its
40 ns clocks leave over 33 ns.

The proof behind the exception is ``make formal-two-cycle-read``
(formal/two_cycle_read.*). Its harness holds one player (channel 0), its
SRAM wrapper ``sram_wrapper_512`` and the register file's core side
``core_regs`` (window 0 real, windows 1 to 3 free), with link words, time,
merge grants, APB requests and held values free and the core reset free in
every cycle. The macro is a model whose output is a free word in the cycle
after a read and the stored word after that; one watched address, free and
fixed, tracks its contents. k-induction (depth 8, closing at 3) proves for
all time that no access of any kind reaches the macro in the cycle after a
read, that the read data register's gate opens only, and always, two edges
after a read and that the register holds between loads, that the player's
return and the register file's capture each take the word their read
returned, and that an APB access waits at most two cycles. A second task,
``bound``, proves with link messages seven cycles apart that the running
ramp's next read is issued within three cycles of the merge's grant or six
of the send, whichever is later (design review, row Y1); a third, ``reach``,
reaches each of six covers. In the release run the three tasks took 1.8,
2.5 and 5.8 s. Seven faults each make it fail: a register loaded at the
first edge, a player read into the gap after an APB read, an APB read
captured one cycle early, an APB access granted in a gap, a cancelled
read's gap closed, a command read ahead of the running ramp's, and an
induction two cycles deep, which ends undecided and counts as a failure.
The proof covers player 0; the other three are instances of the same units
and differ only in the message-mask bit that they decode. ``make
bench-512`` checks the same rule at the pins of all four macros in every
run of the derivative's bench, and shows a random word on a macro's output
in the cycle after a read, so that a register loaded one edge early takes
a wrong word.

Stages
------

Worst setup slack at the slow corner and worst hold (fast corner, from the
clock stage on) in ns, from ``make stage-paths-bicske_dds_512
PATHS_STAGE=place|cts|groute|route|eco PATHS_SLACK=0.8``, the 7.5 ns
column with ``PATHS_PERIOD=7.5``. The global route is the clock stage
routed as the route stage starts, before its repair and without the tile
input diodes. Route and ECO stages are timed on the flow's extracted wires.

==============  ==========  ==========  ========  =========================================
stage           6.4 ns      7.5 ns      hold      notes
==============  ==========  ==========  ========  =========================================
placement       +0.206      +1.273                ideal clocks, 40.0% utilization
clock tree      +0.464      +1.242      +0.078
global route    −0.207      +0.933      +0.047    before repair, no overflow
route           +0.285      +1.100      +0.071    42.4%, 0 router violations, 0 antennas
ECO, final      +0.285      +1.100      +0.071    no round needed (hold above 0.050)
sign-off        +0.152      +1.216      +0.089    ``try-01-156``, ``try-01-133``
==============  ==========  ==========  ========  =========================================

Sign-off by corner and mode (the hold items are the same at both grades):

=====================  =================  =================  ==========
scene                  setup at 6.4 ns    setup at 7.5 ns    hold
=====================  =================  =================  ==========
func, slow             +0.152             +1.216             +0.268
func, typical          +1.334             +1.681             +0.156
func, fast             +1.583             +1.930             +0.089
shift, slow            +12.381            +12.381            +0.268
shift, typical         +14.787            +14.787            +0.156
shift, fast            +16.182            +16.182            +0.089
=====================  =================  =================  ==========

The electrical check passed under both configurations (19 items each). The
goals are +0.100 and +0.300 ns of setup and +0.040 ns of hold.

Routed worst paths
------------------

At 6.4 ns the worst path at sign-off is the merge into the chain head:
``u_player3.regular_valid`` to ``u_chain_merge.chain_head[119]`` (+0.152
ns), followed by four more chain head bits up to +0.350 ns. The path
crosses the die from the east end of the row channel to the chain head
beside tile 0 and goes through one net of 0.37 pF (``rebuffer15033``, an
sg13g2_buf_4 with six loads, 1.5 mm from them). The flow times it at
+0.285 ns. From the driver to the farthest load the flow's extraction
gives 992 ohm and sign-off's 2,883 ohm, so the gate behind the net takes
0.98 ns at sign-off and 0.51 ns with its wire in the flow (section Via
resistance). At 7.5 ns the worst path is the link input
``link_data[63]`` into its pin register (+1.216 ns).

Classes at the ECO stage (6.4 ns, flow's extraction):

==========================  =========  ========  ==============================================
class                       endpoints  worst     worst path
                            ≤ 0.8 ns
==========================  =========  ========  ==============================================
merge into the chain head   101        +0.285    ``u_player2.regular_valid`` to ``chain_head[119]``
player scheduling           306        +0.354    ``u_player0.first_slot`` to its run send gate
chain head fan-out          63         +0.450    ``chain_head[65]`` to ``u_player0.first_slot``
other                       8          +0.633    ``u_dac_out.dac_data[47]`` to its port
==========================  =========  ========  ==============================================

The SRAM read data class of the base (+0.359 ns at sign-off in release 2.0)
is gone with the two-cycle read.

Clock tree
----------

From the final stage's report (``reports/final.blocks.rpt``, slow and
fast), the same report made on the final database with the typical
libraries and SPEF, and sign-off's ``clocks`` check (``try-01-156-sdc``):

===========================================  ========  =======  =======  =======
figure (ns)                                  goal      slow     typical  fast
===========================================  ========  =======  =======  =======
insertion from the ``clk`` port              ≤ 4.6     1.994    1.232    0.824
spread of the four tile clock pins           ≤ 0.10    0.002    0.002    0.002
top registers against the tile flops         ≤ 0.4     0.062    0.041    0.001
skew across the block, tile flops included   ≤ 0.8     0.390    0.247    0.192
===========================================  ========  =======  =======  =======

Sign-off's clock check passed: slowest clock edge at a register pin
67.9 ps at the typical corner (limit 150 ps), port registers within
0.110 ns of the mean. The four read data clock gates stand with their 64
registers each, 10 to 23 um from their centre, and their registers see
the clock 0.79 to 0.85 ns after the gate.

Power grid, power and congestion
--------------------------------

The grid is the base's. The Metal5 stripes of the SRAM grid cover each
macro over its whole height, and sign-off's ``grid`` and ``macros`` checks
passed (``build/signoff/try-01-156-grid``). On the workload of the
derivative's bench at 6.4 ns, sign-off's ``power`` and ``ir`` checks
(``build/signoff/try-02-156-ir``) give 54.77 mW, of which 45.64 mW are the
tiles and SRAMs, and a static drop of 0.080% on ``VDD`` and 0.124% on
``VSS`` (1.49 mV, beside the chain head at 135, 722 um), within the top's
1.0% share. The top's own power on that workload (total less tiles and
SRAMs) is 9.13 mW at 6.4 ns and 7.88 mW at 7.5 ns (``--only power`` into
``build/signoff/try-02-133-power``), against goals of 12.14 and 10.28 mW.

Global routing had no overflow, but 13,110 gcell edges went over the
adjusted capacity against 7,444 in the base, most along the read data
strips where the row channel meets the column channel (x 1,008 to
1,066 um). Detailed routing took 48 s against
about 20 s in the base and ended with no violation.

Run times on 8 threads: synthesis 6 s, floorplan 1 s, placement 14 s,
clock stage 32 s, route 97 s, ECO 7 s, final 7 s, 2 minutes 54 seconds
with the GDS. Each sign-off run took about 2 minutes.

Via resistance
--------------

The gap between the flow and sign-off on the chain head paths lies in the
vias, as far as we can tell from the figures. From the driver of
``rebuffer15033`` to its farthest load, sign-off's SPEF gives 2,883 ohm
and the flow's extraction 992 ohm, about 1.6 and 0.57 ohm/um over some
1.75 mm of wire. Sign-off takes via resistance as its IR check does, from
the kit's LEF, where Via1 to Via4 have 20 ohm each, and the flow's
estimates take 2 ohm (flow/lib/kit.tcl). We built the derivative once more, outside the
tree, with the kit's via resistances in the estimates. Placement was the
same, the route stage ended at +0.063 ns on the flow's extraction, and
sign-off's setup at 6.4 ns fell to +0.112 ns on another chain head path
(``chain_head[77]`` to ``u_player3.run_send_time[61]``), with hold
+0.072 ns. The repair moved the worst path rather than the class, so the
estimates were left as they are.

Stand-in
--------

Before the derivative's RTL was in, the flow ran on a stand-in: release
2.0's netlist of the base top with the 512x64 master and address bit 8 tied
low, built in the build folder only. It gave a die of 2,207.52 × 1,735.02 um
and, at sign-off at 6.4 ns, +0.189 ns of setup and +0.045 ns of hold
(``scan_in[0]`` into ``u_dac_out.dac_data[4]`` at the fast corner). No
setting was changed between the stand-in and the real netlist.

Not run here
------------

This record's runs are the flow's and the sign-off runs named above. The
derivative's full sign-off, its own checks (antennas, DRC, LVS, flat timing,
scan, TopMetal2 spacing, the IR split, LEF comparison and hand-off) and
every function check ran afterwards in its record run and in the release
run (runs/release-2.1.rst). The stand-in's static drop was not measured.
