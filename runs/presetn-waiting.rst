presetn against a waiting transfer, and APB_STATUS after presetn
================================================================

The APB side starts a core transfer only while it sees the last acknowledge
and the core's busy flag low. A transfer whose setup follows an answer with
no idle cycle still sees them high and waits in ``STATE_WAIT_IDLE``, one
``pclk`` cycle at 6.4 ns and one or two at 7.5 ns. A master that ``presetn``
resets drops ``apb_psel`` at the fall and may leave anything on the bus.

Up to release 2.2's RTL of commit 68c5ef4, the waiting state raised its
request from the bus as it stood at that edge, and the held address, data
and direction loaded from it, while ``presetn`` reached the state machine
at the second ``pclk`` edge after the fall. A write cut in its first access
cycle after such a wait was lost. After a one-cycle wait the core performed
the idle bus in its place, which on a loaded SRAM word wrote the master's
undefined data with the held lower half. After a two-cycle wait the reset
cleared the request first. ``APB_STATUS`` read its bit from the core reset's
synchronizer, which ``presetn`` sets to "in reset", in the two cycles
before that synchronizer had seen the running core.

The fix (commit 9abc151, merged at b3ac755) copies a waiting transfer from
the bus at the edge that samples its setup cycle and loads the held
registers from that copy, takes ``presetn`` through a third synchronizer
stage so that a request after a two-cycle wait rises one edge before the
reset, and lets an ``APB_STATUS`` read wait for the same warm-up as a core
access.

Tests
-----

Two tests, shared by both top benches (``bicske_dds_presetn.svh``), run at
the end of the ``realign`` run of all four top configurations, after
``bist_resets`` (the testbench notes, section APB side around presetn):

- ``presetn_waiting``: a ``DAC_ENABLE`` write B with no idle cycle after a
  ``DAC_ENABLE`` or SRAM write A, ``presetn`` falling 0.7 to 17.5 ns into
  B's first access cycle for four cycles, from every ``pclk`` phase of the
  clock ratio (30 trials at 7.5 ns, 80 at 6.4 ns). At the fall the bus is
  left as a write of X (0xDEADBEEF in Verilator) to the upper half of a
  loaded SRAM word, to ``ID`` or to 0x01A0. B must reach the port within
  two ``pclk`` and three ``clk`` cycles of the fall, and the loaded word
  must keep its value.
- ``presetn_status``: ``APB_STATUS`` and ``DAC_ENABLE`` read as the first
  transfer after ``presetn``, with the setup at each of the first six
  ``pclk`` edges after the rise, the core running and then held in reset.

An SRAM write as A moves its acknowledge against ``pclk``. With an exact
8:3 ratio a ``DAC_ENABLE`` write before B always leaves a one-cycle wait,
so only that variant reaches the two-cycle wait at 7.5 ns.

On the earlier RTL
------------------

The tests at commit e1d703c, on the RTL of 68c5ef4: ``signoff run
signoff/CONFIG.toml --only bench -j 4`` for the four top configurations, and
each test alone, in the final form of c1344f0, in a Verilator build with
sign-off's options and in the project's simulator. Both simulators gave the
same counts, and the ``DAC_ENABLE`` reads that c1344f0 added pass there.

======================  ======  =========  ====  ====================  ======================
configuration           trials  performed  lost  loaded words written  ``APB_STATUS`` reads 1
======================  ======  =========  ====  ====================  ======================
``bicske_dds``          30      0          30    13 of 15              setup at edges 1 to 4
``bicske_dds_156``      80      0          80    40 of 40              setup at edges 1 to 4
``bicske_dds_512``      30      0          30    13 of 15              setup at edges 1 to 4
``bicske_dds_512_156``  80      0          80    40 of 40              setup at edges 1 to 4
======================  ======  =========  ====  ====================  ======================

The two loaded words left alone at 7.5 ns are the trials with an SRAM write
as A from the one ``pclk`` phase that gives the two-cycle wait. The
sign-off run of ``bicske_dds`` reports:

