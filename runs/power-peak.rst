Power at placement and on a chosen run
======================================

Sign-off prices power on the bench's workload run. The bench runs the final
netlist of a level (the tile as ``u_tile0`` inside the top's bench, the top
with its tiles as RTL) without cell delays, counts the toggles of every net,
and the open timer prices each instance at the typical corner with
extracted parasitics and the SDC's port loads and drivers. The top counts
each tile with the power of the tile's own run. Release 1.4 read 9.93 mW for
the tile and 9.76 mW for the top's own logic (``power_mw -
macro_power_mw``). This record finds why the router's own power report read
less, adds an estimate to the flow that the next changes can be judged with
before routing, and sets sign-off's power up for other bench runs, such as
the peak-activity run that the bench is to get.

Figures name their build. "1.4" is the release build of commit ac6a91f
with its sign-off folders. "1.5" is our build of commit 28c1987 (``make
THREADS=3 final``). Commits a036f8a to a56be66 build the same placed and
final DEFs (same hashes). The estimates of 1.5 ran with the scripts of
a4156a0, and its sign-off figures come from ``signoff run --only power``
with the configurations of 28c1987 (``build/signoff/power-LEVEL``),
repeated with those of a56be66.

Router against sign-off
-----------------------

The tile layout record of release 1.4 read 7.55 mW from the router's
``report_power`` on a routed tile where sign-off read 9.93 mW. That trial
build (commit 56858ca) is gone, so we repeated the comparison on the 1.4
tile with every input taken from sign-off's own power folder: its
Liberty (the platform's typical cells), its extracted SPEF, its port loads
and drivers (``ports.sdc``) and its activity file, whose toggle rates and
duties we gave the router pin by pin with ``set_power_activity``. Sign-off's
script reads no clocks, so none were read.

=====================================  ============  ==============
input                                  sign-off      router session
=====================================  ============  ==============
layout                                 1.4 final     1.4 final
activity                               workload,     the same file,
                                       ``u_tile0``   every pin
pins with activity                     100%          65,017 pins set
gated clock pins                       own rates     own rates
corner and Liberty                     typical       typical, same
                                                     file
parasitics                             own SPEF      the same SPEF
port loads and drivers                 20 fF,        the same
                                       ``buf_4``     ``ports.sdc``
total                                  9.934 mW      7.322 mW
=====================================  ============  ==============

Switching power (2.343 mW) and leakage (0.003 mW) agree to the last digit.
The whole difference is internal power, and nearly all of it is in the
flops:

==============  ==================  ================  ===================
class           internal, sign-off  internal, router  switching, both
                (mW)                (mW)              (mW)
==============  ==================  ================  ===================
flops           6.036               3.434             0.176
clock buffers   1.118               1.118             1.359
clock gates     0.043               0.043             0.001
other cells     0.389               0.380             0.808
==============  ==================  ================  ===================

The kit's scan flop (``sg13g2_sdfrbpq_1``) describes the internal power of
each input pin by state: on ``CLK`` seven groups with a ``when`` condition
for the states in which the flop keeps its value, and one group without a
condition; on ``D`` one group for ``!CLK * RESET_B * !SCE`` and one without a
condition, with the same tables. Liberty's group without a condition is the
default for the states that no condition covers. The router weighs it so,
by the share of time in which no condition holds. Sign-off's timer adds it
in full on top of the conditional groups, so each toggle of such a pin is
counted about twice. We priced three flops by hand from the Liberty tables,
with the router's pin slews and loads and the workload's toggle rates and
duties (conditions taken as independent signals):

==============================  ========  ======  ==========  ===========
flop, internal power (uW)       sign-off  router  all groups  default by
                                                  in full     share
==============================  ========  ======  ==========  ===========
``u_update.epoch[6]``, gated    0.327     0.164   0.327       0.164
``u_update.slope_value[8]``     5.431     2.933   5.432       2.942
``u_lane1.coarse_sine[2]``      6.007     3.593   6.033       3.670
==============================  ========  ======  ==========  ===========

``epoch[6]`` shows it plainly: its clock is stopped, so its power is the
``D`` pin's toggles (8.0 per us), and sign-off prices each at twice the
0.020 pJ of the table. The output pin's groups are weighed by their
related pins in both tools, which is why the other flops differ by less
than half.

The same session on the 1.4 top, from sign-off's top folder, read 7.40 mW
of own power against 9.76 mW: again all of it the flops' internal power
(2.89 against 5.25 mW), with clock buffers, gates and other cells equal.
Sign-off is the project's sign-off and was not changed. Its goals compare
like with like, since release 1.3's figures were counted the same way. By
the Liberty's default rule its flop power reads about 2.6 mW high in the
tile (26% of the total) and 2.4 mW in the top's own logic (24%), a point for
the sign-off's owners. Every other figure in this record is counted as
sign-off counts.

Estimate at placement and after the tree
----------------------------------------

``make power-place-LEVEL`` and ``make power-cts-LEVEL`` price the placed
layout and the clock stage's layout (``flow/power.tcl``). The estimate runs
in the open timer, which counts internal power as sign-off does.

- Activity comes from the workload run of the placed netlist, in the
  simulator, with the level's netlist in place of its RTL (the tile as all
  four copies, counted at ``u_tile0``; the top with its tiles as RTL). The
  placed netlist holds the scan flops, port buffers, reset tree and repair
  that the final netlist keeps, so 100% of its pins are annotated. RTL
  activity or the synthesized netlist's would miss them: the synthesized
  netlist's activity reached 72% of the clock stage's pins and read 11.78
  mW for the 1.4 tile (+19%), because what propagation fills in from
  defaults is overpriced.
