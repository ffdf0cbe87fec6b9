Release 2.0
===========

Release 2.0 is commit 71d5a14 (tag ``release-2.0``): the 156.25 MHz grade,
one layout of each level built at 6.4 ns and signed off at both grades,
with release 1.6's RTL, the top's outline, pins and LEF, and the tile one
row taller (runs/speed-grade-156.rst). A clean clone of it, with build/
linked to an empty cache folder and an empty HOME, was built and judged
with::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release
    make handoff THREADS=8

``make signoff`` ran the four configurations, the two grades of each level
side by side at four threads each, and then the project's own checks:
synthesis, both flows to GDS, the tile's views, the four sign-off runs
and the own checks took 68 minutes 26 seconds, and ``make handoff`` 7
minutes 48 seconds (beside the DRC and antenna runs below). ``signoff run --release`` gave SIGNOFF PASS under every
configuration:

::

    SIGNOFF PASS dds_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS dds_tile_156: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bicske_dds: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS bicske_dds_156: 32 passed; not applicable: frozen, rebuilt

Each top's ``levels`` check read its grade's tile run (``dds_tile`` and
``dds_tile_156``). ``dds_tile_156`` lists no fault: the own checks' faults
are entries of the 133.33 MHz configurations, whose checks judge both
grades, and the grade bench's four faults are entries of
``bicske_dds_156`` (4 of 4 passed there, 16 of 16 at ``bicske_dds``, 8 of 8
at ``dds_tile``). ``record`` passed everywhere against the record run at
f33b509, whose figures 71d5a14 commits, and both final DEFs were equal,
byte for byte, to that run's. Nothing was open: neither tb/pending nor
signoff/pending exists. ``bicske_dds_eco`` was not judged; it is release
1.3's configuration and stays at 76d0b72.

Figures
-------

==================================  ==================  ==================  ==================  ==================
figure                              ``dds_tile_156``    ``dds_tile``        ``bicske_dds_156``  ``bicske_dds``
==================================  ==================  ==================  ==================  ==================
core period                         6.4 ns              7.5 ns              6.4 ns              7.5 ns
setup slack, worst corner and mode  +0.570 ns           +1.637 ns           +0.359 ns           +1.058 ns
goal                                +0.100 ns           +0.300 ns           +0.100 ns           +0.300 ns
hold slack, worst corner and mode   +0.089 ns           +0.089 ns           +0.078 ns           +0.078 ns
power, workload run                 11.38 mW            9.84 mW             56.88 mW, own       49.14 mW, own
                                                                            11.25               9.69
power goal                          12.07 mW            10.30 mW            own 12.14 mW        own 10.28 mW
die                                 487.68 x 971.46 um  (same)              2,207.52 x          (same)
                                    473,762 um2                             1,617.84 um
synthesized cells                   15,523              15,523              15,430              15,430
cell area, final                    281,670 um2         281,670 um2         417,646 um2         417,646 um2
wire length                         0.788 m             0.788 m             2.586 m             2.586 m
coverage, lines and branches        100% / 99.7%        100% / 99.7%        99.9% / 99.7%       99.9% / 99.7%
mutants, all and control            30/30, 20/20        30/30, 20/20        28/30, 19/20        28/30, 19/20
event latency, spread, link rate    10, 0, 7 cycles     10, 0, 7 cycles     10, 0, 7 cycles     10, 0, 7 cycles
==================================  ==================  ==================  ==================  ==================

Release 1.6, for comparison, at 7.5 ns: setup +0.503 / +0.663 ns, hold
+0.080 / +0.067 ns, tile 9.81 mW, the top's own 9.87 mW. Every goal of the
four configurations was met. The top's survivors at both grades are
``player3_return_slot_unreset`` (all 25), ``player0_run_send_time_unreset``
(all 29) and ``sram_load_outside_idle`` (control 90), which ``make
formal-mutants`` proves change no output (runs/mutants.rst).