.. code-block:: text

   fail run/test=realign,bist_resets,presetn_waiting,presetn_status,pclk_offset_ns=4.7: BENCH FAIL
   [850305000 ps, cycle 113374] ERROR: presetn 0.7 ns into the first access cycle of a DAC_ENABLE write after a DAC_ENABLE write, from pclk phase 0 of 3, idle bus on SRAM 0 word 21 upper half: DAC_ENABLE reads 0000000a after presetn, the loaded word reads deadbeef13579bdc, the write of 0011 was not performed (the port keeps channels 1010)
   [851145000 ps, cycle 113486] ERROR: presetn 0.7 ns into the first access cycle of a DAC_ENABLE write after an SRAM write, from pclk phase 0 of 3, idle bus on 0000: DAC_ENABLE reads 0000000a after presetn, the write of 1100 was not performed (the port keeps channels 1010)
   presetn waiting: 30 trials over 3 pclk phases, 0 writes performed (0 after the second pclk edge after the fall), 30 lost, 0 late, 13 loaded words changed

In the project's simulator the word reads ``xxxxxxxx13579bdc``, and the bench's
rule on known read data fails as well (``APB outputs are unknown in a
transfer to 80ac``). ``presetn_status`` alone:

.. code-block:: text

   [465000 ps, cycle 62] ERROR: APB_STATUS read set up at pclk edge 1 after presetn rises, core running, ended APB_OK with 00000001, expected 00000000
   [1905000 ps, cycle 254] ERROR: APB_STATUS read set up at pclk edge 4 after presetn rises, core running, ended APB_OK with 00000001, expected 00000000

With the fix
------------

At commit c1344f0 (the fix merged, the expectations below changed):

======================  =========  =================  ============================  ========
configuration           performed  after a two-cycle  fall to *W*                   bound
                                   wait
======================  =========  =================  ============================  ========
``bicske_dds``          30 of 30   5                  19.1 to 55.9 ns               62.5 ns
``bicske_dds_156``      80 of 80   0                  15.8 to 38.2 ns               59.2 ns
``bicske_dds_512``      30 of 30   5                  19.1 to 55.9 ns               62.5 ns
``bicske_dds_512_156``  80 of 80   0                  15.8 to 38.2 ns               59.2 ns
======================  =========  =================  ============================  ========

No loaded word changed. Every ``APB_STATUS`` read returned 0 with the core
running and 1 with it in reset, answered at the same edge from every setup
(7 to 2 ``pclk`` cycles), and every ``DAC_ENABLE`` read was served (10 to 5
cycles, 11 from the first edge on ``bicske_dds_512`` at 7.5 ns) or refused
with ``apb_pslverr`` (7 to 2).

The checks at commit c1344f0, one after the other at four threads, while
the machine ran other jobs:

==========================================  ===========================  ==========================================
check                                       configuration                result
==========================================  ===========================  ==========================================
``make function-bicske_dds``                ``bicske_dds``               bench 16 of 16, lines 99.66 %, branches
                                                                         99.69 %, mutants 29 of 30 and 19 of 20
``make function-bicske_dds_512``            ``bicske_dds_512``           bench 16 of 16, lines 99.34 %, branches
                                                                         99.39 %, mutants 28 of 30 (one proved
                                                                         equivalent) and 19 of 20
``make function-grade``                     ``bicske_dds_156``,          bench 16 of 16, 16 of 16 and 15 of 15,
                                            ``bicske_dds_512_156``,      ``make bench-grade`` 8 of 8
                                            ``dds_tile_156``
``signoff run ... --only bench -j 4``       ``dds_tile``                 15 of 15
``make bench-bist-all``                     all four top designs         6 of 6 runs each
``make bench-512``                          both grades                  12 of 12 runs each
``make check-reset-states`` and             both tops                    pass (RTL of b3ac755)
``check-reset-states-bicske_dds_512``
==========================================  ===========================  ==========================================