- The clock stage's layout takes the same nets' activity. Its tree and
  repair buffers take theirs by propagation from their inputs, which is
  exact for buffers. 93% (tile) and 84 to 86% (top) of its pins are
  annotated. A simulation of the clock stage's own netlist gave the same
  10.167 mW on the 1.4 tile.
- Wires are the flow's placement estimates for the level at the typical
  corner. Before the tree, each clock net would drive a thousand flops with
  a slow edge, which doubled the flops' internal power (11.96 mW), so the
  clock pins take the slew of a built tree (60 ps in the tile, 55 ps at
  the top, sign-off's clock slew at the typical corner in 1.4).
- The simulation takes 69 s for the tile (four gate-level copies) and 20 s
  for the top at 3 threads, the estimate of a stage 5 to 15 s. The
  simulation is repeated only when the placed netlist, RTL, bench, cases
  or ``POWER_RUN`` change. Two runs of both levels wrote the same SAIF and
  the same figures.
- The estimate stops where the simulated nets reach under 80% of the pins
  (``make power-cts-bad-input``, one net in ten: 9.3%, stopped).

Own power against sign-off (mW):

=========  =====  ========  ===============  ============
build      level  sign-off  after the tree   at placement
=========  =====  ========  ===============  ============
1.4        tile   9.934     10.167 (+2.4%)   7.483 (-24.7%)
1.4        top    9.762     9.913 (+1.5%)    6.262 (-35.9%)
1.5        tile   9.965     10.205 (+2.4%)   7.480 (-24.9%)
1.5        top    9.948     10.177 (+2.3%)   6.327 (-36.4%)
=========  =====  ========  ===============  ============

After the clock stage the estimate lies within 2.5% of sign-off at both
levels. The rest is the tree on placement wires against extracted ones and
the repairs of routing. By group, 1.4 tile (the top's follows the same
pattern):

=======================  ========  =========  =========
group (mW)               sign-off  clock      placement
=======================  ========  =========  =========
clock network            2.52      2.70       0.06
sequential               6.21      6.21       6.18
combinational            1.20      1.25       1.24
total                    9.93      10.17      7.48
=======================  ========  =========  =========

The estimate's groups are the timer's (clock network: cells on a clock
net), close to sign-off's. After the tree every register unit lies within
5% of sign-off's at both levels, the clock tree buffers read 6 to 8% high,
and the other logic 4% high in the tile and 11 to 17% low at the top.

At placement the estimate misses the 10% by the clock tree, which does not
exist yet: 2.48 mW in the tile and 3.39 mW at the top in 1.4. The register
units lie within 3% of sign-off there, and the clock gates, which drive
their whole bank before the tree, read 16 to 29% high. A tree built in the
same session by the open timer's own tree builder was tried and dropped:
it builds another tree than the flow's, and its buffers took no activity
from the gates above them. A scale factor on the clock nets' capacitance would
have to be fitted to these same builds. Ideas judged at placement should
therefore be run through the clock stage (23 s in the tile, 32 s at the
top) and judged by ``make power-cts-LEVEL``. ``make power-place-LEVEL``
serves for the registers and logic alone.

Power on a chosen run
---------------------

A configuration's [vars] reach a string setting, so ``[power] workload =
"$power_run"`` takes ``-D power_run=...``. We tried it on the 1.5 tile:
the default ``test=workload`` gave the same figures to the last digit, and
the bench's run ``test=ramps,pclk_offset_ns=8.3`` read 10.93 mW. ``from_ns``
and ``to_ns`` are substituted too (the bench got ``+so_from_ns``), but a
[vars] entry is a string, and a string is taken as the name of a FIGURE that
the run prints: ``"0"`` was refused, and a time past the run's end
(``"1e9"``) too. No value of a variable means "the whole run", so a window
in the main configuration could not keep today's figure.

The least surprising way is sign-off's own for variants: each level
includes ``signoff/power/$power_run.toml``, a small file that holds the
run's [power] settings, numbers and all. ``workload.toml`` names
``test=workload`` and is the default. ``peak.toml`` names the ``ramps``
run and its peak window by the FIGURE names that the run prints. A
window in such a file worked (``from_ns = 185000`` in a trial file: the
second half of the workload read 11.76 mW in the tile).

The top counts each tile with the power of the tile's own run, and a run
of the power check alone does not serve as that: a copy of the tile's
power-only run in ``build/signoff/dds_tile``, or ``[[macro]] report``
pointing at it, both left the tiles at 0 mW. ``make power-peak`` therefore runs the tile first,
writes the tile's figure as ``[power] macro_mw.dds_tile`` into the tile's
run folder (``scripts/block_power.py``, which stops unless the power check
passed), and runs the top with ``-D tile_power=`` that file. By default the
top includes ``signoff/power/tiles_own_run.toml``, which sets nothing.

=====================  ==================================================
target or variable     use
=====================  ==================================================
``make power-peak``    sign-off's power on ``signoff/power/$(POWER_PEAK)``
                       at both levels, into ``build/signoff/power-RUN-LEVEL``
``POWER_PEAK``         the run's file name, ``peak`` by default
``POWER_BESIDE``       runs to list beside it (``workload``)
``power_run``          [vars] of both configurations, ``workload``
``tile_power``         [vars] of the top, ``signoff/power/tiles_own_run.toml``
``make power-place-``  the estimate at placement and after the tree;
``LEVEL``, ``power-``  ``POWER_RUN`` gives the bench's plusargs
``cts-LEVEL``          (``test=workload``)
=====================  ==================================================

The default gives exactly today's figures: on 1.5, the power-only runs
with the configurations of 28c1987 and with those of a56be66 wrote equal
figures at both levels (tile 9.965481538115741 mW, top 10.04277667447788
mW with no tile run at hand), with the same bench command.

Peak window
-----------

The bench's run ``ramps`` ends with a peak window (case ``peak``): every
player streams 16-cycle segments and restarts every 400 cycles, a link
message fills every seven-cycle slot, every event begins with a realign,
and APB writes SRAM 1 above the words that player 1 plays and reads them
back. The run prints the window's bounds (``FIGURE peak_from_ns`` 504,630
and ``peak_to_ns`` 533,715), and ``signoff/power/peak.toml`` names the run
and the window. ``make power-peak THREADS=6`` ran on the build of the
release 1.5 record run (commit fc91495) in 4 min 18 s, with the tiles
counted on the same window. The workload column is the record run's own.

