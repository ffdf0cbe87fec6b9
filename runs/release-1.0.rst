Release 1.0
===========

Release 1.0 is commit 0273bd0. A clean clone of it, with an empty build
folder and an empty HOME, was built and judged with::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release
    make handoff THREADS=8

Synthesis, both flows to GDS, the tile's views, the two sign-off runs and
the project's own checks took 15 minutes 47 seconds, and the hand-off views
1 minute 33 seconds. ``signoff run --release`` gave SIGNOFF PASS at both
levels, every own check passed, and every hand-off view was built and read
back. Nothing was open: the project has no signoff/pending and no
tb/pending. The stage figures equal those of the closure run at 1218d62
(runs/closure.rst) to the last digit, and so do the sign-off figures, apart
from simulation times and the tile's mutant scores below.

Tile
----

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    N/A   macros       the layout holds no macro
    PASS  structure    6 of 6 items passed, 12 s
    PASS  antenna      1 of 1 items passed, 31 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  bench        15 of 15 items passed, 46 s
    PASS  equiv        5 of 5 items passed, 46 s
    PASS  crossings    2 of 2 items passed, 48 s
    PASS  parasitics   3 of 3 items passed, 59 s
    PASS  corners      12 of 12 items passed, 60 s
    PASS  electrical   19 of 19 items passed, 63 s
    PASS  slack        42 of 42 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  exceptions   3 of 3 items passed, 97 s
    PASS  constrained  19 of 19 items passed, 97 s
    PASS  clocks       10 of 10 items passed, 97 s
    PASS  sdc          20 of 20 items passed, 97 s
    PASS  routing      6 of 6 items passed, 124 s
    PASS  lvs          9 of 9 items passed, 159 s
    PASS  gatesim      24 of 24 items passed, 174 s
    PASS  power        3 of 3 items passed, 178 s
    PASS  rtl          6 of 6 items passed, 191 s
    PASS  ir           2 of 2 items passed, 199 s
    PASS  drc          3 of 3 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 211 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed, 12 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dds_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels

At a release the tile's own bench (``tb/tile/dds_tile_tb.sv``, listed under
[[extra_bench]]) does not count, so the tile's mutants are judged by the
top's bench alone: 28 of 30 and 16 of 20 caught (bars 26 and 14), against
29 and 20 with both benches in the closure run. Coverage is the same,
100% of lines and 99.7% of branches.

Top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  crossings    7 of 7 items passed, 47 s
    PASS  bench        16 of 16 items passed, 47 s
    PASS  macros       11 of 11 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  electrical   19 of 19 items passed, 84 s
    PASS  corners      12 of 12 items passed, 85 s
    PASS  slack        48 of 48 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  constrained  19 of 19 items passed, 139 s
    PASS  clocks       16 of 16 items passed, 139 s
    PASS  exceptions   3 of 3 items passed, 140 s
    PASS  sdc          21 of 21 items passed, 140 s
    PASS  gatesim      24 of 24 items passed, 169 s
    PASS  power        4 of 4 items passed, 201 s
    PASS  routing      5 of 5 items passed, 224 s
    PASS  rtl          6 of 6 items passed, 242 s
    PASS  ir           2 of 2 items passed, 318 s
    PASS  drc          3 of 3 items passed, 352 s
    PASS  lvs          11 of 11 items passed, 364 s
    PASS  mutants      2 of 2 items passed, 452 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 42 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bicske_dds: 32 passed; not applicable: frozen, rebuilt

Own checks
----------

``make signoff`` ran the project's checks after both sign-off runs, on the
same build, and all passed:

===============================  ===========================================================
check                            result
===============================  ===========================================================
floorplan, both final databases  tile 18 of 18, top 16 of 16; tile 58.6% placed, 60.9% final
clock figures                    tile insertion 1.092 ns, skew 0.175 ns; top insertion
                                 1.835 ns, tile pins within 0.034 ns, top registers within
                                 0.232 ns of the tile flops, 0.330 ns across the block
flat timing against tile views   1,090 boundary pins, both modes, three corners, within 6 ps
TopMetal2 spacing (TM2.bR)       no fault at either level
IR-drop split                    0.081% (share 2.0%), 0.092% (share 1.0%)
scan shift, zero delay           4 tile chains of 512; 4 top chains of 2,932 and one of 92
scan shift, fast-corner delays   same chains, no timing check fired on a chain flop
four-state reset                 no unknown control output, both reset orders
===============================  ===========================================================

The top's delayed shift lists 2,486 timing-check violations on the SRAMs,
which lie on no chain (runs/scan-shift.rst). Each own check has a fault
entry in the configuration of the level it judges, and sign-off planted
each one in a copy of the project: 3 of 3 at the tile and 7 of 7 at the
top were caught (tests/faults/README.rst).

Hand-off views
--------------

``make handoff`` wrote these files into build/handoff and read each one
back (build/handoff/manifest.csv also holds their sources and hashes):

======================================  ============  ================  ======
file                                    bytes         corner            mode
======================================  ============  ================  ======
dds_tile/dds_tile.gds                   23,708,958    all               all
dds_tile/dds_tile.lef                   133,534       all               all
dds_tile/dds_tile.v                     3,142,686     all               all
dds_tile/dds_tile.pg.v                  4,307,046     all               all
dds_tile/dds_tile.func.sdc              134,327       all               func
dds_tile/dds_tile.shift.sdc             133,790       all               shift
dds_tile/dds_tile_slow.spef             27,545,139    slow              all
dds_tile/dds_tile_typ.spef              27,545,138    typ               all
dds_tile/dds_tile_fast.spef             27,545,139    fast              all
dds_tile/dds_tile_slow_1p08V_125C.lib   1,035,529     slow_1p08V_125C   func
dds_tile/dds_tile_typ_1p20V_25C.lib     1,037,026     typ_1p20V_25C     func
dds_tile/dds_tile_fast_1p32V_m40C.lib   1,041,014     fast_1p32V_m40C   func
bicske_dds/bicske_dds.gds               67,489,782    all               all
bicske_dds/bicske_dds.lef               159,480       all               all
bicske_dds/bicske_dds.v                 5,564,732     all               all
bicske_dds/bicske_dds.pg.v              7,862,278     all               all
bicske_dds/bicske_dds.func.sdc          170,802       all               func
bicske_dds/bicske_dds.shift.sdc         171,058       all               shift
bicske_dds/bicske_dds_slow.spef         55,454,866    slow              all
bicske_dds/bicske_dds_typ.spef          55,454,865    typ               all
bicske_dds/bicske_dds_fast.spef         55,454,866    fast              all
======================================  ============  ================  ======

Not run
-------

- No chip-level trial of the block: its supply join, halos and pin access
  rest on the abstract and the integration notes.
- The kit's stricter antenna deck was not run on the GDS.
- The timed scan shift ran at the fast corner only, without derates, and
  the capture cycle in scan mode is timed by neither mode.
- The SRAMs' power (64.1 mW of the top's 92.8 mW at the typical corner)
  comes from their Liberty model and is an estimate.

Correction, 2026-12-26: the 64.1 mW named above as the SRAMs' power is the
run's macro power, which counts each tile with its own run's power
(4 x 16.0 = 64.0 mW) together with the SRAMs. The SRAMs' share is about
0.1 mW, as the instance tables of the release 1.2 and 1.3 runs show, and
the top's own logic was about 28.7 mW. This run's instance table is no
longer at hand, so its SRAM share was not read.