The lock check is not applicable (no lock folder). Of ``apb_regs`` no line or
branch is left uncovered at either top. At commit d09ef30, before
``presetn_status`` read ``DAC_ENABLE`` too, sign-off's coverage of
``bicske_dds`` missed its lines 194 to 197, a core access that waits out the
warm-up after ``presetn`` and then finds the core in reset, because no
``reset_both`` trial reaches it with three stages. The mutant draw of both tops
put one mutant on the waiting copy's load (``wait_load`` stuck at 1), and
the ``realign`` run caught it with the new tests.

The two tests add 30 us of simulated time to the ``realign`` run of
``bicske_dds`` (846 to 876 us) and take 0.1 to 0.5 s alone in Verilator.
Sign-off noted 51 to 60 s for all runs of a configuration, against 41 s at
68c5ef4 before the tests. Every run was slower here (``apb`` 16.2 s before
and 25.9 s in the bench-only pass of d09ef30), so the load on the machine,
not the tests, makes most of the difference.

Changed expectations
--------------------

The APB side now enters reset at the third ``pclk`` edge after ``presetn``
falls and leaves it at the third after the rise.

===============================  ===============================  ===============================
expectation                      before                           now
===============================  ===============================  ===============================
``apb_pready`` during            low from the third edge that     low from the fourth, since a
``presetn`` (both benches)       samples ``presetn`` low          transfer can still be answered
                                                                  at the second edge after the
                                                                  fall
``apb_pready`` after             low in the two cycles after      low in the three cycles after
``presetn`` (both benches)       the rise                         the rise
registers after both resets      every one at its reset value     ``DELAY2`` as the write in the
together (base bench)                                             first ``pclk`` cycle after
                                                                  ``rst_n`` left it
``reset_both`` runs of the       at 7.5 ns                        at 6.4 ns, the grade's own
6.4 ns files (top and tile)                                       period
===============================  ===============================  ===============================

On the merged RTL before the change, ``reset_apb``, ``reset_sweep`` and
``bist_resets`` failed with ``apb_pready is high during presetn``, 6 to 16
times a run, each at the third edge after a fall, and both ``reset_both``
runs failed with ``after both resets together at 0118 reads 00002468,
expected 00000000``. With three stages the APB side leaves reset and warms
up its synchronizers after a 16-cycle core reset at 7.5 ns too, sees the
core running and performs the write, which the specification allows within
three ``pclk`` cycles of the core leaving reset. That check was the only
reason the 6.4 ns files kept ``reset_both`` at 7.5 ns. Built as sign-off
builds them, both runs passed at 6.4 ns (seeds 7 and 5, ``pclk_offset_ns``
1.3, 7.1 and 13.9), and sign-off's bench checks of ``bicske_dds_156`` and
``dds_tile_156`` now run them there.

Missed and not checked
----------------------

- The fault ``core_running_after_presetn`` of ``signoff/bicske_dds_156.toml``
  (the APB side takes the core as running at once after ``presetn``) is no
  longer seen by ``make bench-grade``. With the patch applied to a copy of
  this tree, the grade bench's three ``reset_both`` runs passed, because
  every one of their 192 ``DELAY2`` writes now finds the core already
  running. Without the patch they perform all 192, where 5 were refused at
  commit cdf516c. ``presetn_status`` fails with the patch (``APB_STATUS read set up
  at pclk edge 1 after presetn rises, core held in reset, ended APB_OK with
  00000000, expected 00000001``), but the fault's command is the grade
  bench, so sign-off's fault check will count it as missed until the entry
  names a run that holds ``presetn_status``. The entry was not changed.
- ``presetn`` is synchronized, so the five offsets inside the access cycle
  act alike in simulation. A first stage that resolves late is not modelled.
- Only ``pclk`` at 20 ns was run. At 7.5 ns the two-cycle wait comes from
  one ``pclk`` phase, behind an SRAM write, in 5 of 30 trials.
- The waiting write is always a ``DAC_ENABLE`` write, whose edge the port
  shows. A waiting read, a chain register write, ``BIST_CONTROL`` or
  ``TABLE_STATE``, and an idle bus on a core register, were not tried.
- ``presetn`` lasts its minimum of four cycles in every trial.
- Gate-level simulation, the fault check and the layout of the fix were not
  run. The layouts predate the fix.
