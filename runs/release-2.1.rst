Release 2.1
===========

Release 2.1 is commit cdacf39 (tag ``release-2.1``): the 512-segment
derivative ``bicske_dds_512`` beside the unchanged ``bicske_dds`` and
``dds_tile`` of release 2.0, each signed off at both grades on one layout.
A clean clone of it, with build/ linked to an empty cache folder and an
empty HOME, was built and judged with::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release
    make handoff THREADS=8

``make signoff`` ran the six configurations, the two grades of each level
side by side at four threads each, and then the project's own checks of
the three levels: synthesis, the three flows to GDS, the tile's views, the
six sign-off runs and the own checks took 102 minutes 23 seconds, and ``make handoff``
11 minutes 3 seconds (beside the DRC and antenna runs below). ``signoff run --release`` gave SIGNOFF PASS under every
configuration:

::

    SIGNOFF PASS dds_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS dds_tile_156: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bicske_dds: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS bicske_dds_156: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS bicske_dds_512: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS bicske_dds_512_156: 31 passed; not applicable: frozen, rebuilt, faults

Each top's ``levels`` check read its grade's tile run. The own checks'
faults are entries of the 133.33 MHz configurations, whose checks judge
both grades: 8 of 8 passed at ``dds_tile``, 16 of 16 at ``bicske_dds``
and 16 of 16 at ``bicske_dds_512``, and the grade bench's 4 of 4 at
``bicske_dds_156``. ``record`` passed everywhere: the tile and the base top
against release 2.0's record run at f33b509, the derivative against its
record run at e7ddeb5 (figures committed in dd4fd97). Nothing was open:
neither tb/pending nor signoff/pending exists. ``bicske_dds_eco`` was not
judged; it is release 1.3's configuration and stays at 76d0b72.

Layouts. The final DEFs of ``dds_tile`` and ``bicske_dds`` are equal, byte
for byte, to release 2.0's (its release build), as the base's synthesized
netlist is byte-identical to release 2.0's and its scripts give the same
stages; the derivative's final DEF equals that of its record build. The
GDS files differ from those builds only in the time stamp of their header.

Figures
-------

==================================  ================  ===============  ===================  ===============  ======================  ==================
figure                              ``dds_tile_156``  ``dds_tile``     ``bicske_dds_156``   ``bicske_dds``   ``bicske_dds_512_156``  ``bicske_dds_512``
==================================  ================  ===============  ===================  ===============  ======================  ==================
core period                         6.4 ns            7.5 ns           6.4 ns               7.5 ns           6.4 ns                  7.5 ns
setup slack, worst corner and mode  +0.570 ns         +1.637 ns        +0.359 ns            +1.058 ns        +0.152 ns               +1.216 ns
goal                                +0.100 ns         +0.300 ns        +0.100 ns            +0.300 ns        +0.100 ns               +0.300 ns
hold slack, worst corner and mode   +0.089 ns         +0.089 ns        +0.078 ns            +0.078 ns        +0.089 ns               +0.089 ns
power, workload run                 11.38 mW          9.84 mW          56.88 mW             49.14 mW         54.77 mW                47.34 mW
own power of a top                                                     11.25 mW             9.69 mW          9.13 mW                 7.88 mW
power goal                          12.07 mW          10.30 mW         own 12.14 mW         own 10.28 mW     own 12.14 mW            own 10.28 mW
die (um)                            487.68 × 971.46   (same)           2,207.52 × 1,617.84  (same)           2,207.52 × 1,738.80     (same)
die area (um2)                      473,762           473,762          3,571,414            3,571,414        3,838,436               3,838,436
synthesized cells                   15,523            15,523           15,430               15,430           15,627                  15,627
cell area, final (um2)              281,673           281,673          417,646              417,646          434,620                 434,620
wire length                         0.788 m           0.788 m          2.586 m              2.586 m          2.781 m                 2.781 m
coverage, lines and branches        100% / 99.7%      100% / 99.7%     99.9% / 99.7%        99.9% / 99.7%    99.0% / 99.0%           99.5% / 99.3%
mutants, all and control            30/30, 20/20      30/30, 20/20     28/30, 19/20         28/30, 19/20     28/30, 19/20            28/30, 19/20
event latency, spread, link rate    10, 0, 7 cycles   10, 0, 7 cycles  10, 0, 7 cycles      10, 0, 7 cycles  10, 0, 7 cycles         10, 0, 7 cycles
==================================  ================  ===============  ===================  ===============  ======================  ==================

