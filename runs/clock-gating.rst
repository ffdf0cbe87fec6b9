Clock gating of release 1.4
===========================

Release 1.4 puts the registers that hold a value for many cycles on clock
gates at both levels and derives both outlines again from the smaller
logic. This record follows the plan (doc/spec.rst, section Clock gating)
from the query of the release 1.3 netlists to the sign-off figures of the
record run. Figures name their run: "1.3" is the sign-off run of release
1.3 at commit 76d0b72, "record" the record run of release 1.4 (``make
signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on the layout of commit
d0d5781, with the top's sign-off run repeated after the fault patch of the
next commit; its figures were committed at ac6a91f). The release run at
ac6a91f rebuilt the same layout (runs/release-1.4.rst).

Query and plan
--------------

``make held-register-table`` reads the final netlists of the release 1.3
build with the activity and instance power of its sign-off run and writes
doc/held_registers.rst. It finds 936 held bits in the tile (786 in banks
that the rule gates) and 2,571 at the top (1,956 to gate), whose flops drew
4.40 mW in the tile and 10.92 mW at the top in the 1.3 run. Most enables
are on in under 2% of the workload's cycles. The query cannot name one
enable for a register loaded from two sources under two conditions, nor
for counters, so the RTL applied the rule to those banks by their load
conditions (a player's next segment, the queue heads, the unknown opcode
count). ``make held-register-table-bad-input`` shows the script stopping
on an activity file without the lines of one enable.

The plan was reviewed before the layout runs of the gated RTL (rows G1 to
G10 of doc/design_review.rst). Three findings changed the plan: the tile's
die had been taken for its core (G1), the enable budget was too small
(G5), and realign's gate drove 237 flops (G10), so realign was split into
four gates and lost its offset and delta selects.

Banks and gates
---------------

======================  ==============================  =====  =====  ================
level                   units                           gates  flops  largest gate
======================  ==============================  =====  =====  ================
``dds_tile``            update control, both queues,    21     1,036  64
                        accumulator slope, amplitude
                        step, realign (4)
``bicske_dds``          ramp players (13 each),         65     2,467  64
                        register file (10), time base,
                        APB read data and held request
======================  ==============================  =====  =====  ================

