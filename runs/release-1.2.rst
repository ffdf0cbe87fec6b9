Release 1.2
===========

Release 1.2 is commit e56303e (tag ``release-1.2``). A clean clone of it,
with an empty build folder and an empty HOME, was built and judged with::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release
    make handoff THREADS=8

Synthesis of both levels, both flows to GDS, the tile's views, the two
sign-off runs and the project's own checks took 21 minutes 20 seconds, and
the hand-off views 3 minutes 35 seconds. ``signoff run --release`` gave
SIGNOFF PASS at both levels:

::

    signoff 1.6d: dds_tile (block, ihp-sg13g2); logs in build/signoff/dds_tile
    PASS  mutants      2 of 2 items passed, 303 s
    PASS  faults       3 of 3 items passed, 15 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dds_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    signoff 1.6d: bicske_dds (block, ihp-sg13g2); logs in build/signoff/bicske_dds
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       7 of 7 items passed, 63 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bicske_dds: 32 passed; not applicable: frozen, rebuilt

Nothing was open: the project has no signoff/pending and no tb/pending. The
final DEFs of both levels were equal, byte for byte, to those of the record
run at 9956bbf, built at four threads in another folder, so every layout
figure of that run holds for the release. The record check compared 17 and
18 figures with runs/signoff.csv and passed.

Figures
-------

==================================  ==================  ==================
figure                              ``dds_tile``        ``bicske_dds``
==================================  ==================  ==================
setup slack, worst corner and mode  +0.568 ns           +0.405 ns
hold slack, worst corner and mode   +0.025 ns           +0.044 ns
synthesized cells                   17,282              19,413
placed cells                        20,170              25,776
cell area                           295,352 um2         424,662 um2
wire length                         0.839 m             2.801 m
static IR drop                      0.077%              0.081%
power, workload run                 15.8 mW             89.9 mW
coverage, lines and branches        100% / 99.7%        99.9% / 99.4%
mutants, all and control            27/30, 16/20        26/30, 19/20
==================================  ==================  ==================

Note, 2026-12-26: the top's 89.91 mW holds 63.10 mW of macro power, which
is the four tiles at their own run's 15.75 mW each (63.00 mW) and the four
SRAMs at 0.095 mW together (power/instances.tsv of this run). The top's own
logic is 26.81 mW (power_mw - macro_power_mw).

The tile's mutants count with the top's bench alone, as a release run counts
them. Its own bench catches 29 of 30 and 20 of 20 (record run). The three
all-draw survivors at release are in the tile's ramp queues, whose second
entries the top's ramp players never fill.

Own checks
----------

Every own check passed on the release build, in ``make signoff``:

::

    check_floorplan dds_tile: 18 checks, 0 failed
    check_floorplan bicske_dds: 16 checks, 0 failed
    check-clocks: PASS
    check-flat-timing: PASS
    check-tm2-spacing: dds_tile PASS
    check-tm2-spacing: bicske_dds PASS
    check-ir-split: PASS
    check-registers dds_tile: 2040 registers, 2036 kept, 4 listed, 0 unlisted, 0 stale rows
    check-registers bicske_dds: 3374 registers, 3374 kept, 0 listed, 0 unlisted, 0 stale rows
    check-scan-shift: dds_tile PASS
    check-scan-shift: bicske_dds PASS
    check-scan-shift-timed: dds_tile PASS
    check-scan-shift-timed: bicske_dds PASS
    check-reset-states: PASS
    formal: skid_buffer PASS in 155 ms
    formal: sine_lane PASS in 7804 ms
    formal-faults: stalled_link fails skid_buffer as it must
    formal-faults: unread_taken fails skid_buffer as it must
    formal-faults: wide_slope fails sine_lane as it must

Two checks ran by hand on the same layouts:

- ``make antenna-strict`` on the GDS of the record build, which equals the
  release's: 31 rules and no violation at either level, 5 minutes for the
  tile and 25 for the top. It fails on a missing GDS, on a top cell that the
  GDS lacks, and on a deck whose diode rule does not read as expected.
- ``make compare-lef LEF_REFERENCE=...`` against the hand-off folder of the
  release 1.1 run: both LEF files equal in size, class and the shapes of all
  312 and 361 pins. It fails on a copy of the tile's LEF with one pin moved
  and the width grown.

Views
-----

``make handoff`` wrote 21 files to ``build/handoff`` and read each back:

============================  ===========  ==============================  ===========
``dds_tile``                  bytes        ``bicske_dds``                  bytes
============================  ===========  ==============================  ===========
``dds_tile.gds``              23,403,612   ``bicske_dds.gds``              67,069,168
``dds_tile.lef``              133,305      ``bicske_dds.lef``              160,418
``dds_tile.v``                3,136,775    ``bicske_dds.v``                5,386,507
``dds_tile.pg.v``             4,304,741    ``bicske_dds.pg.v``             7,645,305
``dds_tile_slow.spef``        26,986,894   ``bicske_dds_slow.spef``        54,637,839
``dds_tile_typ.spef``         26,986,893   ``bicske_dds_typ.spef``         54,637,838
``dds_tile_fast.spef``        26,986,894   ``bicske_dds_fast.spef``        54,637,839
``dds_tile.func.sdc``         126,293      ``bicske_dds.func.sdc``         167,088
``dds_tile.shift.sdc``        125,808      ``bicske_dds.shift.sdc``        167,326
three Liberty views           1,037,316 to
                              1,043,318
============================  ===========  ==============================  ===========

Not run
-------

- The extra DRC rules, which ``--release`` leaves out above 10,000 cells,
  ran in the record run (1,096 s at the top) and passed there.
- No gate-level run of the new bench cases beyond sign-off's own.
- No metal-only change on the spare cells.