Every goal of the six configurations was met, the derivative's outline
goal (2,207.52 × 1,738.80 um) and its locked limit of 3,900,000 um2
included. The derivative's own power is 2.1 mW (6.4 ns) below the base's:
its SRAM read data registers load through clock gates at the second edge
after a read, where the base's 256 load at every edge. Its survivors, the
same at both grades, are draw 10 (``u_core_regs.busy`` falling early in an
SRAM read's wait), 12 (``u_player0.run_send_time`` without reset) and 90
(``u_core_regs.idle_request`` inverted in ``sram_load``); the base's are
25, 27 and 90. ``make formal-mutants`` proves each to change no output
(runs/mutants.rst); sign-off counts them as survivors and both tops meet
their bars with them.

The tile's slowest path at 6.4 ns still starts at the ``position`` straps
(+0.570 ns), and the base top's is the SRAM read of ``u_sram2``, as in
release 2.0. The derivative's is ``u_player3.regular_valid`` into the chain
head (``u_chain_merge.chain_head[119]``, +0.152 ns at 6.4 ns), and at 7.5 ns
a ``link_data`` pin into its register (+1.216 ns); its SRAM read paths, now
two-cycle paths, keep 5.34 ns of setup at the slow corner
(runs/derivative-512.rst). Hold is +0.089 ns in the tile and in the
derivative and +0.078 ns at the base top, at the fast corner.

Own checks
----------

Every own check passed on the release build, in ``make signoff``
(excerpt of its log):

::

    check_floorplan dds_tile: 18 checks, 0 failed
    check_floorplan bicske_dds: 16 checks, 0 failed
    check_floorplan bicske_dds_512: 19 checks, 0 failed
    PASS outline: 2207.52 x 1738.80 um, 3838436 um2 (goal 3900000), +120.96 um against bicske_dds
    PASS pin order: the 359 signal pins of bicske_dds on their edges in its order (87 east, 142 south, 130 west)
    PASS south pin offsets: 359 of 359 pins at the offset of bicske_dds
    check-clocks: PASS   (both tops)
    bicske_dds_512 slow: insertion 2.000 ns at u_link_rx.pin_data[118]$_DFF_PP0_/CLK (limit 4.6)
    bicske_dds_512 slow: u_tile0/clk at 0.855 ns ... u_tile3/clk at 0.853 ns
    bicske_dds_512 slow: 3333 top registers against the tile flops at 1.845 ns, worst +0.155 ns (limit 0.4)
    bicske_dds_512 slow: 11477 registers flat, 8144 in tiles, skew 0.244 ns (limit 0.8)
    check-flat-timing: both grades passed   (each top; worst difference 7 ps)
    check-tm2-spacing: dds_tile PASS, bicske_dds PASS, bicske_dds_512 PASS
    check-ir-split: PASS (tile 0.056 %, bicske_dds 0.074 %, bicske_dds_512 0.106 %)
    check-registers dds_tile: 2040 registers, 2036 kept, 4 listed, 0 unlisted, 0 stale rows
    check-registers bicske_dds: 3381 registers, 3381 kept, 0 listed, 0 unlisted, 0 stale rows
    check-registers bicske_dds_512: 3427 registers, 3427 kept, 0 listed, 0 unlisted, 0 stale rows
    check-scan-shift and check-scan-shift-timed: dds_tile, bicske_dds, bicske_dds_512 PASS
    check-scan-capture: bicske_dds: banks seen holding with the enable off 149 of 149, loading with it on 149 of 149
    check-scan-capture: bicske_dds_512: banks seen holding with the enable off 153 of 153, loading with it on 153 of 153
    check-reset-states: PASS; check-reset-states-bicske_dds_512: PASS
    merge-wait: longest wait 8 cycles (base bench); derivative's bench: longest wait 1 cycle
    bench-grade: 8 of 8 runs passed
    bench-512: 12 of 12 runs passed
    equivalence-release-2.0: the tree's bicske_dds against release 71d5a14 PASS in 1 s
    formal-mutants: 14 proofs PASS (d512_busy_cleared_in_wait in 311 s)
    formal-two-cycle-read: proof PASS in 1761 ms, bound PASS in 2497 ms, reach PASS in 5836 ms

The proofs on the release 1.1 RTL, the gating proofs against release 1.3,
the unreachable-logic proofs, the merge's bound and the proofs against
release 1.6 passed as in release 2.0. Every fault target found its planted
faults, among them the two-cycle read proof's seven (a first-edge load, a
player read into an APB read's gap, an early capture, an access in a gap, a
cancelled read's gap closed, a command read ahead of the run, and an
induction too short, which ends undecided and counts as a failure) and the
planted difference against release 2.0.

