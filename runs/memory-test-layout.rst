Layout of both tops with the memory self-test
=============================================

Both tops now carry ``u_mbist``, which drives the BIST port group on the
bottom edge of each SRAM, and clock gates on the read data registers. We
built them on their released outlines and pins at 6.4 ns and judged each
layout at both grades. The same round moved the flow's timing onto the cell
Liberty that sign-off reads, which rebuilt the tile as well.

The layouts of this record come from the RTL of commit c0e4d43 and the
scripts of commit 18014f8 (one comment in flow/bicske_dds/setup.tcl was
reworded after the build). Synthesis is unchanged: 17,216 cells for
``bicske_dds`` and 17,537 for ``bicske_dds_512``. The merge of 6a5056d
afterwards brought size tables and proofs only, and synthesis found both
netlists up to date. Each level was built with
``make final-LEVEL THREADS=4``, the tile with ``make views-dds_tile``, and
each was judged with ``signoff run signoff/CONFIG.toml --only
slack,electrical --out build/signoff/NAME -j 2``. Stage figures at 7.5 ns
and at global route come from ``make stage-paths-LEVEL PATHS_STAGE=STAGE
PATHS_PERIOD=7.5``.

Liberty of the flow
-------------------

Each corner's ``sta.tcl`` in a sign-off run lists what sign-off reads
(``build/signoff/base-vias-156/timing/func/*/sta.tcl``):

- cells: the platform's ``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_CORNER.lib``, revision 0.1.3;
- SRAMs: a copy of the platform's SRAM Liberty in the run's ``liberty``
  folder, in which the ``max_capacitance`` of the read data pins reads
  0.064 instead of ``"6.4e-14"``. That copy equals the kit's own file byte
  for byte;
- the tile: the views in ``build/dds_tile/views``.

The flow read the kit's cell library, revision 0.1.4. flow/lib/kit.tcl now
takes the cells from the platform folder and the SRAMs from the kit. A
first try that took the SRAMs from the platform folder as well got
``sg13g2_buf_1`` buffers (``max_cap*``) between the read data pins and
their registers, because the timer reads the quoted limit as picofarads
and repair buffers every read data pin for it. Synthesis still maps on the kit's library. It needs no change,
because its netlist is the flow's input and the flow repairs on sign-off's
library from placement on.

Flow against sign-off, worst setup slack at the slow corner. "Before" is
the record of the flow's estimates (route or ECO stage, no ECO round), "now"
is the ECO stage, whose database is the final one:

==========================  ======================  ======================
level, grade                before: flow, sign-off  now: flow, sign-off
==========================  ======================  ======================
``dds_tile``, 6.4 ns        +0.598, +0.835 (0.237)  +0.396, +0.424 (0.028)
``dds_tile``, 7.5 ns        +1.665, +1.902 (0.237)  +1.463, +1.491 (0.028)
``bicske_dds``, 6.4 ns      +0.171, +0.291 (0.120)  +0.134, +0.171 (0.037)
``bicske_dds``, 7.5 ns      +1.007, +1.088 (0.081)  +0.977, +0.981 (0.004)
``bicske_dds_512``, 6.4 ns  +0.145, +0.346 (0.201)  +0.080, +0.132 (0.052)
``bicske_dds_512``, 7.5 ns  +1.017, +1.071 (0.054)  +1.043, +1.090 (0.047)
==========================  ======================  ======================

At 6.4 ns the worst paths are the same in the flow and at sign-off, but for
the derivative's first three, which lie within 16 ps of each other at sign-
off and trade places. The derivative's 52 ps at 6.4 ns lie on
``u_player2.regular_valid`` to ``chain_head[70]`` (+0.081 to +0.132 ns), a
path with no port. The earlier split put such a remainder in the router's
extraction, which gives 3% more capacitance than sign-off's. It was not
split again here.

The tile was rebuilt from its own netlist on its frozen outline and pins.
Its repair now stops once the faster library meets its margins, so it
keeps less slack than before: +0.424 and +1.491 ns at sign-off
(``tile-lib-156``, ``tile-lib-133``) against +0.835 and +1.902 ns, hold
+0.079 ns, cell area 280,813 um2 against 283,106 um2. The goals are
+0.100 and +0.300 ns. Its LEF is unchanged (below).

Outline and pins
----------------

The derivative's derived die grew with the self-test's cells. The floorplan
stage now keeps its release 2.1 height (``released_heights`` in
flow/bicske_dds/setup.tcl) as it keeps the base top's frozen die, and the
row channel gives way:

=====================  ==================  ==================
size (um)              ``bicske_dds``      ``bicske_dds_512``
=====================  ==================  ==================
cell area, synthesis   362,445 um2         368,309 um2
derived row channel    291.06              264.60
row channel            249.48              226.80
derived die height     1,659.42            1,776.60
die                    2,207.52 ×          2,207.52 ×
                       1,617.84            1,738.80
=====================  ==================  ==================

The derived derivative, 3,921,880 um2, was over its goal of 3,900,000 um2,
and the floorplan stage stopped on it before this change.

``make compare-lef COMPARE_LEVELS="dds_tile bicske_dds bicske_dds_512"
LEF_REFERENCE=/var/cache/bicske-release21/handoff``, on LEFs written from
the final databases, passed with 312, 361 and 361 pins and no difference.
``make compare-lef-bicske_dds_512`` lists 11 differences from the base
top's LEF (size, obstructions, ``VDD`` and ``VSS``) and no fault.

Self-test placement
-------------------

The sequencer's registers (address, element, background, step, phase, the
stage registers and the status flags) drive the BIST port group of all four
SRAMs, whose address and control pins lie at the middle of each SRAM. Left
to the placer they stood beside the register file at the east end. The
floorplan stage now holds them in a box at the middle of the row channel,
between the SRAM columns, sized at a density of 0.4:

=====================  ==================================  ==================================
                       ``bicske_dds``                      ``bicske_dds_512``
=====================  ==================================  ==================================
sequencer box          52 registers, (1,057.0 242.9) to    70 registers, (1,051.2 298.4) to
                       (1,150.6 337.4) um                  (1,156.3 404.3) um
lanes                  free, x 1,955 to 2,150 um           free, x 1,958 to 2,125 um
=====================  ==================================  ==================================

Repair buffers the data, mask, address and control nets of the port group
per SRAM, beside its pins. The lanes compare the read data registers'
words and hold the failing bits, which the register file reads, and the
read data nets already run to the register file for the window reads. We
first held each lane's registers in a strip right beyond its SRAM's read
data registers. That put 256 failing-bit nets across the row channel:

===========================================  ==================  ==================
route stage's global route                   ``bicske_dds``      ``bicske_dds_512``
===========================================  ==================  ==================
lanes beside their SRAMs: gcell edges over   16,145 by 43,474    20,610 by 58,054
adjusted capacity, tracks
first detailed route iteration               45,383 violations   51,172 violations
lanes free (final layouts)                   12,548 by 22,335    16,808 by 34,318
first detailed route iteration               13,041 violations   13,920 violations
end of detailed routing                      0 violations        0 violations
===========================================  ==================  ==================

The first builds were stopped in detailed routing and the strips dropped.
The final layouts had no overflow at any stage, and the router ended with
no violation and no antenna. For comparison, the derivative's global route
had 13,847 such edges in the previous round.

Stages
------

Worst setup slack at the slow corner and worst hold in ns, at 6.4 and 7.5 ns
(the layout is built at 6.4 ns). Global route is the clock stage routed as
the route stage starts, before its repair. Route and ECO are timed on the
flow's extracted wires.

==============  ====================  ====================  ====================  ====================
stage           ``bicske_dds`` 6.4    7.5                   ``bicske_dds_512``    7.5
                                                            6.4
==============  ====================  ====================  ====================  ====================
placement       +0.174, 43.2%         +1.241                +0.291, 42.6%         +1.358
clock tree      +0.415, hold +0.079   +1.314                +0.401, hold +0.077   +1.271
global route    −0.300                +0.113                −0.852                +0.257
route           +0.135, hold +0.049   +1.202                +0.021, hold +0.074   +1.088
ECO, final      +0.134, hold +0.103   +0.977                +0.080, hold +0.082   +1.043
sign-off        +0.171, hold +0.118   +0.981                +0.132, hold +0.095   +1.090
cell area       464,940 um2, 46.7%                          473,892 um2, 46.2%
==============  ====================  ====================  ====================  ====================

Sign-off runs ``base-final-156``, ``base-final-133``, ``d512-final-156`` and
``d512-final-133``: every slack and electrical item passed (48 and 19 at
each). Both tops meet the goals of +0.100 and +0.300 ns of setup and
+0.040 ns of hold at both grades. The base top's ECO stage ran one round
for hold (+0.049 ns after routing). The derivative's ran one round because
its setup (+0.021 ns) lay under the stage's new limit of +0.060 ns. Run
times on 4 threads were 3 minutes 9 seconds and 3 minutes 57 seconds from
floorplan to final.

Routed worst paths
------------------

Classes at the ECO stage, 6.4 ns (``make stage-paths-LEVEL
PATHS_STAGE=eco PATHS_SLACK=0.8``):

==================  =========================  =========  ========  ==================================================
level               class                      endpoints  worst     worst path
==================  =========================  =========  ========  ==================================================
``bicske_dds``      player scheduling          449        +0.134    ``u_player3.slot_stamp[1][4]`` to its slot stamp gate
``bicske_dds``      merge into the chain head  113        +0.136    ``u_player0.regular_valid`` to ``chain_head[36]``
``bicske_dds``      chain head fan-out         55         +0.311
``bicske_dds``      other                      93         +0.363    ``u_mbist.phase[1]`` to a player's slot gate
``bicske_dds``      SRAM read data             256        +0.533
``bicske_dds_512``  player scheduling          578        +0.080    ``u_player2.slot_stamp[1][4]`` to its read address gate
``bicske_dds_512``  merge into the chain head  113        +0.081    ``u_player2.regular_valid`` to ``chain_head[70]``
``bicske_dds_512``  other                      16         +0.168    ``u_sram1.read_data[15]`` to lane 1's fail gate
``bicske_dds_512``  chain head fan-out         116        +0.168
==================  =========================  =========  ========  ==================================================

At sign-off the order is the same, apart from the derivative's two player
paths and its chain head path, which trade places within 16 ps. At 7.5 ns
the worst paths at both tops are link inputs into their pin registers
(``link_data[48]``, +0.981 ns; ``link_data[46]``, +1.090 ns).

Chain head inputs
-----------------

The merge's selection stands in the middle of the band, by the sequencer
box (x about 750 to 1,075 um), and each chain head bit ran from there to
the chain head beside tile 0 on one driver. The placement stage now gives
every net into the chain head's region whose driver stands 600 um or more
from its loads there a chain of ``sg13g2_buf_4`` repeaters every 400 um,
held against later repair: 142 repeaters on 79 nets in the derivative and
139 on 83 in the base top. The derivative's worst chain head path at
sign-off (``d512-final-156``), from the selection onwards:

- ``_23434_`` (``sg13g2_nor2_2``, x 1,075 um) selects for 6 loads;
- ``_23521_`` (``sg13g2_a22oi_1``, x 1,071 um) drives 0.100 pF to the next
  gate 311 um west and takes 1.15 ns;
- three gates at x 756 to 760 um, then ``rebuffer3150``, a ``buf_4`` from
  repair, and the two repeaters at x 541 and 328 um, 0.27, 0.27 and 0.25 ns,
  to ``chain_head[70]`` at x 101 um.

The long net into the chain head is now three ``buf_4`` stages, 0.77 ns
for about 980 um of distance, where the previous round's layout had one
``inv_4`` with 0.457 pF and 1.39 ns at its far gate. The weak driver of the
path has moved one gate back: the ``a22oi_1`` with its 311 um of wire,
which repair leaves alone because the path meets its margin in the flow.

Clock
-----

From the final stage's report (``reports/final.blocks.rpt``) and, for the
SRAMs, the same scenes on the final SPEF:

========================================  ========  ==================  ==================
figure (ns)                               goal      ``bicske_dds``      ``bicske_dds_512``
                                                    slow, fast          slow, fast
========================================  ========  ==================  ==================
insertion from the ``clk`` port           ≤ 4.6     2.153, 0.882        2.249, 0.931
spread of the four tile clock pins        ≤ 0.10    0.001, 0.001        0.002, 0.002
top registers against the tile flops      ≤ 0.4     0.154, 0.041        0.082, 0.007
skew, tile flops included                 ≤ 0.8     0.470, 0.197        0.476, 0.201
========================================  ========  ==================  ==================

Sign-off's ``clocks`` check passed at both tops (``signoff run
signoff/LEVEL_156.toml --only clocks``, ``base-final-156-clocks`` and
``d512-final-156-clocks``, 16 of 16 items): the slowest clock edge at a
register pin is 56.4 ps (base) and 70.0 ps (derivative) at the typical
corner against the limit of 150 ps, and port registers lie within 0.124
and 0.144 ns of the mean.

Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` hang on one leaf net of their
own, driven by an ``sg13g2_buf_2`` (for example ``clknet_leaf_124_clk``
at the base top's ``u_sram1``), and see the same arrival. In the base top
every SRAM is now clocked 0.26 to 0.36 ns before its read data registers
at the slow corner (``u_sram1`` 0.283 ns before), because those registers
sit 0.80 to 0.83 ns behind their clock gates. The previous round's
``u_sram1``, clocked 36 ps after its registers, is gone with it, and the
SRAM read class has +0.533 ns at the ECO stage.

Tried and dropped
-----------------

- Lanes held beside their SRAMs' read data registers: see Self-test
  placement.
- Repeaters on the chain head's input logic four gates deep: 259 repeaters
  on 173 nets in the base top and 250 on 167 in the derivative. The base
  top's route stage fell to +0.008 ns and its ECO reached only +0.023 ns,
  on chain head paths. The derivative's route stage fell to −0.047 ns and
  its ECO reached +0.005 ns, on link inputs. Not judged by sign-off.
- The base top without repeaters and with the ECO stage's old limit of 0:
  ECO +0.230 ns, sign-off +0.281 and +0.940 ns with +0.121 ns of hold
  (``base-seq-156``, ``base-seq-133``). Its worst path was a player's
  ``slot_stamp`` into its gate. It is 0.110 ns above the final layout at
  6.4 ns, from another placement of the same netlist, and the repeaters
  stayed so that both tops run the same scripts.
- The derivative with the repeaters and the ECO stage's old limit: route
  and ECO +0.021 ns, sign-off +0.095 ns at 6.4 ns, below the goal, and
  +1.162 ns at 7.5 ns (``d512-rep-156``, ``d512-rep-133``). That layout led
  to the ECO stage's limit of +0.060 ns.

Not run
-------

Power could not be judged. ``signoff run --only power`` failed at both tops
and both grades (``base-final-156-power`` and the others) because the
workload run fails on the final netlist: from ``dac.hex`` line 2012 on the
four channels stop where the cases expect a ramp. The same bench fails on
the RTL (``signoff run signoff/bicske_dds.toml --only bench``, 5 of 16
runs pass, ``base-rtl-bench-133``): the ``ID`` reads 0xDD540003 where the
cases expect 0xDD540002, and with ``HELD`` set after reset no ramp start
is taken, since the cases never write ``TABLE_STATE``. The tile's power
was not run.

No full sign-off and none of the project's own checks ran on these
layouts: DRC, LVS, antennas, IR, the flat timing check, scan and
equivalence were not judged, and the four tile clock pins were not timed
at the typical corner. The clocks check ran at the 6.4 ns grade only. The flow's own
checks, such as the floorplan check and the handoff read-back, still time
with the kit's cell library.
