DAC format ECO
==============

Release 1.3 adds ``DAC_FORMAT`` (0x0144) and the ``ID`` value 0xDD540002 to
the routed release 1.2 top by rewiring its spare cells. Every cell keeps its
master and place and the fill is untouched, so only metal and via masks
change. The tile is release 1.2's. The RTL in rtl/ is the new function;
the top that the ECO starts from is rebuilt from the RTL of commit e56303e
(``flow/base.mk``), and its final DEF is byte-identical to that of release
1.2's record run (``make check-base-identical``). The ECO is built in
``build/eco`` by ``make final-bicske_dds_eco`` and judged as
``bicske_dds_eco``. Figures below come from the ECO build and the record sign-off run at 8adde84
unless a line names another run.

The plan
--------

The plan is ``eco/dac_format.plan`` and the specification describes it
(section DAC format change after masks). ``scripts/eco_plan.py`` takes, for
each gate of the plan, the nearest free spare of its kind in the named
clusters to the cells it meets, and writes the pin moves, the new chain file
and an edited netlist of the release top. It picked 34 spares: 33 gates and
one flop, with 115 pin moves on 89 nets.

=====================  =====  ==========================================
part                   cells  spares
=====================  =====  ==========================================
APB decode             0      input ``C`` of ``_17822_`` moves
``ID`` bits 1:0        4      2 nor2b, nor2, inv (``spare_apb_1``)
decode of 0x0144       5      nor2, nor2b, 3 and2 (``spare_regs_*``)
register               3      nor2b, mux2, sdfrbpq (``spare_regs_2``)
read                   3      and2, nand2, and2
format to the DACs     3      buf in ``spare_dac_5``, ``_3`` and ``_1``
bit 15 of 8 samples    16     8 mux2 and 8 inv, one mux2 per DAC cluster
=====================  =====  ==========================================

