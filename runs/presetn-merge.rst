presetn while a register write waits in the merge
=================================================

The chain merge grants one word per cycle, and register writes from the APB
register file come last, after link messages, ramp segments and ramp
commands. A write of ``EPOCH_HI``, a link delay or a tile status clear goes
through it, and the core side raises the crossing's acknowledge only when
the merge has taken the write. The proof of the register file's mutant
``sram_load_outside_idle`` (control 90) assumed that such a write waits at most 6 cycles, and its fault
``slow_register_write`` found that a write which still waits when
``presetn`` falls is acknowledged after the APB side has left reset (run
record Logic that no port traffic was thought to reach, section
Acknowledge after presetn). Nobody had yet shown that traffic at the ports
can hold a write that long. The bench's older runs never did: their
register writes waited at most one cycle.

Test
----

The trials run at the end of the ``reset_apb`` run, after a core reset, and
alone with ``+test=presetn_merge``. The bench's plusargs list already holds
twelve runs, sign-off's maximum, so the trials have no entry of their own.

We crowd the merge as far as the specification lets the ports:

- Every player plays 16-cycle segments, the shortest, from all 256 words of
  its SRAM, so its ramp never ends. The words differ in their upper half.
- A link message goes in every seven cycles. Each is a stop for all four
  channels, stamped below the one before and above an earlier stop that
  stays, so every player keeps two waiting commands and sends a command
  segment for every message.
- The players' segments are offset against the link messages by 7, 2, 12
  and 12 cycles (channels 0 to 3). Of about 750 sets of offsets, run with
  the traffic alone (``+merge_traffic_cycles=2240 +merge_offsets=HHHH``), no
  other kept the merge busier. Then a write would wait up to 27 cycles in a
  row.

Link messages and segments repeat every 112 cycles, which is 42 ``pclk``
cycles. The register write is ``DELAY1`` rewritten with the value it holds.
In each of three rounds, one ``clk`` cycle apart against the ``pclk``
edges, the test starts the write from each of the 42 ``pclk`` falling edges
of the pattern, twice, and takes the edge whose write lasts longest (13
``pclk`` cycles against the usual four or five). From that edge it pulses
``presetn`` for 4 ``pclk`` cycles (``APB_RESET_MIN_CYCLES``), starting in
each ``pclk`` cycle from the write's setup to four cycles past its longest
length, one trial per start. Since a ``pclk`` cycle is 2.67 ``clk`` cycles,
successive starts fall at three phases against ``clk``.

In the first cycle after ``presetn`` rises each trial reads the upper half
of an SRAM word and ``EPOCH_LO``, in one order and then in the other. Both
values are new in every trial (``EPOCH_LO`` is written just before), so a
stale answer cannot match. A read that ends with ``apb_pslverr``, without an
answer or with other data fails the run. The test waits on ``apb_pready``
as long as the bench's limit of 64 cycles allows, and demands no number of
wait states. 200 cycles later it reads ``EPOCH_LO`` again, so that an access
left over from one trial is caught before the next. At the end the link
delays, tile status and player status must be as the test left them.

Each trial prints a line, and the run ends with a summary:

.. code-block:: text

   presetn merge: shift 0, the longest write starts at position 37 and takes 13 pclk cycles
   presetn merge: shift 0 position 37 step 14: write APB_OK after 13 pclk cycles (clk 48750 to 48783, presetn released at 48798); SRAM 0 word 7 right in 11 pclk cycles, EPOCH_LO right in 5

Longest wait
~~~~~~~~~~~~

``make merge-wait`` runs every entry of the plusargs list and the trials
alone on the RTL, with a monitor bound into ``chain_merge``
(``tb/monitor/merge_wait.sv``, which sign-off does not build). It counts,
for each register write, the cycles from the merge's offer to its grant,
and the longest stretch in which a write would have waited. It fails on a
run without the monitor's line or a bench verdict, and on a test that writes
chain registers but saw none. ``make merge-wait-faults`` shows both.

On commit 046da39 (release 1.5 RTL):

