Release 1.3
===========

Release 1.3 is commit 76d0b72 (tag ``release-1.3``): release 1.2 with
``DAC_FORMAT`` and the ``ID`` value 0xDD540002, made in metal only on the
release 1.2 top's spare cells (runs/eco-dac-format.rst). A clean clone of it,
with an empty build folder and an empty HOME, was built and judged with::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release
    make handoff THREADS=8

Synthesis of the tile, of the release 1.2 top from its commit and of the new
RTL, both flows to GDS, the tile's views, the ECO and its final views, the
two sign-off runs and the project's own checks took 20 minutes 13 seconds,
and the hand-off views of both roots 5 minutes 50 seconds. ``signoff run
--release`` gave SIGNOFF PASS at both configurations:

::

    signoff 1.6d: dds_tile (block, ihp-sg13g2); logs in build/signoff/dds_tile
    PASS  mutants      2 of 2 items passed, 278 s
    PASS  faults       3 of 3 items passed, 21 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dds_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    signoff 1.6d: bicske_dds_eco (block, ihp-sg13g2); logs in build/signoff/bicske_dds_eco
    PASS  frozen       10 of 10 items passed, 153 s
    PASS  mutants      2 of 2 items passed, 539 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       6 of 6 items passed, 71 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bicske_dds_eco: 33 passed; not applicable: rebuilt

``bicske_dds`` was not judged. Its layout is the release 1.2 top, signed off
at e56303e, which the ECO starts from; against the new RTL its ``rtl`` and
``equiv`` checks fail by design. ``make check-base-identical`` found its final
DEF and the tile's equal, byte for byte, to those of release 1.2's record
run. The ECO's final DEF was equal to that of the record build at 8adde84
(8 threads, another folder), so every layout figure of that run holds for the
release. Nothing was open: the project has no signoff/pending and no
tb/pending.

Figures
-------

==================================  ==================  ==================
figure                              ``dds_tile``        ``bicske_dds_eco``
==================================  ==================  ==================
setup slack, worst corner and mode  +0.568 ns           +0.405 ns
hold slack, worst corner and mode   +0.025 ns           +0.044 ns
cells added, removed, resized,                          0, 0, 0, 0
moved against release 1.2
nets routed again                                       106
synthesized cells                   17,282              19,312 (new RTL)
cell area                           295,352 um2         424,662 um2
wire length                         0.839 m             2.806 m
static IR drop                      0.077%              0.081%
power, workload run                 15.8 mW             89.9 mW
coverage, lines and branches        100% / 99.7%        99.9% / 99.5%
mutants, all and control            27/30, 16/20        26/30, 19/20
==================================  ==================  ==================

Note, 2026-12-26: the top's 89.92 mW holds 63.10 mW of macro power, which
is the four tiles at their own run's 15.75 mW each (63.00 mW) and the four
SRAMs at 0.095 mW together (power/instances.tsv of this run). The top's own
logic is 26.82 mW (power_mw - macro_power_mw).

The tile's mutants count with the top's bench alone, as a release run counts
them. The top's synthesized cells are those of the new RTL, which sign-off
synthesizes for its size check; the layout holds release 1.2's cells.

Own checks
----------

Every own check passed on the release build, in ``make signoff``: the tile's
floorplan, scan shift with and without delays, IR split and register check,
then on the ECO root:

::

    check-clocks: PASS
    check-flat-timing: PASS
    check-tm2-spacing: dds_tile PASS
    check-tm2-spacing: bicske_dds PASS
    check-ir-split: PASS
    check-scan-shift: bicske_dds PASS
    check-scan-shift-timed: bicske_dds PASS
    PASS chain change: the release's chains in order, 1 flops added (spare_regs_2_sdfrbpq_0 in chain 2)
    check-registers bicske_dds: 3375 registers, 3375 kept, 0 listed, 0 unlisted, 0 stale rows
    check-reset-states: PASS
    checks-eco: PASS
    check-base-identical: PASS
    formal: skid_buffer PASS in 110 ms
    formal: sine_lane PASS in 6600 ms

Two checks ran by hand on the same layouts:

- ``make BUILD=build/eco antenna-strict-bicske_dds`` on the ECO's GDS of the
  record build, which equals the release's: 31 rules and no violation (15
  minutes).
- ``make BUILD=build/eco compare-lef LEF_REFERENCE=...`` against the hand-off
  folder of the release 1.2 run: both LEF files equal in size, class and the
  shapes of all 312 and 361 pins.

Views
-----

``make handoff`` wrote the release 1.3 views to ``build/eco/handoff`` (the
ECO's top and the release tile) and read each back, besides the release 1.2
top's in ``build/handoff``:

============================  ===========  ==============================  ===========
``dds_tile``                  bytes        ``bicske_dds``                  bytes
============================  ===========  ==============================  ===========
``dds_tile.gds``              23,403,612   ``bicske_dds.gds``              67,113,946
``dds_tile.lef``              133,305      ``bicske_dds.lef``              160,418
``dds_tile.v``                3,136,775    ``bicske_dds.v``                5,387,770
``dds_tile.pg.v``             4,304,741    ``bicske_dds.pg.v``             7,646,568
``dds_tile_slow.spef``        26,986,894   ``bicske_dds_slow.spef``        54,735,043
``dds_tile_typ.spef``         26,986,893   ``bicske_dds_typ.spef``         54,735,042
``dds_tile_fast.spef``        26,986,894   ``bicske_dds_fast.spef``        54,735,043
``dds_tile.func.sdc``         126,293      ``bicske_dds.func.sdc``         167,088
``dds_tile.shift.sdc``        125,808      ``bicske_dds.shift.sdc``        167,326
three Liberty views           1,037,316 to
                              1,043,318
============================  ===========  ==============================  ===========

The tile's views are release 1.2's, byte for byte, except its GDS, which
differs from release 1.2's by the dates that the merge writes into it.

Not run
-------

- The kit's extra DRC rules, which ``--release`` leaves out above 10,000
  cells, ran in the record run (955 s at the top) and passed there.
- The equivalence of the ECO's netlist against release 1.2's is not a check
  of this release; ``equiv`` and ``rtl`` compare it with the new RTL.