No input is left without a driver. Every input of the 34 used spares carries
a signal of the change (the plan's report lists no used pin on a tie), the
247 unused gates and 27 unused flops keep their ties, and every moved pin of
an existing cell lands on a driven net. One tied pin changes tie, below.

The spare flop joined clock leaf ``clknet_leaf_510_clk``, reset leaf
``core_reset_6_5_2`` and scan enable leaf ``net10302`` (7 loads each before,
8 after), and chain 2 between ``u_core_regs.link_delay[79]`` and
``[19]``, a link that it lies on (0 um longer). The tables of each cluster
before and after are doc/eco_spares.rst, generated from the databases.

Before any layout the edited netlist was proved against the new RTL by the
equivalence checker, by hand, with the scan inputs held low (the job is in
tools/README.rst). The first proof, without a reset,
ended without an answer. From reset it found a real difference on
``read_data[0]``: the read term of 0x0144 was on in the SRAM capture state
too, which a ``presetn`` in the middle of an SRAM read can reach with 0x0144
in the held address. The term now also needs the existing not-capture net
(one more and2), and the proof then passed (equivalent, 15 minutes on 6
threads).

The router's own commands
-------------------------

The router's two commands that bring a database to a new netlist were tried
first on the release database with the edited netlist (``make
eco-netlist-trial``, tools/README.rst). Both refused the spares and the reset
net while they were held. With the holds cleared, both derived the change
again and placed 27 new gates beside the spares instead of using them, and
the one that also routes took the 61,880 fill cells out and moved one cell.
Neither keeps the base layers, so the stage moves the pins with the
database's own calls.

The ECO stage
-------------

``flow/bicske_dds_eco/eco.tcl`` opens a copy of the routed release top,
checks each move against the pin's present net, clears and restores the
holds of the cells and nets it touches, gives a load back to any tie that
has none left, destroys the wires of the changed nets and routes them, and
then checks that all 87,664 cells keep their master, place and orientation.
The plan took 4 seconds, the stage 8 and the final views 5 on 8 threads.

``spare_regs_2_tie_0`` held only the flop's five inputs and had no load
left, so it takes over one tied pin of another tie of its cluster
(``spare_regs_2_sdfrbpq_1/CLK``). A first version took its net away instead.
Sign-off's frozen comparison then counted the tie on no net as a removed cell
(``cells_removed`` 1, in the record run at 332eadb), and a trial that left
the net on its driver alone had failed the timed scan check with a driver
without parasitics (review row E2).

- Incremental global routing of the 89 nets with wire to route again left
  an overflow of 13 and moved neighbours out of it, leaving 6 edges over
  their adjusted capacity with free tracks. The detailed route had 47
  markers after its first pass and none at the end. No antenna violation.
- The router's timing after the stage is that of the release, +0.526 ns
  setup and +0.039 ns hold, and no repair runs.
- A first try kept the top routing layer at Metal4 to leave Metal5 and
  Via4 untouched. The router then routed again the 3,717 nets that have
  wire on Metal5 and ended with 49,424 markers, so it was dropped. Metal5
  gets short landing pads from the changed nets' Via4, so its mask changes.

From the ECO's sign-off run (``frozen``):

======================  =====
figure                  value
======================  =====
cells added             0
cells removed           0
cells resized           0
cells moved             0
nets rerouted           106
======================  =====

The nets rerouted are the 90 nets that the stage changed (89 from the plan's
moves and the tie net that gave up a pin, below) and 16 others that global
routing moved out of congested edges. The masks that changed are
Metal1 to Metal5 and Via1 to Via4 (a comparison of the two final DEFs by
layer). Cont, the base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
as they were, and sign-off's ``frozen`` holds the last four by name with
``base_layers``.

Slack
-----

Sign-off slack of the top at every corner and mode, release 1.2 (record run)
against release 1.3 (record run at 8adde84):

=====  =======  =====  ===========  ===========
mode   corner   check  release 1.2  release 1.3
=====  =======  =====  ===========  ===========
func   slow     setup  +0.405       +0.405
func   slow     hold   +0.206       +0.206
func   typical  setup  +1.110       +1.110
func   typical  hold   +0.114       +0.114
func   fast     setup  +1.508       +1.509
func   fast     hold   +0.044       +0.044
shift  slow     setup  +0.903       +0.897
shift  slow     hold   +0.206       +0.206
shift  typical  setup  +2.222       +2.218
shift  typical  hold   +0.114       +0.114
shift  fast     setup  +2.982       +2.979
shift  fast     hold   +0.044       +0.044
=====  =======  =====  ===========  ===========

The worst paths of both releases are the same paths, so the worst figures
do not move. The shift mode loses up to 6 ps of setup, on paths that the
new scan link and the moved pins lengthen.

The new paths keep more than 2.8 ns at the slow corner. The format net
(``eco_offset_binary`` 396 um, ``eco_format_east`` 1,370 um,
``eco_format_middle`` 908 um, ``eco_format_far`` 84 um) reaches the DAC
registers with 0.95 ns of slew at its worst load (limit 2.507 ns). The
register's own feedback holds by 0.35 ns at the fast corner.

Checks
------

Sign-off of ``bicske_dds_eco`` with ``--record`` at 8adde84 passed all 32
checks (``rebuilt`` and ``record`` not applicable). Among them:

- ``frozen``: base layers, placement, ports, pins, pin order and outline,
  TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes each.
- ``equiv`` against the synthesis of the new RTL and ``rtl`` against rtl/
  passed with the spare flop standing for ``offset_binary``; ``gatesim``
  ran the bench on the final netlist, ``lvs``, ``drc`` (955 s) and
  ``antenna`` were clean.
- ``faults``: 6 of 6, among them the new entry of review row M2, a used
  spare flop with a live clock left out of the chains, which the floorplan
  check, the zero-delay shift and the timed shift each fail on.

The project's own checks on the ECO root (``make checks-eco
check-base-identical``, 1 min 46 s on 8 threads) all passed:

- Clock figures equal to release 1.2's: insertion 1.748 ns, skew 0.304 ns at
  the slow corner. ``1330 drivers reach no load`` is the unused spares' open
  outputs (1,364 in release 1.2).
- Tile views against flat timing within 6 ps at the boundary pins.
- TopMetal2 spacing, and the IR split from the ECO's own sign-off report.
- Scan shift through every chain with zero delay and with fast-corner SDF:
  own flops per chain 820, 821, 821, 821 and 92, chain 2 with the new flop.
  3,962 timing check violations, all on cells off the chains (the SRAMs'
  inputs, which the patterns toggle).
- Floorplan of the final top: the release's chains in order, exactly one
  flop added (``spare_regs_2_sdfrbpq_0`` in chain 2), 27 spare flops with a
  tied clock.
- Register check of the new RTL: 3,375 registers kept, none listed.
- Four-state reset check: ``DAC_FORMAT`` reads 0 after every core reset in
  both reset orders.
- Both rebuilt release 1.2 DEFs equal the record run's by checksum.

The kit's stricter antenna deck on the ECO's GDS (``make
BUILD=build/eco antenna-strict-bicske_dds``) found 0 violations in 31 rules
(15 minutes).

Not run
-------

- No crosstalk or noise analysis of the new long nets, which switch only on
  a write of the register.
- The release 1.2 top itself is not judged again at release 1.3: against the
  new RTL its ``rtl`` and ``equiv`` checks fail by design. Its rebuilt DEF
  is held to the record run's by checksum instead.
- The capture cycle of scan is timed by neither mode, as before.