=====================================  ======  ======  ============  ==============  ============
run                                    bench   writes  longest wait  over 6 cycles   busy stretch
=====================================  ======  ======  ============  ==============  ============
``dac_enable``                         PASS    20      0             0               5
``realign``                            PASS    50      0             0               4
``ramps``                              PASS    65      0             0               13
``workload``                           PASS    5       0             0               6
``apb``                                PASS    82      1             0               2
``reset_core``                         PASS    10      0             0               5
``reset_apb``                          FAIL    369     20            186             27
``presetn_merge`` alone                FAIL    364     20            186             27
=====================================  ======  ======  ============  ==============  ============

``latency``, ``sram_race``, ``reset_both`` and ``reset_sweep`` write no
chain register. The longest wait is 20 cycles, and 186 writes waited more
than the proof's 6. Port traffic therefore breaks the bound on which the
proof of mutant 90 rests.

Result on release 1.5
~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit 58cdf6d, unchanged on this branch, 5 of 108 trials
fail (``signoff run signoff/bicske_dds.toml --only lock,design,bench`` at
046da39, run ``test=reset_apb,pclk_offset_ns=5.3``). The same 5 fail in the
sign-off's simulator and in the team's.

=====  ====  =========  ============================  ========  ========  ==========
round  step  first      returned                      expected  length    second
=====  ====  =========  ============================  ========  ========  ==========
0      0     SRAM 0/0   b3ffa533, the read before     b0005a30  9 pclk    right
0      0     EPOCH_LO   7e000000, the read before     7e000001  9 pclk    right
0      2     SRAM 0/1   7e000003, the read before     b0015b30  7 pclk    right
2      0     SRAM 0/18  7e000047, the read before     b0124830  9 pclk    right
2      0     EPOCH_LO   7e000048, the read before     7e000049  9 pclk    right
=====  ====  =========  ============================  ========  ========  ==========

Every failure is wrong data without an error. The first read after
``presetn`` ends with ``apb_pready`` and returns the data of the last read
that the core performed, and the second read and the check 200 cycles later
are right. Only ``presetn`` that falls at the write's setup or two ``pclk``
cycles after it reaches the fault. The APB side sees ``presetn`` two
``pclk`` edges late, and a new request needs the reset, the synchronizer's
two cycles and the crossing on top of that, so the write must still wait
when the next transfer's request reaches the core. With 20 cycles in the
merge only the earliest starts leave it waiting that long. Round 1 had no
failure.

.. code-block:: text

   [295465000 ps, cycle 39395] ERROR: presetn 0 pclk cycles into a DELAY1 write (shift 0, position 37): the first read, of SRAM 0 word 0 in the first cycle after presetn, ended APB_OK with b3ffa533, expected b0005a30, the value of the read 1 before it
   presetn merge: shift 0 position 37 step 0: write APB_ABORTED after 2 pclk cycles (clk 39342 to 39346, presetn released at 39353); SRAM 0 word 0 b3ffa533 in 9 pclk cycles, EPOCH_LO right in 6
   presetn merge: shift 0 position 37 step 2: write APB_ABORTED after 3 pclk cycles (clk 40686 to 40693, presetn released at 40702); SRAM 0 word 1 7e000003 in 7 pclk cycles, EPOCH_LO right in 6
   presetn merge: 108 trials over 9324 link messages, longest write 13 pclk cycles; 5 failed: 5 wrong data, 0 apb_pslverr, 0 without an answer; failing steps 0 (4) 2 (1)
   BENCH FAIL

So traffic at the ports reaches the acknowledge after ``presetn``. The
``reset_apb`` run was listed in signoff/pending until the fix.

To see that the trials can pass, we ran them on a local copy of the RTL in
which the core drops the acknowledge of a chain write whose request fell
while it waited. That change is not the fix and was not committed. All 108
trials passed with it, in both simulators.

Bench time
~~~~~~~~~~

``signoff run signoff/bicske_dds.toml --only lock,design,bench -j 4``, one
run after the other on the same machine:

