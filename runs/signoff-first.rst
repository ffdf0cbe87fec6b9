First full sign-off
===================

Both levels were rebuilt from a clean checkout (``make signoff-build`` at
eight threads) and judged by a whole ``signoff run`` with ``--record``, one
level at a time. The tile ran at commit c079691, the top at 5b2f2f0; the two
commits differ only in the top's sign-off configuration, so the tile's layout,
RTL and report are the same for both. ``runs/signoff.csv`` holds the recorded
figures.

Result: **SIGNOFF PASS** at ``dds_tile`` and at ``bicske_dds``.

Tile
----

The tile's first whole run, at commit c5646cf, ended OPEN on the mutant
check alone (25 of 30 caught); the better tests of commit 4342ab2 brought it
to 29 of 30, and the run below passed (7 minutes 21 seconds).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  crossings    2 of 2 items passed, 56 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 85 s
    PASS  equiv        5 of 5 items passed, 85 s
    PASS  corners      12 of 12 items passed, 85 s
    PASS  electrical   19 of 19 items passed, 86 s
    PASS  slack        42 of 42 items passed, 86 s
    PASS  exceptions   3 of 3 items passed, 145 s
    PASS  clocks       10 of 10 items passed, 145 s
    PASS  constrained  19 of 19 items passed, 145 s
    PASS  sdc          20 of 20 items passed, 146 s
    PASS  routing      6 of 6 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  lvs          9 of 9 items passed, 182 s
    PASS  bench        15 of 15 items passed, 229 s
    PASS  power        3 of 3 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 278 s
    PASS  ir           2 of 2 items passed, 287 s
    PASS  drc          3 of 3 items passed, 302 s
    PASS  mutants      2 of 2 items passed, 311 s
    PASS  rtl          6 of 6 items passed, 318 s
    SIGNOFF PASS dds_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Top
---

The top's first whole run, at commit c079691, failed four checks, all on
configuration rather than on the layout:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 3 unread inputs not listed under [[allow]]
            what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
    FAIL  crossings    2 of 3 items passed
            fail unlisted/func: 4733 crossings with no [[crossing]] entry
    FAIL  equiv        5 of 6 items passed
            fail macros: 16 of 1688 macro inputs differ from the synthesised
            netlist: u_tile3/scan_in[0], ...
    FAIL  rtl          5 of 6 items passed
            fail macros: 16 of 1688 macro inputs differ from the RTL

The handshake's synchronizers, the synchronized core reset into the APB side
and the held and read-data registers got their [[crossing]] entries; the byte
address bits and the APB enable, unread by design, got [[allow]] entries with
their reasons; and the tiles' scan inputs, tied low in the RTL and joined to
the top's chains by stitching, are held at zero for the comparison under
[[inserted]]. The same layout then passed in 16 minutes 44 seconds, most of them
in the DRC deck:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  bench        16 of 16 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  crossings    7 of 7 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  electrical   19 of 19 items passed, 81 s
    PASS  corners      12 of 12 items passed, 83 s
    PASS  slack        48 of 48 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  macros       11 of 11 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  gatesim      24 of 24 items passed, 159 s
    PASS  constrained  19 of 19 items passed, 163 s
    PASS  clocks       16 of 16 items passed, 163 s
    PASS  exceptions   3 of 3 items passed, 163 s
    PASS  sdc          21 of 21 items passed, 163 s
    PASS  power        4 of 4 items passed, 229 s
    PASS  rtl          6 of 6 items passed, 266 s
    PASS  ir           2 of 2 items passed, 289 s
    PASS  mutants      2 of 2 items passed, 324 s
    PASS  routing      5 of 5 items passed, 326 s
    PASS  lvs          11 of 11 items passed, 426 s
    PASS  drc          3 of 3 items passed, 997 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bicske_dds: 30 passed; not applicable: frozen, rebuilt, faults, record

Main figures
------------

==================================  ============  ============  ===============
figure                              dds_tile      bicske_dds    limit
==================================  ============  ============  ===============
setup slack, slow corner (ns)       +0.554        +0.248        0
hold slack, worst corner (ns)       +0.048        +0.058        0
clock insertion (ns)                1.03          1.61          2.7 / 4.6
clock skew, own registers (ns)      0.19          0.18          0.6 / 0.8
clock-pin slew, typical (ps)        55            67            150
static IR drop                      0.107%        0.110%        2.0% / 1.0%
power, workload (mW)                16.5          95.8
die (um)                            504.96 x      2,420.64 x
                                    1,005.48      1,651.86
cell area (um2)                     297,518       450,849
synthesized cells                   17,479        20,384
lines / branches covered            100 / 99.7%   99.3 / 98.9%  90%
mutants caught, all / control       97% / 100%    87% / 90%     85% / 70%
DRC, LVS, router markers            0, clean, 0   0, clean, 0   none
==================================  ============  ============  ===============

Own checks
----------

``make checks`` on the same build, after both runs:

- ``check-clocks``: tile insertion 1.13 ns and skew 0.19 ns at the slow
  corner; top insertion 1.67 ns, tile clock pins within 0.042 ns, the top's
  registers within 0.194 ns of the tile flops, and 0.304 ns of skew across
  all 11,728 registers of the block (slow corner; smaller at typical and
  fast). The constraints set no clock-path slew limit.
- ``check-flat-timing``: on all 1,090 tile boundary pins the top timed with
  the tile views agrees with flat timing within 7 ps, in both modes at all
  three corners.
- ``check-tm2-spacing``: no TopMetal2 pair breaks TM2.bR at either level.
- ``check-ir-split``: 0.107% in the tile (share 2.0%) and 0.110% at the top
  (share 1.0%). Its first version read the report's figures wrongly and
  failed on a good report; it was mended and then seen to fail on a copy of
  the report with the top at 1.3%.
- ``check-scan-shift``: every chain of both levels flushes a pattern.
- ``check-reset-states``: no control output is unknown after either reset.

Not covered
-----------

Sign-off checks no release bars here (``--release`` was not run), no
[[fault]] entries and no [[rebuilt]] views. The remaining mutant survivors
and their reasons are in the record of the better tests
(runs/mutants.rst).
