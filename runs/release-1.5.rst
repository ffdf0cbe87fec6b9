Release 1.5
===========

Release 1.5 is commit e4f2b58 (tag ``release-1.5``): both levels rebuilt
with ``scan_en`` as every clock gate's test enable, the sine lanes without
their clip at 256 entries, the tile clock pins on a branch of their own and
a planned ``scan_en`` tree, on release 1.4's outline, pins and LEF. A clean
clone of it, with build/ linked to an empty cache folder and an empty HOME,
was built and judged with::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release
    make handoff THREADS=8

Synthesis of both levels, both flows to GDS, the tile's views, the two
sign-off runs and the project's own checks took 31 minutes 9 seconds, and
the hand-off views 3 minutes 7 seconds. ``signoff run --release`` gave
SIGNOFF PASS at both levels:

::

    signoff 1.6d: dds_tile (block, ihp-sg13g2); logs in build/signoff/dds_tile
    PASS  mutants      2 of 2 items passed, 284 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 75 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dds_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels

    signoff 1.6d: bicske_dds (block, ihp-sg13g2); logs in build/signoff/bicske_dds
    PASS  mutants      2 of 2 items passed, 448 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       14 of 14 items passed, 144 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bicske_dds: 32 passed; not applicable: frozen, rebuilt