At the derivative's scan capture, 8 banks and ways of the four SRAM read
data gates had no directed state, because their data come from the SRAMs,
whose outputs are unknown in the check; random patterns saw all 153 banks
hold and load.

Hand-off
--------

``make handoff`` wrote and read back 36 views in build/handoff: the 25 of
release 2.0, unchanged, and the derivative's GDS, LEF, netlists with and
without supplies, SPEF of three corners and constraints of both grades
(``bicske_dds_512.func.sdc``, ``bicske_dds_512.shift.sdc``,
``bicske_dds_512.133.func.sdc``, ``bicske_dds_512.133.shift.sdc``). ``make
compare-lef LEF_REFERENCE=/var/cache/bicske-release20/handoff`` (release
2.0's views) and ``make compare-lef-bicske_dds_512`` (the derivative
against the base top of this build):

::

    compare-lef: PASS: 1 macros, 312 pins of .../dds_tile/dds_tile.lef
    compare-lef: PASS: 1 macros, 361 pins of .../bicske_dds/bicske_dds.lef
    compare-lef: bicske_dds_512 against bicske_dds: size 2207.52 x 1617.84 became 2207.52 x 1738.8 um
    compare-lef: bicske_dds_512 against bicske_dds: FOREIGN bicske_dds 0 0 became bicske_dds_512 0 0
    compare-lef: bicske_dds_512 against bicske_dds: obstruction on Metal1 ... TopMetal2: the outline's rectangle, taller
    compare-lef: bicske_dds_512 against bicske_dds: pin VDD: 65 shapes became 68 (one more TopMetal2 strap at 1,645.18 to 1,649.18 um, the north ring side from 1,596.26 to 1,717.22 um)
    compare-lef: bicske_dds_512 against bicske_dds: pin VSS: 65 shapes became 68 (one more TopMetal2 strap at 1,637.18 to 1,641.18 um, the north ring side from 1,581.26 to 1,702.22 um)
    compare-lef: PASS: bicske_dds_512 against bicske_dds, 11 differences listed, 0 faults; signal pins by edge of bicske_dds: 87 east, 142 south, 130 west

The tile's and the base top's LEF files are release 2.0's. The derivative's
differs from the base's in its height, name, obstructions and supply
shapes, and in no signal pin. The integration tables (``make
integration-tables``) and the unit size tables (``make unit-sizes``) were
written from this build; the first changed only in the run they name.

Beside the release run
----------------------

In the release clone, after the release run, with the hand-off beside the
first two:

- ``make drc-extra-bicske_dds_512 THREADS=3``: all 862 rules of the kit's
  deck, no marker (18 min 32 s; runs/drc-extra-rules.rst). The tile's and
  the base top's GDS are release 2.0's layouts, which passed the same deck
  in its release clone; they were not run again.
- ``make antenna-strict-bicske_dds_512``: 31 rules, no violation (17 min
  47 s).
- ``make power-peak`` (6.4 ns): tile 20.31 mW, ``bicske_dds`` 98.33 mW of
  which 16.78 mW its own, ``bicske_dds_512`` 97.61 mW of which 15.99 mW its
  own (runs/power-peak.rst).
- ``make integration-tables`` and ``make unit-sizes`` wrote the generated
  tables of doc/integration.rst and doc/size_*.rst, doc/size_bicske_dds_512.rst
  among them.

Continuous integration (``.ci/run``, ``make ci``) ran in a clean clone with
an empty HOME at cdacf39 in 18 minutes 58 seconds, beside the release run.
