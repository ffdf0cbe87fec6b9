Release 1.6
===========

Release 1.6 is commit 5de3ce6 (tag ``release-1.6``): the APB crossing waits
for the core's busy flag, a register write waits at most eight cycles in the
chain merge, ``scan_en`` is timed in the shift mode and the scan capture
check sees every gated bank both ways, on release 1.5's outline, pins and
LEF. A clean clone of it, with build/ linked to an empty cache folder and an
empty HOME, was built and judged with::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release
    make handoff THREADS=8

Synthesis of both levels, both flows to GDS, the tile's views, the two
sign-off runs and the project's own checks took 39 minutes 20 seconds, and
the hand-off views 3 minutes 44 seconds. ``signoff run --release`` gave
SIGNOFF PASS at both levels:

::

    signoff 1.6d: dds_tile (block, ihp-sg13g2); logs in build/signoff/dds_tile
    PASS  mutants      2 of 2 items passed, 329 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 138 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dds_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels

    signoff 1.6d: bicske_dds (block, ihp-sg13g2); logs in build/signoff/bicske_dds
    PASS  mutants      2 of 2 items passed, 468 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       16 of 16 items passed, 282 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bicske_dds: 32 passed; not applicable: frozen, rebuilt

Both final DEFs were equal, byte for byte, to those of the record run's
build (``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` at commit
ad0d975, whose figures were committed in 5de3ce6 with the goals), so every
layout figure of the record run holds for the release. Nothing was open:
tb/pending does not exist, and signoff/pending, which held the bench's
``reset_apb`` run while the presetn merge trials failed on release 1.5's
RTL, went with the fix. ``bicske_dds_eco`` was not judged; it is release
1.3's configuration and stays at 76d0b72.

The first full pass, ``make signoff THREADS=8`` at f2dc49c, gave SIGNOFF
PASS at the tile and, at the top, failed only sign-off's ``record`` check
against release 1.5's figures (exceptions 18 against 16, setup +0.384
against +0.740 ns), with every own check passed. The two new exceptions are
the busy flag's synchronizer bounds; the record run, with the shift mode's
constraints changed for ``scan_en``, counts 17. The record run at ad0d975, with ``scan_en`` timed and the directed
scan capture patterns, renewed runs/signoff.csv, and its layouts read
+0.663 ns at the top.

Figures
-------

==================================  ==================  ==================
figure                              ``dds_tile``        ``bicske_dds``
==================================  ==================  ==================
setup slack, worst corner and mode  +0.503 ns           +0.663 ns
                                    (1.5: +0.617)       (1.5: +0.740)
hold slack, worst corner and mode   +0.080 ns           +0.067 ns
                                    (1.5: +0.081)       (1.5: +0.080)
die                                 487.68 x 967.68 um  2,207.52 x 1,617.84
                                    471,918 um2         um, 3,571,414 um2
synthesized cells                   15,359              15,283
cell area, final                    280,325 um2         407,376 um2
wire length                         0.772 m             2.568 m
static IR drop                      0.064%              0.107%
clock slew, typical                 62 ps               61 ps
power, workload run                 9.81 mW             49.19 mW: tiles
                                    (1.5: 9.81)         39.23, SRAMs 0.095,
                                                        own 9.87 (1.5: 9.79)
coverage, lines and branches        100% / 99.7%        99.9% / 99.7%
mutants, all and control            30/30, 20/20        28/30 and 1
                                                        equivalent, 19/20
==================================  ==================  ==================

Every goal of signoff/dds_tile.toml and signoff/bicske_dds.toml was met:
setup at least +0.300 ns and hold at least +0.040 ns at every corner and
mode, power at most 10.30 mW in the tile and 10.28 mW of the top's own, and
both dies equal to release 1.5's. The tile's mutants count with the top's
bench alone, as a release counts them. At the top sign-off proved
``player0_run_send_time_unreset`` (draw all 29) equivalent this time, and
the survivors are ``player3_return_slot_unreset`` (all 25) and
``sram_load_outside_idle`` (control 90), which ``make formal-mutants``
proves change no output (runs/mutants.rst, section Survivors by name). The
merge's age mutant (all 11) is caught by ``reset_apb``.

The tile's slowest paths start at the ``position`` straps (into
``u_update.status`` and a gate enable of the update logic, +0.503 ns), the
class that the 156.25 MHz trial also finds. At the top they run from
``u_chain_merge.chain_head`` into the players' slot gate enables (+0.663
ns; +0.384 ns into ``u_slot_duration_gate`` in the first full pass). The
shift mode's worst path at the top is ``rst_n`` through the synchronizer
bypass into the APB side's core reset synchronizer (+0.839 ns). Hold at
the top is an SRAM address input (``u_player1.read_address[5]`` into
``u_sram1``, +0.067 ns at the fast corner), 27 ps over the goal.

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
    check-registers bicske_dds: 3381 registers, 3381 kept, 0 listed, 0 unlisted, 0 stale rows
    check-scan-shift: dds_tile PASS
    check-scan-shift: bicske_dds PASS
    check-scan-shift-timed: dds_tile PASS
    check-scan-shift-timed: bicske_dds PASS
    check-scan-capture: dds_tile: banks seen holding with the enable off 21 of 21 (21 in the random patterns), loading with it on 21 of 21 (21)
    check-scan-capture: bicske_dds: banks seen holding with the enable off 149 of 149 (149 in the random patterns), loading with it on 149 of 149 (85)
    check-scan-capture: bicske_dds: directed patterns met 298 of 298 aims, 0 banks and ways had no directed state
    check-reset-states: PASS
    merge-wait: longest wait 8 cycles, in test=reset_apb,pclk_offset_ns=5.3 (taken at 258281.2 ns), against the merge's bound of 8 cycles
    formal: sine_lane PASS in 10224 ms
    formal-gating: PASS in 5 s
    equivalence-gating: the tree's netlist against release 76d0b72 PASS in 4 s
    formal-unreachable: lane_saturation PASS in 34753 ms
    formal-unreachable: lane_equivalence PASS in 7737 ms
    formal-mutants: crossing_hold PASS in 44980 ms
    formal-mutants: player3_return_slot_unreset PASS in 10032 ms
    formal-mutants: player0_run_send_time_unreset PASS in 8664 ms
    formal-mutants: sram_load_outside_idle PASS in 19607 ms
    formal-merge: a register write waits at most 8 cycles, and 8 is reached, PASS in 1131 ms

Each proof's planted faults were found as they must be: three for the
release 1.1 proofs, three for the tile's gating proof, two for the top's,
two for the sine lanes' clip, eight for the mutant and crossing proofs
(``old_handshake`` and ``slow_register_write`` among them), one for the
merge's bound and three for the merge wait monitor. The top's proof
against release 1.3 takes that RTL with formal/release13_handshake.patch.
From ``make check-clocks`` at the slow corner: tile insertion 1.192 ns and
skew 0.229 ns, top insertion 1.979 ns, the four tile clock pins within
0.001 ns at every corner (goal 0.10 ns), top registers against the tile
flops within 0.143 ns, skew across the block 0.252 ns. The flat timing
agreed with the tile views within 7 ps in both modes at the three corners,
with no boundary slack below zero.

Outline and pins against release 1.5
------------------------------------

``make compare-lef LEF_REFERENCE=...`` against the hand-off folder of the
release 1.5 run passed at both levels, with nothing changed::

    compare-lef: PASS: 1 macros, 312 pins of .../handoff/dds_tile/dds_tile.lef
    compare-lef: PASS: 1 macros, 361 pins of .../handoff/bicske_dds/bicske_dds.lef

Views
-----

``make handoff`` wrote the 21 views to ``build/handoff`` and read each back:

============================  ===========  ==============================  ===========
``dds_tile``                  bytes        ``bicske_dds``                  bytes
============================  ===========  ==============================  ===========
``dds_tile.gds``              21,655,764   ``bicske_dds.gds``              60,310,652
``dds_tile.lef``              132,576      ``bicske_dds.lef``              145,280
``dds_tile.v``                2,904,509    ``bicske_dds.v``                4,508,427
``dds_tile.pg.v``             3,959,177    ``bicske_dds.pg.v``             6,232,913
``dds_tile_slow.spef``        24,620,190   ``bicske_dds_slow.spef``        49,676,095
``dds_tile_typ.spef``         24,620,189   ``bicske_dds_typ.spef``         49,676,094
``dds_tile_fast.spef``        24,620,190   ``bicske_dds_fast.spef``        49,676,095
``dds_tile.func.sdc``         128,877      ``bicske_dds.func.sdc``         169,978
``dds_tile.shift.sdc``        129,131      ``bicske_dds.shift.sdc``        170,812
three Liberty views, largest  1,037,350
============================  ===========  ==============================  ===========

The tile's Liberty views now carry the setup and hold groups of its
``scan_en`` pin (runs/scan-en-timing.rst). After the release run the
integration notes' tables (``make integration-tables``) and the pictures
(``make images``) were written from this build.

The kit's extra DRC rules, which ``--release`` leaves out above 10,000
cells, ran in the release clone with ``make drc-extra THREADS=3``: all 862
rules, no marker at either level, 9 min 3 s for the tile and 17 min 30 s
for the top, beside other runs (runs/drc-extra-rules.rst). The kit's
stricter antenna deck (``make antenna-strict``) found no violation on
either GDS: 31 rules each, 21 minutes 58 seconds for both. ``make
power-peak`` on the release build gave 17.24 mW for the tile and 83.81 mW
for the top, 14.57 mW of it the top's own (runs/power-peak.rst).

Not run
-------

- The kit's density rules (sign-off notes that density was not checked).
- No chip-level trial: the supply join, halos and pin access rest on the
  abstract and the integration notes, as in release 1.5.
- No ATPG: the scan checks shift and capture patterns of the project's
  own, with no pattern count or fault coverage (doc/integration.rst,
  section Test).