The specification lists the banks by unit and those left on the free
clock. Every gate's test enable is ``scan_mode``, so every gated flop is in
its chain (four tile chains of 509; at the top four chains of 820 or 821
top flops and the tiles' 2,036, and one of 92 on ``pclk``), and the scan
shift checks pass in zero delay and with fast-corner delays. Two fault
entries at each level tie one gate's test enable low in the final netlist,
and both scan shift checks then fail (tests/faults/README.rst).

One fault came up on the way. The tile's own bench with random start
values begins in reset without a falling reset edge, and the amplitude
step, on a closed gate, kept its start value. Sign-off's mutant check
stopped on that run (review row T1). The gates of banks with a reset now
stay open while the reset is asserted, which changes nothing in silicon,
and the proof against release 1.3 takes an edge at which the clear ends
as cleared (``race: hold``), since the release is timed.

Proofs
------

====================================  =======================  ========
proof                                 verdict                  time
====================================  =======================  ========
gated tile against release 1.3        equivalent (exit 0)      4 s
three tile faults (a gate's enable    each different (exit 1)  21-28 s
without one load condition)
gated top against release 1.3         equivalent (exit 0)      3 s
two top faults                        each different (exit 1)  22-25 s
====================================  =======================  ========

Both hold ``scan_en`` and ``scan_mode`` at 0, because in test mode every
gate is open and the gated registers load in every cycle (row G6). Each
compares the synthesized netlist of the tree with the RTL of 76d0b72;
sign-off's ``equiv`` and ``rtl`` then hold the layout to the tree's RTL.

Cells and area
--------------

========================================  ===========  ===========
figure                                    1.3          record
========================================  ===========  ===========
tile, synthesized cells                   17,282       15,435
top's own logic, synthesized cells        19,312       15,355
tile die (um2)                            507,727      471,918
tile utilization, placed and final        58.9%, 60.2% 59.5%, 61.9%
top die (um2)                             3,998,560    3,571,414
========================================  ===========  ===========

Gates, tree and enables
-----------------------

The clock stage moves each gate to the centre of its registers and reports
each gate's registers, spread, arrivals and enable slack
(``reports/cts.gates.rpt`` and, on extracted wires, ``eco.gates.rpt`` in
the tile and ``final.gates.rpt`` at the top). In the record build:

=========================================  ==============  ==============
figure                                     ``dds_tile``    ``bicske_dds``
=========================================  ==============  ==============
gates, registers on them, most on one      21, 1,036, 64   65, 2,467, 64
gate's clock pin to its registers (ns)     0.51 to 0.79    0.37 to 0.91
worst enable slack, slow corner (flow)     +0.56 ns        +0.79 ns
clock insertion, slow (check-clocks)       1.125 ns        1.977 ns
skew, slow (check-clocks)                  0.173 ns        0.481 ns
tile clock pins, spread                                    0.231 ns
top registers against the tile flops                       0.276 ns
clock slew, typical (sign-off)             60 ps           55 ps
=========================================  ==============  ==============

A gated register sees its clock 0.37 to 0.91 ns after its gate, more than
the plan's first guess and within the corrected budget (review row G5).
Every enable keeps more than 0.5 ns. The spread of the tile clock pins grew
from 0.050 to 0.231 ns against the limit of 0.3 ns, with the gated tree at
the top.

Timing and area
---------------

==========================================  ===========  ===========
figure (sign-off)                           1.3          record
==========================================  ===========  ===========
tile setup, hold (ns)                       +0.568,      +0.626,
                                            +0.025       +0.087
top setup, hold (ns)                        +0.405,      +0.581,
                                            +0.044       +0.096
tile synthesized cells                      17,282       15,435
top's own synthesized cells                 19,312       15,355
tile cell area, final (um2)                 295,352      281,925
top cell area, final (um2)                  424,662      415,140
tile die (um2)                              507,727      471,918
tile utilization, placed and final          58.9%,       59.5%,
                                            60.2%        61.9%
top die (um2)                               3,998,560    3,571,414
==========================================  ===========  ===========

Power
-----

Power is sign-off's, on the workload run at the typical corner without
cell delays. The tables are written by ``scripts/power_split.py`` from the
report and instance table of each run. In the top's instance table the
tiles count nothing; each counts in the macro group with its own run's
power (15.75 mW in release 1.3, 9.93 mW in release 1.4).

The tile:

=======================  =====  ======
group (mW)               1.3    record
=======================  =====  ======
clock network            3.95   2.52
sequential               10.59  6.21
combinational            1.21   1.20
macros                   0.00   0.00
total                    15.75  9.93
own (total less macros)  15.75  9.93
=======================  =====  ======

=========================  =====  ======
instances (mW)             1.3    record
=========================  =====  ======
``u_update`` registers     5.268  1.190
clock tree buffers         3.946  2.478
other logic and buffers    1.437  1.425
``u_lane1`` registers      1.288  1.289
``u_lane0`` registers      1.289  1.286
``u_phase`` registers      1.052  0.881
``u_chain`` registers      0.785  0.779
``u_amplitude`` registers  0.534  0.455
``u_realign`` registers    0.150  0.106
clock gates                0.002  0.044
spare cells                0.000  0.000
=========================  =====  ======

The top:

=======================  =====  ======
group (mW)               1.3    record
=======================  =====  ======
clock network            7.46   3.53
sequential               18.49  5.35
combinational            0.87   0.88
macros                   63.10  39.83
total                    89.92  49.59
own (total less macros)  26.82  9.76
=======================  =====  ======

==================================  =====  ======
instances (mW)                      1.3    record
==================================  =====  ======
clock tree buffers                  7.458  3.394
``u_player3`` registers             3.000  0.166
``u_player1`` registers             2.999  0.164
``u_player0`` registers             2.998  0.167
``u_player2`` registers             2.997  0.163
``u_core_regs`` registers           1.842  0.197
other logic and buffers             0.872  0.884
``u_dac_out`` registers             0.807  0.803
``u_time_base`` registers           0.805  0.715
``u_chain_merge`` registers         0.778  0.780
``u_link_rx`` registers             0.710  0.718
``u_sram1`` registers               0.347  0.347
``u_sram0`` registers               0.345  0.344
``u_sram2`` registers               0.345  0.343
``u_sram3`` registers               0.343  0.344
clock gates                         0.001  0.132
``u_apb_regs`` registers            0.129  0.067
SRAMs                               0.095  0.095
``u_segment_arbiter`` registers     0.021  0.021
``u_core_reset`` registers          0.012  0.012
spare cells                         0.008  0.000
``u_apb_reset`` registers           0.004  0.005
tiles (counted in the macro group)  0.000  0.000
==================================  =====  ======

The tile's power fell by 37% (goal 15%) and the top's own power by 64%
(goal 25%). Almost all of it is the clock pins of the gated flops and the
tree below the gates: the players' registers fell from 3.0 to 0.17 mW each
and the tile's update control from 5.27 to 1.19 mW. The 65 top gates and the
21 tile gates cost 0.13 and 0.04 mW. Combinational power did not move.

Not run
-------

- No power was measured at placement: sign-off's power check needs a
  routed layout, and the router's own power report read 7.55 mW where
  sign-off read 9.93 mW on the same routed tile, a difference whose cause
  was not found.
- The workload leaves many enables off in every cycle (0.0% in the query),
  so the power figures say nothing of a workload that loads those banks
  often.
- Enable faults (a gate enable stuck at 1) are outside scan's reach with
  ``scan_mode`` as test enable (row G8).