Tile (mW):

=======================  ========  =====
group (mW)               workload  peak
=======================  ========  =====
clock network            2.41      2.56
sequential               6.22      9.20
combinational            1.18      5.47
macros                   0.00      0.00
total                    9.81      17.24
own (total less macros)  9.81      17.24
=======================  ========  =====

=========================  ========  =====
instances (mW)             workload  peak
=========================  ========  =====
other logic and buffers    1.407     5.881
clock tree buffers         2.366     2.511
``u_lane1`` registers      1.288     1.925
``u_lane0`` registers      1.286     1.915
``u_update`` registers     1.187     1.664
``u_phase`` registers      0.890     1.318
``u_chain`` registers      0.785     0.968
``u_amplitude`` registers  0.453     0.560
``u_realign`` registers    0.105     0.441
clock gates                0.044     0.053
spare cells                0.000     0.000
=========================  ========  =====

Top (mW), with the four tiles in the macro group at their peak figure:

=======================  ========  =====
group (mW)               workload  peak
=======================  ========  =====
clock network            3.65      3.83
sequential               5.36      6.89
combinational            0.78      3.43
macros                   39.34     69.24
total                    49.13     83.38
own (total less macros)  9.79      14.15
=======================  ========  =====

==================================  ========  =====
instances (mW)                      workload  peak
==================================  ========  =====
other logic and buffers             0.922     3.575
clock tree buffers                  3.376     3.538
``u_dac_out`` registers             0.798     1.207
``u_link_rx`` registers             0.726     1.063
``u_chain_merge`` registers         0.783     0.952
``u_time_base`` registers           0.711     0.722
``u_sram1`` registers               0.347     0.330
``u_sram2`` registers               0.344     0.323
``u_sram3`` registers               0.343     0.321
``u_sram0`` registers               0.343     0.315
``u_player1`` registers             0.165     0.337
``u_player3`` registers             0.167     0.334
``u_player0`` registers             0.163     0.326
``u_player2`` registers             0.163     0.324
SRAMs                               0.095     0.293
``u_core_regs`` registers           0.198     0.214
clock gates                         0.133     0.148
``u_apb_regs`` registers            0.068     0.082
``u_segment_arbiter`` registers     0.021     0.021
``u_core_reset`` registers          0.012     0.012
``u_apb_reset`` registers           0.004     0.004
spare cells                         0.000     0.000
tiles (counted in the macro group)  0.000     0.000
==================================  ========  =====