Both final DEFs were equal, byte for byte, to those of the record run's
build (``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` at commit
7143d4d, whose figures were committed at fc91495), so every layout figure of
the record run holds for the release. Nothing was open: tb/pending does not
exist, and the project has no signoff/pending. ``bicske_dds_eco`` was not
judged; it is release 1.3's configuration and stays at 76d0b72.

Figures
-------

==================================  ==================  ==================
figure                              ``dds_tile``        ``bicske_dds``
==================================  ==================  ==================
setup slack, worst corner and mode  +0.617 ns           +0.740 ns
                                    (1.4: +0.626)       (1.4: +0.581)
hold slack, worst corner and mode   +0.081 ns           +0.080 ns
                                    (1.4: +0.087)       (1.4: +0.096)
die                                 487.68 x 967.68 um  2,207.52 x 1,617.84
                                    471,918 um2         um, 3,571,414 um2
synthesized cells                   15,359              15,378
cell area, final                    279,926 um2         407,456 um2
wire length                         0.775 m             2.510 m
static IR drop                      0.063%              0.141%
clock slew, typical                 60 ps               62 ps
power, workload run                 9.81 mW             49.13 mW: tiles
                                    (1.4: 9.93)         39.25, SRAMs 0.095,
                                                        own 9.79 (1.4: 9.76)
coverage, lines and branches        100% / 99.7%        99.9% / 99.6%
mutants, all and control            30/30, 20/20        28/30, 19/20
==================================  ==================  ==================

Every goal of signoff/dds_tile.toml and signoff/bicske_dds.toml was met:
setup at least +0.300 ns and hold at least +0.040 ns at every corner and
mode, power at most 10.43 mW in the tile and 10.25 mW of the top's own,
and both dies equal to release 1.4's. The tile's mutants count with the
top's bench alone, as a release counts them. The top's survivors are 25
(``return_slot`` without its reset), 29 (``run_send_time`` without its
reset) and control 90 (``idle_request`` inverted in the SRAM load), each
proved to change no output by ``make formal-mutants`` below, control 90
under a bound on register writes in the merge that is not proved
(runs/unreachable-logic.rst). Mutant 18 was proved equivalent by sign-off.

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
    check-registers bicske_dds: 3375 registers, 3375 kept, 0 listed, 0 unlisted, 0 stale rows
    check-scan-shift: dds_tile PASS
    check-scan-shift: bicske_dds PASS
    check-scan-shift-timed: dds_tile PASS
    check-scan-shift-timed: bicske_dds PASS
    check-scan-capture: dds_tile: banks seen holding with the enable off 21 of 21, loading with it on 21 of 21
    check-scan-capture: bicske_dds: banks seen holding with the enable off 149 of 149, loading with it on 94 of 149
    check-reset-states: PASS
    formal: sine_lane PASS in 7211 ms
    formal-gating: PASS in 5 s
    equivalence-gating: the tree's netlist against release 76d0b72 PASS in 3 s
    formal-unreachable: lane_saturation PASS in 33532 ms
    formal-unreachable: lane_equivalence PASS in 9670 ms
    formal-mutants: crossing_hold PASS in 51074 ms
    formal-mutants: top_26 PASS in 8428 ms
    formal-mutants: top_30 PASS in 6462 ms
    formal-mutants: control_90 PASS in 18689 ms

Each proof's planted faults were found as they must be: three for the
release 1.1 proofs, three for the tile's gating proof, two for the top's,
two for the sine lanes' clip and seven for the mutant proofs. From ``make
check-clocks`` at the slow corner: tile insertion 1.190 ns and skew 0.225
ns, top insertion 2.077 ns, the four tile clock pins within 0.007 ns (0.004
and 0.002 ns at the typical and fast corners, goal 0.10 ns), top registers
against the tile flops within 0.146 ns, skew across the block 0.259 ns. The
flat timing agreed with the tile views within 8 ps in both modes at the
three corners, with no boundary slack below zero.

Outline and pins against release 1.4
------------------------------------

``make compare-lef LEF_REFERENCE=...`` against the hand-off folder of the
release 1.4 run passed at both levels, with nothing changed::

    compare-lef: PASS: 1 macros, 312 pins of .../handoff/dds_tile/dds_tile.lef
    compare-lef: PASS: 1 macros, 361 pins of .../handoff/bicske_dds/bicske_dds.lef

Views
-----

``make handoff`` wrote the 21 views to ``build/handoff`` and read each back:

============================  ===========  ==============================  ===========
``dds_tile``                  bytes        ``bicske_dds``                  bytes
============================  ===========  ==============================  ===========
``dds_tile.gds``              21,726,042   ``bicske_dds.gds``              58,227,796
``dds_tile.lef``              132,353      ``bicske_dds.lef``              147,105
``dds_tile.v``                2,896,657    ``bicske_dds.v``                4,525,121
``dds_tile.pg.v``             3,946,129    ``bicske_dds.pg.v``             6,251,083
``dds_tile_slow.spef``        24,825,950   ``bicske_dds_slow.spef``        46,644,424
``dds_tile_typ.spef``         24,825,949   ``bicske_dds_typ.spef``         46,644,423
``dds_tile_fast.spef``        24,825,950   ``bicske_dds_fast.spef``        46,644,424
``dds_tile.func.sdc``         128,263      ``bicske_dds.func.sdc``         169,794
``dds_tile.shift.sdc``        128,264      ``bicske_dds.shift.sdc``        170,044
three Liberty views, largest  1,029,998
============================  ===========  ==============================  ===========

After the release run, the integration notes' tables (``make
integration-tables``) were written from this build. The frozen pin tables
stay those of release 1.4, which this release keeps.

The kit's extra DRC rules, which ``--release`` leaves out above 10,000
cells, ran in the release clone with ``make drc-extra THREADS=3``: all 862
rules, no marker at either level, 6 min 29 s for the tile and 15 min 2 s
for the top (runs/drc-extra-rules.rst). The kit's stricter antenna deck
(``make antenna-strict``) found no violation on either GDS: 31 rules each,
16 minutes 26 seconds for both.

Not run
-------

- The kit's density rules (sign-off notes that density was not checked).
- No chip-level trial: the supply join, halos and pin access rest on the
  abstract and the integration notes, as in release 1.4.
- No ATPG: the scan checks shift and capture patterns of the project's
  own, with no pattern count or fault coverage (doc/integration.rst,
  section Test).