================================  ==============  ==============
figure                            58cdf6d         046da39
================================  ==============  ==============
all runs (``rtl_simulation_s``)   10.67 s         11.84 s
``reset_apb`` run                 0.12 s          1.29 s
bench check with the build        36.1 s          39.1 s
================================  ==============  ==============

An earlier pair of runs gave 9.86 and 11.12 s for all runs. The bench's
build takes most of the check.

Not checked
~~~~~~~~~~~

- Gate-level simulation, coverage and mutants were not run. The first and
  the last need every run to pass, so they fail with ``reset_apb`` until the
  fix.
- The trials run at ``pclk`` of 20 ns with one offset (5.3 ns). Other
  ratios of the two clocks and other offsets were not tried.
- From each round only the write's longest start is swept. The 27-cycle
  busy stretch is the longest of the sets of offsets we tried, not a
  proved maximum of port traffic.

Fix
---

Two changes, at commit b74b263, with the crossing constraints of 3e01b9d:

- The core holds a busy flag (``u_core_regs.busy``) from the edge at which
  it takes up a request to the edge at which it drops the acknowledge. The
  APB side synchronizes it in two flops (``u_apb_regs.u_busy_sync``) and
  starts a request only while it sees both the acknowledge and the flag
  low. In normal operation the flag falls with the acknowledge at the same
  edge, so no transfer is longer. After ``presetn`` the APB side waits while
  the core finishes the access that it took up before, so that access's
  acknowledge never answers a later one, whatever its wait in the merge.
  The held address, data and direction load only when a request starts, so
  they also stay put while the core can read them.
- The merge ages a waiting register write. After seven cycles it goes ahead
  of ramp segments and commands, and only a link message can delay it by
  one more cycle, so no register write waits more than eight cycles. A ramp
  segment can be delayed by one such write, which leaves it three cycles
  before its last decision at tile 3 instead of four (the specification,
  section Latency).

Both are stated in the specification (Data flow, Resets and Clock-domain
crossing) and the interface (Chain register write around ``presetn``, First
access after each reset). The model's merge ages register writes as the
RTL does, with a test of the eight-cycle wait.

With the fix all 108 trials pass, in the ``reset_apb`` run and alone
(``signoff run ... --only lock,design,bench`` at 467aa93), and ``make
merge-wait`` now judges each run against the merge's bound:

===========================  ======  ======  ============  ==============  ============
run                          bench   writes  longest wait  over 8 cycles   busy stretch
===========================  ======  ======  ============  ==============  ============
``apb``                      PASS    82      1             0               2
``ramps``                    PASS    65      0             0               13
``reset_apb``                PASS    345     8             0               27
``presetn_merge`` alone      PASS    340     8             0               27
===========================  ======  ======  ============  ==============  ============

The other runs saw no wait. The monitor's line of a run now fails the
check when a write waited more than eight cycles, and ``make
merge-wait-faults`` shows it with a third bad input.

Proofs
------

- ``make formal-merge`` proves on ``chain_merge`` alone that a register
  write waits at most eight cycles, for link messages at their closest
  spacing and ramp words at any rate, and a cover reaches eight. ``make
  formal-merge-faults`` removes the age, and the proof fails.
- The crossing proof (``crossing_hold`` in ``make formal-mutants``) now
  leaves the merge's wait free (``MUTANT_TAKEN_CYCLES`` of 0) and adds an
  assertion that an answer without error goes only to a request that the
  core took up after it rose. It passes in 46 s. The proof of
  ``sram_load_outside_idle``, which takes the held values' rule from it, no
  longer rests on any bound in the merge.
- Faults of ``make formal-mutants-faults``: ``old_handshake`` (the tree
  without the busy flag in the start condition) fails the new assertion,
  and ``slow_register_write`` runs release 1.5's RTL and proofs (commit
  e4f2b58) with a 7-cycle wait and fails them, as before.
- ``make equivalence-gating`` proves the top's netlist against release
  1.3's RTL with formal/release13_handshake.patch applied, which adds the
  busy flag and the merge's age to it.

Figures of the first full pass are in runs/release-1.6.rst.