In the peak window the tile takes 17.24 mW, 1.76 times its workload power,
and the top's own logic 14.15 mW, 1.45 times. Most of the rise is logic
outside the registers (the lanes' multipliers and the realign product,
which the workload holds still for long stretches) and the flops of the
units whose gates the workload seldom opens. The clock network rises by
6% in the tile and 5% at the top, so the gated branches open little more
than in the workload. The block then draws 83.38 mW against 49.13 mW. The
release goals stay on the workload run.

Not measured or open
--------------------

- Glitch power. Sign-off and the estimate both count toggles of a run
  without cell delays.
- The estimate at placement leaves out the clock tree (25% of the tile,
  36% of the top's own power), so it misses 10% there.
- The estimate's simulation runs in four states from unknown registers,
  where sign-off's runs in two states from random ones. Nets that stay
  unknown count no toggles (373 nets of the 1.4 tile for the whole run,
  mostly the tail entries of both ramp queues, which the workload never
  loads). The register units agree within 5% all the same.
- The 7.55 mW of the trial build at 56858ca was not repeated, since that
  build is gone. On 1.4 the router read 7.32 mW with sign-off's SPEF and
  7.38 mW with the flow's, and 6.01 mW at the slow corner.
- The router and the hand pricing of flops ran in scratch sessions from
  sign-off's power folder of 1.4 and are not part of the flow.
- ``to_ns`` and ``from_ns`` cannot come from a variable without a window in
  every run. They go into the run's file under ``signoff/power``.
- Sign-off's count of a flop pin's unconditional internal power group is
  reported above and not worked round.

Release 1.6
-----------

``make power-peak THREADS=4`` on the release 1.6 build (the clean clone of
5de3ce6, after its release run) took 5 minutes 28 seconds:

==================================  ==============  ==============
figure, peak window of ``ramps``    release 1.5     release 1.6
==================================  ==============  ==============
tile                                17.24 mW        17.24 mW
top, total                          83.38 mW        83.81 mW
top's own (total less macros)       14.15 mW        14.57 mW
==================================  ==============  ==============

The window is unchanged (504,630 to 533,715 ns). The top's layout changed
with this release's RTL and the timed ``scan_en``, and its own power rose
by 0.42 mW; we did not break the difference down by unit. The tile's power
did not change.

Release 2.0
-----------

``make power-peak`` now runs the configurations of one grade,
``POWER_GRADE=_156`` (6.4 ns, the default) or ``POWER_GRADE=`` (7.5 ns). Both
ran on the release 2.0 build (the clean clone of 71d5a14, after its release
run): the 7.5 ns one before that variable existed, as ``make power-peak``
of the release commit, and the 6.4 ns one with the variable, whose table
step needed the shell variable of its folder names braced (fixed at the
commit after 71d5a14) and then ran again whole.

==================================  ==============  ==============  ==============
figure, peak window of ``ramps``    release 1.6     2.0 at 7.5 ns   2.0 at 6.4 ns
==================================  ==============  ==============  ==============
tile                                17.24 mW        17.33 mW        20.31 mW
top, total                          83.81 mW        83.96 mW        98.33 mW
top's own (total less macros)       14.57 mW        14.36 mW        16.78 mW
==================================  ==============  ==============  ==============

At 6.4 ns the bench's ``ramps`` run prints its window from 455,475 to
480,294 ns, the same cycles as 504,630 to 533,715 ns at 7.5 ns, and every
group's power rises by the clock ratio, 1.17 (the tile's clock network 3.04
against 2.60 mW, its registers 10.77 against 9.19 mW). The tile at 7.5 ns
lies within 0.1 mW of release 1.6's; the one row added to its die changes
the placement but not the logic.

Release 2.1
-----------

``make power-peak`` now also runs the derivative (``POWER_TOPS``, both tops
by default). It ran at 6.4 ns on the release 2.1 build (the clean clone of
cdacf39, after its release run). Each top takes the tiles at their power on
the locked bench's ``ramps`` run; the derivative's window is its own
bench's ``ramps`` run (788,435 to 813,254 ns), which plays the derivative's
cases.

==================================  ==============  ==================
figure, peak window of ``ramps``    ``bicske_dds``  ``bicske_dds_512``
==================================  ==============  ==================
tile                                20.31 mW        20.31 mW
top, total                          98.33 mW        97.61 mW
top's own (total less macros)       16.78 mW        15.99 mW
clock network                       4.25 mW         3.94 mW
registers                           8.09 mW         7.01 mW
==================================  ==============  ==================

The tile and the base top read as in release 2.0, whose layouts these
are. The derivative's registers take 1.08 mW less: its SRAM read data
registers load through clock gates two edges after a read, where the
base's load at every edge.