The tile's slowest paths at 6.4 ns start at the ``position`` straps (into
``u_update.status[1]``, +0.570 ns) under their static budget; the top's is
the SRAM read of ``u_sram2`` (``A_DOUT[30]`` into its read register, +0.359
ns). Hold, the same at both grades, is ``u_update.frequency_value[32]`` into
``u_realign.multiplier[41]`` in the tile (+0.089 ns) and
``u_core_regs.lower_hold[3]`` into ``u_sram0`` at the top (+0.078 ns), both
at the fast corner.

Own checks
----------

Every own check passed on the release build, in ``make signoff``:

::

    check_floorplan dds_tile: 18 checks, 0 failed
    check_floorplan bicske_dds: 16 checks, 0 failed
    check-clocks: PASS
    check-flat-timing: both grades passed
    check-tm2-spacing: dds_tile PASS
    check-tm2-spacing: bicske_dds PASS
    check-ir-split: PASS  (tile 0.056 %, top 0.074 %)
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
    bench-grade: 8 of 8 runs passed
    formal: sine_lane PASS in 8880 ms
    formal-gating: PASS in 16 s
    equivalence-gating: the tree's netlist against release 76d0b72 PASS in 4 s
    formal-unreachable: lane_saturation PASS in 32896 ms
    formal-unreachable: lane_equivalence PASS in 9443 ms
    formal-mutants: crossing_hold PASS in 38117 ms
    formal-mutants: crossing_hold_156 PASS in 52043 ms
    formal-mutants: crossing_hold_wide PASS in 51649 ms
    formal-mutants: player3_return_slot_unreset PASS in 10804 ms
    formal-mutants: player0_run_send_time_unreset PASS in 7631 ms
    formal-mutants: sram_load_outside_idle PASS in 24565 ms
    formal-merge: a register write waits at most 8 cycles, and 8 is reached, PASS in 1109 ms
    formal-phase-accum: 737 paired bits equal to release 1.6, PASS in 620 ms
    formal-time-compare: equal to release 1.6, PASS in 2670 ms

Flat timing against the tile views agreed within 7 ps at every corner and
mode under both grades' constraints, with no boundary slack below zero.
Every fault target found its planted faults, the crossing proof's among
them at each clock ratio, and the three runs that must end in a
counterexample (one edge, five edges, unrelated clocks) did.

Hand-off
--------

``make handoff`` wrote and read back 25 views in build/handoff: the 21 of
release 1.6 and, for each level, the 133.33 MHz grade's constraints
(``LEVEL.133.func.sdc``, ``LEVEL.133.shift.sdc``), each read back in
OpenROAD with the parasitics of all three corners. ``make compare-lef
LEF_REFERENCE=/var/cache/bicske-release16/handoff`` (release 1.6's views):

::

    compare-lef: dds_tile: size ('487.68', '967.68') became ('487.68', '971.46')
    compare-lef: dds_tile: pin VDD shapes differ
    compare-lef: dds_tile: pin VSS shapes differ
    compare-lef: FAIL: 1 macros, 312 pins of .../dds_tile/dds_tile.lef
    compare-lef: PASS: 1 macros, 361 pins of .../bicske_dds/bicske_dds.lef

The tile's LEF differs as intended: one row taller, its supply straps
longer by that row, every signal pin unchanged. The top's LEF is release
1.6's. The integration tables (``make integration-tables``) and the unit
size tables (``make unit-sizes``) were written from this build.

Beside the release run
----------------------

In the release clone, after or beside the release run:

- ``make drc-extra THREADS=3``: all 862 rules of the kit's deck, no marker
  at either level (tile 8 min 59 s, top 19 min 28 s;
  runs/drc-extra-rules.rst). One GDS per level serves both grades.
- ``make antenna-strict``: no violation on either GDS, 31 rules each.
- ``make power-peak``: at 6.4 ns tile 20.31 mW, top 98.33 mW, its own
  16.78 mW; at 7.5 ns 17.33, 83.96 and 14.36 mW (runs/power-peak.rst).
- ``make integration-tables`` and ``make unit-sizes`` wrote the generated
  tables of doc/integration.rst and doc/size_*.rst.

Continuous integration (``.ci/run``, ``make ci``) ran in a clean clone with
an empty HOME at f33b509 in 14 minutes 16 seconds, with the record run
beside it, and at 289988c, after the release records, in 14 minutes 37
seconds with ``make power-peak`` running beside it.
