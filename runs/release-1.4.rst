Release 1.4
===========

Release 1.4 is commit ac6a91f (tag ``release-1.4``): both levels rebuilt
with the held registers on clock gates and their outlines derived again
from the smaller logic (runs/clock-gating.rst). A clean clone of it, with an
empty build folder and an empty HOME, was built and judged with::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release
    make handoff THREADS=8

Synthesis of both levels, both flows to GDS, the tile's views, the two
sign-off runs and the project's own checks took 21 minutes 11 seconds, and
the hand-off views 2 minutes 37 seconds. ``signoff run --release`` gave
SIGNOFF PASS at both levels:

::

    signoff 1.6d: dds_tile (block, ihp-sg13g2); logs in build/signoff/dds_tile
    PASS  mutants      2 of 2 items passed, 250 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dds_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    signoff 1.6d: bicske_dds (block, ihp-sg13g2); logs in build/signoff/bicske_dds
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bicske_dds: 32 passed; not applicable: frozen, rebuilt

Both final DEFs were equal, byte for byte, to those of the record build in
the project's own build folder (8 threads), so every layout figure of the
record run holds for the release. Nothing was open: tb/pending does not
exist, and the project has no signoff/pending. ``bicske_dds_eco`` was not
judged; it is release 1.3's configuration and stays at 76d0b72.

Figures
-------

==================================  ==================  ==================
figure                              ``dds_tile``        ``bicske_dds``
==================================  ==================  ==================
setup slack, worst corner and mode  +0.626 ns           +0.581 ns
                                    (1.3: +0.568)       (1.3: +0.405)
hold slack, worst corner and mode   +0.087 ns           +0.096 ns
                                    (1.3: +0.025)       (1.3: +0.044)
die                                 487.68 x 967.68 um  2,207.52 x 1,617.84
                                    471,918 um2         um, 3,571,414 um2
synthesized cells                   15,435              15,355
cell area, final                    281,925 um2         415,140 um2
wire length                         0.794 m             2.469 m
static IR drop                      0.061%              0.096%
clock slew, typical                 60 ps               55 ps
power, workload run                 9.93 mW             49.59 mW: tiles
                                    (1.3: 15.75)        39.73, SRAMs 0.095,
                                                        own 9.76 (1.3: 26.82)
coverage, lines and branches        100% / 99.7%        99.9% / 99.7%
mutants, all and control            28/30, 16/20        26/30, 19/20
==================================  ==================  ==================

The tile's mutants count with the top's bench alone, as a release run counts
them. Its survivors (16 and 24 of the full draw, 90, 93, 102 and 104 of the
control draw) all lie in the truncation and second entries of the ramp
queues, which the players' traffic never reaches; the tile's own bench
caught all 50 in the record run. The top's survivors are 16 (the unknown
opcode count's saturation), 22 (a ``slot_queued`` bit), 25 (the sine lane's
saturation bit), 26 (``return_slot`` without its reset) and control mutant
90 (``idle_request`` inverted in the register file's SRAM load). Mutant 18
was proved equivalent and mutant 30 (``run_send_time`` without its reset)
was set aside by sign-off's analysis. The bench is locked in this release,
so no test was added for them.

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
    check-reset-states: PASS
    formal: skid_buffer PASS in 139 ms
    formal: sine_lane PASS in 6916 ms
    formal-gating: PASS in 4 s
    equivalence-gating: the tree's netlist against release 76d0b72 PASS in 3 s
    equivalence-gating: the tree's netlist against its RTL PASS in 1 s

Each proof's planted faults were found different as they must be (three
for the release 1.1 proofs, three for the tile's gating proof, two for the
top's). From ``make check-clocks`` at the slow corner: tile insertion 1.125
ns and skew 0.173 ns, top insertion 1.977 ns, tile clock pins within 0.231
ns, top registers against the tile flops within 0.276 ns, skew across the
block 0.481 ns. The flat timing agreed with the tile views within 4 ps in
both modes at the three corners.

Outline and pins against release 1.3
------------------------------------

``make compare-lef LEF_REFERENCE=...`` against the hand-off folder of the
release 1.3 run fails, as it must for a new outline, and lists what changed:

::

    compare-lef: dds_tile: size ('504.96', '1005.48') became ('487.68', '967.68')
    compare-lef: FAIL: 1 macros, 312 pins of .../eco/handoff/dds_tile/dds_tile.lef
    compare-lef: bicske_dds: size ('2420.64', '1651.86') became ('2207.52', '1617.84')
    compare-lef: FAIL: 1 macros, 361 pins of .../eco/handoff/bicske_dds/bicske_dds.lef

In the tile, the 130 ``chain_in`` pins keep their shapes, and 180 pins
moved: the 130 ``chain_out`` pins with the east edge, 48 of the 50 south
pins and both supplies. At the top all 361 pins moved. No pin was added or
removed, and names and directions are those of release 1.3.

Views
-----

``make handoff`` wrote the views to ``build/handoff`` and read each back:

============================  ===========  ==============================  ===========
``dds_tile``                  bytes        ``bicske_dds``                  bytes
============================  ===========  ==============================  ===========
``dds_tile.gds``              21,823,440   ``bicske_dds.gds``              58,917,170
``dds_tile.lef``              134,205      ``bicske_dds.lef``              147,263
``dds_tile.v``                2,884,437    ``bicske_dds.v``                4,485,588
``dds_tile.pg.v``             3,940,515    ``bicske_dds.pg.v``             6,210,872
``dds_tile_slow.spef``        24,980,744   ``bicske_dds_slow.spef``        47,480,667
``dds_tile_typ.spef``         24,980,743   ``bicske_dds_typ.spef``         47,480,666
``dds_tile_fast.spef``        24,980,744   ``bicske_dds_fast.spef``        47,480,667
``dds_tile.func.sdc``         140,507      ``bicske_dds.func.sdc``         169,088
``dds_tile.shift.sdc``        139,930      ``bicske_dds.shift.sdc``        169,334
three Liberty views, largest  1,036,908
============================  ===========  ==============================  ===========

After the release run, the integration notes' tables (``make
integration-tables``) and the top's spare table (``make
spare-table-bicske_dds``) were written from this build, and the frozen pin
tables for later changes (``flow/LEVEL/frozen_pins.tcl``) from its final
DEFs by ``scripts/freeze_pins.py``. A build of both levels from a clone of
the commit that holds them, with the tile's ``pin_source`` and the top's
``pin_placement`` set to ``frozen``, gave the same die and every pin shape
of both levels as the release (312 and 361 pins, equal but for FIXED in
place of PLACED), while its cells were placed otherwise, since that flow
places no pins after the first placement. The spare table's script had still
imported the release 1.3 ECO plan's module and stopped; it now holds the
netlist and placement readers itself.

The kit's stricter antenna deck (``make antenna-strict`` in the release
clone) found no violation on either GDS: 31 rules each, 21 minutes for both.

Not run
-------

- The kit's extra DRC rules, which ``--release`` leaves out above 10,000
  cells, and its density rules.
- No chip-level trial of the new outline: the supply join, halos and pin
  access rest on the abstract and the integration notes.
