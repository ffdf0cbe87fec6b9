Memory self-test and SRAM test isolation
========================================

Release 2.2 adds ``u_mbist`` to both tops: March C- over seven data
backgrounds and a bit mask element on the four SRAMs at once, through the
macros' BIST port group, with the start decided against ramp starts in one
place and the tables held until software declares them reloaded. In scan
the SRAMs take no access, and every read data register sits behind a clock
gate that holds it in capture. The specification (section Memory self-test
and SRAM test isolation) and the review table (rows Z1 to Z5, B1 to B5 and
F1 to F13) give the design and the faults found before the RTL. This record
gathers the figures; the layout's own record is runs/memory-test-layout.rst,
the flow's estimates are in runs/flow-estimates.rst, and the changed checks
in runs/memory-test-checks.rst.

Design figures
--------------

From ``make unit-sizes`` at commit 47b8c05 (synthesis for 6.4 ns):

======================================  ================  ==================
figure                                  ``bicske_dds``    ``bicske_dds_512``
======================================  ================  ==================
``u_mbist`` cells, registers            1,405, 344        1,383, 366
top's own cells (release 2.1)           17,216 (15,430)   17,537 (15,627)
locked ceiling                          20,000            20,000
access cycles of a run                  19,200            57,344
start's core edge to ``DONE``           19,204            57,348
run at 6.4 ns, 7.5 ns                   122.91, 144.03    367.03, 430.11 us
======================================  ================  ==================

The self-test came out at about half the plan's estimate of 2,600 to 3,200
cells, because the address, controls and compare pipeline are shared by
the four lanes and each lane generates its write data, mask and expected
word from a few bits of state instead of carrying 64-bit words.

Fault classes
-------------

The bench plants faults in the four SRAM models at once (``bist_faults``,
in ``make bench-bist`` at both tops and grades) and checks each SRAM's
``FAIL`` bit, first failing address and failing bits against a March
reference run on the SRAM's words:

==========================================  =============================
fault planted in every SRAM                 flagged with SRAM, address
                                            and bits
==========================================  =============================
stuck-at 0, stuck-at 1                      yes
transition fault                            yes
coupling between two words                  yes
coupling between two bits of one word       yes
two addresses on one word                   yes
mask bit stuck at 1 (odd and even), mask    yes
bit stuck at 0, a mask that ignores every
bit
``A_WEN`` stuck at 0 on SRAM 2              the self-test passes; the
                                            production test step fails
==========================================  =============================

Fault-free runs end with ``DONE`` and no ``FAIL``. Inverting coupling and a
word that no address reaches are covered by the algorithm but not planted.

Proofs
------

- ``make formal-bist-enable``: on one player, its SRAM wrapper, the
  register file's core side and ``u_mbist``, with link words, APB requests,
  the other players' activity and core resets free, for all time at both
  tops: the ``A_BIST_EN`` idle rule, no accepted start in a cycle in which
  a ramp start is taken, no ramp start taken while ``HELD`` is set, and
  ``HELD`` released only outside a run with ``WINDOW_REFUSED`` clear. Nine
  planted faults fail it, and an undecided proof is a failure.
- ``make formal-two-cycle-read``: the self-test is an access source of the
  512-word macro; its reads keep the gap and the second-edge load, and its
  compare takes its own read's word and address. Three planted self-test
  faults among nine fail it.
- The survivor proofs (``make formal-mutants``, runs/mutants.rst) hold the
  self-test idle.

Power and IR drop during a run
------------------------------

Sign-off's power on the self-test's window of the ``latency,bist_run`` run
at 6.4 ns (``make power-bist``, build of commit 30600b9), with the tiles
counted at their own power on that run (13.75 mW each), and the static IR
drop at that power:

==========================  ================  ==================
6.4 ns, self-test window    ``bicske_dds``    ``bicske_dds_512``
==========================  ================  ==================
total                       105.84 mW         98.28 mW
of which SRAMs              34.54 mW          28.79 mW
top's own                   16.31 mW          14.50 mW
``u_mbist`` registers       1.69 mW           1.34 mW
IR drop, VDD / VSS          0.114% / 0.123%   0.083% / 0.113%
top's share                 1.0%              1.0%
==========================  ================  ==================

The self-test window lies above the workload (release 2.1: 11.25 and 9.13
mW of own power) and below the ``ramps`` run's peak window (16.78 and 15.99
mW in release 2.1), and its IR drop stays well inside the share.

Flow against sign-off
---------------------

Finding Z3: the flow priced Via1 to Via4 at 2 ohm where the kit's LEF
gives 20 ohm, and its own extraction took the same tenth from the
database. The flow now reads the via resistance from the kit's LEF for its
estimates and writes it into the database before every extraction; its
placement estimates were fitted again to sign-off's extraction; and its
timing reads the cell Liberty that sign-off reads (the platform's revision
0.1.3, where the flow had read the kit's 0.1.4). Worst setup slack at the
slow corner, flow's final stage against sign-off:

==========================  ================  ================  ================
level, grade                release 2.1,      kit's vias,       kit's vias and
                            old flow (gap)    kit's Liberty     sign-off's
                                                                Liberty
==========================  ================  ================  ================
``dds_tile``, 6.4 ns        +0.345, +0.570    +0.598, +0.835    +0.396, +0.424
                            (0.225)           (0.237)           (0.028)
``dds_tile``, 7.5 ns        not timed         +1.665, +1.902    +1.463, +1.491
                                              (0.237)           (0.028)
``bicske_dds``, 6.4 ns      not timed         +0.171, +0.291    +0.134, +0.171
                                              (0.120)           (0.037)
``bicske_dds``, 7.5 ns      not timed         +1.007, +1.088    +0.977, +0.981
                                              (0.081)           (0.004)
``bicske_dds_512``, 6.4 ns  +0.285, +0.152    +0.145, +0.346    +0.080, +0.132
                            (−0.133)          (0.201)           (0.052)
``bicske_dds_512``, 7.5 ns  not timed         +1.017, +1.071    +1.043, +1.090
                                              (0.054)           (0.047)
==========================  ================  ================  ================

The first column re-times release 2.1's routed layouts in the old flow
(runs/flow-estimates.rst), the second is the previous round's layouts on
release 2.1's RTL, and the third the final layouts with the self-test.

In release 2.1 the flow read the derivative's worst path 133 ps above
sign-off, on the 1.5 mm net that it priced at a third of its resistance.
Now every level lies within 0.05 ns but the derivative at 6.4 ns, whose
remaining 52 ps sit on ``u_player2.regular_valid`` to ``chain_head[70]``,
a path with no port; the earlier split puts such a remainder in the
router's extraction, which gives 3% more capacitance than sign-off's.

The derivative's chain head nets, which ran from the merge's selection in
the middle of the band to the chain head by tile 0 on one driver, now get
``buf_4`` repeaters every 400 um (142 repeaters on 79 nets in the
derivative, 139 on 83 in the base top). The weak driver of the worst path
has moved one gate back, an ``sg13g2_a22oi_1`` driving 311 um, which
repair leaves because the path meets its margin (runs/memory-test-layout.rst,
section Chain head inputs).

Stage slack, worst paths and the picture are in
runs/memory-test-layout.rst; the pictures are doc/images/*.png from ``make
images`` on the final layouts.

Common workload
---------------

Finding Z5: release 2.1 compared the tops' own power on their own
workloads, which differ (the derivative's loads 512 words a table). The
``ramps`` case is the one workload whose link messages, tables and DAC
samples are the same on both tops, so ``make power-common`` runs sign-off's
power on the whole ``ramps`` run at each top and grade, with the tiles at
their power on that run (layouts of commit 121ff81):

=======================  ==============  ==============  ==================
own power, ``ramps``     ``dds_tile``    ``bicske_dds``  ``bicske_dds_512``
=======================  ==============  ==============  ==================
6.4 ns                   12.99 mW        9.93 mW         9.87 mW
7.5 ns                   11.15 mW        8.55 mW         8.50 mW
=======================  ==============  ==============  ==================

With both tops' read data registers gated, their own power on one workload
differs by under 1%; the derivative's larger SRAMs count among the macros.

First full pass
---------------

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a clone of commit
30600b9, build/ on the layouts of the flow's final round, wrote the record
figures (runs/signoff.csv) and gave:

=======================  =========  ==========================================
configuration            verdict    failed
=======================  =========  ==========================================
``dds_tile``             PASS
``dds_tile_156``         PASS
``bicske_dds``           FAIL       gatesim, faults
``bicske_dds_156``       FAIL       gatesim
``bicske_dds_512``       FAIL       gatesim, faults
``bicske_dds_512_156``   FAIL       gatesim
=======================  =========  ==========================================

- gatesim: ``+test=reset_sweep,bist_scan`` on the synthesized and final
  netlists stopped on a tile's queue assertion (``tail_behind_head``) and on
  the bench's ``link_ready`` check. Shifting puts arbitrary words into the
  chain head of a netlist, and the tiles' own assertions hold only for
  words that the top sends in function. The bench now turns assertions off
  from scan entry until the core reset after scan has acted (commit
  ac9edc2); the failing run passes on the final netlists of both tops when
  built by hand from sign-off's gate-level files.
- faults: the scan capture check failed without a fault, because it saw the
  self-test's sequence and flag gates only loading. With their enables off
  every flop keeps its value through its D, so a hold cannot be seen; they
  are listed with that reason, but for the derivative's sequence gate,
  whose hold the check does see.
- Own checks: the scan capture check failed the same way, and on the
  derivative also because one read data register was not taken for one:
  repair had put two inverters between its ``A_DOUT`` and its D. The flow
  now holds the read data nets against repair (commit 121ff81), which
  leaves the base top's layout unchanged and gives the derivative +0.147
  and +1.214 ns of setup and +0.059 ns of hold; the check then passes at
  both tops. The merge wait faults looked for the latency run under its
  old name and failed before judging; they pass on the tree. The survivor
  proofs (``make formal-mutants`` and its faults) failed on the match
  places of commit 30600b9, which commit 727f17f moved to the mutants'
  new lines; on the tree they pass with all 25 faults failing as they
  must (runs/mutants.rst). Every other own check passed; ``make
  bench-bist-all``, added after 30600b9, passed at both tops and grades
  on the bench's own run (tb/README.rst).

Tried and dropped
-----------------

- The self-test's lanes held beside their SRAMs' read data registers: 256
  failing-bit nets crossed the row channel, global route overflowed on
  16,145 and 20,610 gcell edges and the first detailed route pass had
  45,383 and 51,172 violations. The lanes stand free by the register file,
  and only the sequencer is held in a box at the middle of the row channel.
- A merge region at the west end, player registers held near their SRAMs,
  and global wire-length limits of 600 and 1,200 um for the chain head
  nets (runs/flow-estimates.rst); repeaters four gates deep into the chain
  head's logic (runs/memory-test-layout.rst).
- The derivative's derived die: the self-test's cells made it 2,207.52 ×
  1,776.60 um, over its goal, so the floorplan stage keeps its release 2.1
  height and the row channel gives way, as the base top's frozen die does.

Open
----

- The survivor proofs hold the self-test idle; the register file's new
  strobes and the player's ``active`` output are argued, not proved, to be
  unchanged by the survivors (runs/mutants.rst).
- The bench plants no inverting coupling and no unreachable word.
- The tile keeps less setup margin than its first rebuild (+0.424 against
  +0.835 ns at 6.4 ns) because repair stops once the faster Liberty meets
  its margins; it meets its goal.
