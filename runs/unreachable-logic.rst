Logic that no port traffic was thought to reach
===============================================

The release 1.4 mutant check left survivors in two places that the bench at
the top's ports had never driven. In the tile, counted with the top's bench
alone as a release counts it, six survived in ``u_update.u_segment_queue``
of ``u_tile0``: 16 and 104 in the truncation compares, 24, 90, 93 and 102
in the handling of the second entry. At the top, 25 (``rounded[15]`` of
``u_tile1.u_lane1`` stuck at 0 as the condition of the positive clip)
survived, while at tile level mutant 1, a bit of the clip's constant
``16'h7fff``, was proved equivalent. We took each place to the RTL and asked
whether any traffic at the ports of ``bicske_dds`` reaches it: link
messages at one every seven cycles, APB accesses, and both resets of at
least their minimum length, with ``scan_en`` and ``scan_mode`` low.

The segment queue's second entry and its truncation are reached, by a set
time into the last values of the counter. The sine lanes' saturation is
not, and is proved so. It is removed from the tile at 256 entries, with a
proof that no output changes.

Segment queue
-------------

How it is reached
~~~~~~~~~~~~~~~~~

A ramp player sends segment *j* + 1 once the top's counter is at or past
*T*\ :sub:`j` (``time_count >= run_send_time``). The tile fires the head of
its queue when its one-ahead counter is at or past the head's stamp
(``next_time >= head_time``). Both compares are unsigned. In steady flow the
two agree, so segment *j* has left the queue before segment *j* + 1
arrives, and a set time that moves the counter forward makes the tile fire
the head at the first edge after it loads, a cycle before the next segment
can reach its chain register.

The two disagree when tile *k* loads a set time *V* with *V* + *k* + 2 at or
above 2^64. The tile's one-ahead counter then wraps to a small value and a
queued head stamped at or below *V* is again about its own stamp away,
while the top's counter reads *V* and the player sends the next segment at
once. *V* = 2^64 − 2 does it for every tile. The new segment reaches the
tile two cycles after it loaded the set time, meets the kept head, and either
becomes the second entry (a later stamp) or drops the head (a stamp that
wrapped past zero). A second such set time, with a start waiting at the
player, sends the new ramp's segment 1 into a full queue between the two
entries, which drops the tail. Without a wrap of the one-ahead counter we
found no way to a second entry, but did not prove that.

Traffic
~~~~~~~

Channel 0, so the queue is that of ``u_tile0``. The same traffic on
channel *k*, with mask bit *k* and SRAM *k*, reaches the queue of tile *k*.
SRAM 0 is loaded over APB first (slope, step, duration):

====  ===============================  ====
word  segment                          ramp
====  ===============================  ====
0     0x00000100, 0, 16                R1
1     0x00000200, 0, 3000              R1
2     0x00000300, 0, 100               R1
3     0x00000400, 0, 0 (last)          R1
10    0x00001000, 0, 16                R2
11    0x00002000, 0, 0 (last)          R2
20    0x00005000, 0, 1000              R3
21    0x00006000, 0, 3000              R3
22    0x00007000, 0, 0 (last)          R3
====  ===============================  ====

The link messages follow each other at least seven cycles apart, and each
is sent when the top's counter reads the value in the first column (or at
once after the previous message, where there is none):

==========================  ================================  ================================
counter                     message                           effect
==========================  ================================  ================================
                            set time 10000
                            set amplitude 0x8000 at 10200,    makes the slopes visible on
                            mask 0x1                          ``dac_data``
                            start at 10500, mask 0x1,         segments stamped 10516, 13516,
                            address 0 (R1)                    13616
11000                       set time 0xFFFF_FFFF_FFFF_FFFE    segment 13616 becomes the second
                                                              entry behind 13516
100                         start at 13550, mask 0x1,         waits at the player
                            address 10 (R2)
300                         set time 0xFFFF_FFFF_FFFF_FFFE    R2's segment 13566 drops the tail
                                                              13616 and takes its place
14000                       set time 0xFFFF_FFFF_FFFF_F448    (2^64 − 3000)
                            start at 0xFFFF_FFFF_FFFF_F63C,   segments stamped 2^64 − 1500 and
                            mask 0x1, address 20 (R3)         1500 (wrapped)
0xFFFF_FFFF_FFFF_F830       set time 0xFFFF_FFFF_FFFF_FFFE    segment 1500 drops the head
                                                              stamped 2^64 − 1500
==========================  ================================  ================================

Without the two R2 messages the second entry is not disturbed: 13516 fires
at 13516 and 13616 at 13616, and no status flag is set. With them, the
command at 13550 clears the segment queue as the specification says, so
13566 never fires.

What the simulator showed
~~~~~~~~~~~~~~~~~~~~~~~~~

We played this traffic through the top's RTL in the simulator, from a
testbench of our own that drives only the ports and prints the queue's
signals at each arrival. It is not part of the tree, because a test of this
traffic belongs in the top's bench. The arrivals at ``u_tile0`` (head and
tail as valid/stamp):

.. code-block:: text

   cycle 1392 time 1: arrival 13616, head 1/13516 kept 1, tail 0/x kept 0, head due 0, clear 0, overflow 0
   cycle 1699 time 2: arrival 13566, head 1/13516 kept 1, tail 1/13616 kept 0, head due 0, clear 0, overflow 0
   cycle 16708 time 1: arrival 1500, head 1/18446744073709550116 kept 0, tail 0/13566 kept 0, head due 0, clear 0, overflow 0

The same run on channel 3 put the arrivals at ``u_tile3`` at counter values
4, 5 and 4, with the same queue states. We also ran the traffic on copies
of the RTL that carry each survivor, planted by hand in the segment queue
of every tile, and compared ``dac_data`` (a checksum of every cycle) and
``CH_STATUS0`` read over APB with the unchanged RTL:

========  ==========================================  ===============================================
mutant    traffic                                     seen at the ports
========  ==========================================  ===============================================
24        set amplitude, R1, first wrap               ``dac_data`` differs: 13616 overwrites 13516
102       set amplitude, R1, first wrap               ``dac_data`` differs, as 24
104       set amplitude, R1, first wrap               ``dac_data`` differs, as 24
90        set amplitude, R1, first wrap               ``CH_STATUS0`` bit 1 (late): 13616 stays as tail
                                                      and fires again in every cycle
93        set amplitude, R1, first wrap               13616 never fires; ``CH_STATUS0`` unknown in
                                                      four states, bit 1 set from a zero start
16        all of the R1 and R2 messages               ``CH_STATUS0`` bit 2 (ramp_overflow): 13566 is
                                                      discarded instead of replacing 13616
========  ==========================================  ===============================================

The unchanged RTL read ``CH_STATUS0`` = 0 after the first part and after
the R2 messages. We did not run these as sign-off mutants, and the bench at
the top's ports has no such case yet.

Decision
~~~~~~~~

The second entry and truncation are reached, so both stay, and the ramp
queue is unchanged. The statements that the players never fill the second
entry (the open items of the README, the mutant record, the comment over
the tile bench in the tile's sign-off configuration) no longer hold: they
do, after a set time into the last values of the counter.

Sine lane saturation
--------------------

Both clips of the sign stage act only through ``rounded[15]``. At 256
entries the largest corrected magnitude is 65535, at entry 255 with any
positive offset, so the rounded magnitude is at most (65535 · 65535 +
2^16) / 2^17 < 32768 for every amplitude. At 128 entries it reaches 65537
and at 64 entries 65540, and there the clip acts.

Proofs
~~~~~~

``make formal-unreachable`` runs both proofs on a copy of the tree's RTL,
with Yosys and its SystemVerilog frontend, and ``make
formal-unreachable-faults`` runs each on a copy with one planted fault.
Both run with the project's own checks.

=================  ======================================  ========  ==========================================
proof              shows                                   time      fault target and result
=================  ======================================  ========  ==========================================
lane_saturation    ``rounded[15]`` is 0 in both lanes of   28.2 s,   ``table_peak``: slope of entry 255 at 200
                   the tile in every cycle from the        30.6 s    instead of 20; counterexample in lane 1 at
                   seventh after any state                           step 7, in 7.9 s
lane_equivalence   the tree's lane equals release 1.4's    5.3 s,    ``sign_slip``: the negation taken as the
                   lane with its clip conditions replaced  6.2 s     complement; 16 of 517 pairs unproven,
                   by that 0                                         in 9.3 s
=================  ======================================  ========  ==========================================

The first time of each proof is on the RTL before the change (commit
2d78491) or right after it, the second from the final run. Lines from the
logs:

.. code-block:: text

   Base case for induction length 5 proven.
   Induction step proven: SUCCESS!

   Found 517 $equiv cells in equiv:
     Of those cells 517 are proven and 0 are unproven.
     Equivalence successfully proven!

The saturation proof reads the whole tile with the update control, realign,
accumulator, amplitude ramp and chain stage as black boxes, so phase and
amplitude are free in every cycle. It assumes nothing about the ports, and
it holds for any input of the tile as well as of the top. The first six
cycles from any state are not judged, because the lanes have no reset and
the rounded magnitude is six stages from the phase. A core reset lasts at
least 16 cycles with the clock running and holds ``dac_data`` at zero, so
those cycles never reach a port. A scan load also leaves the lanes in any
state; the proof covers the cycles after the sixth that follow it.

The equivalence proof pairs the signals of the two lanes by name, registers
included, and proves each pair equal from equal inputs and registers. The
lane has no feedback, so from the eighth cycle after any start both hold
the same registers and give the same sample. Together with the saturation
proof it shows that the lane without the clip gives the samples of the lane
with it in every cycle after a reset. Nothing else in the tile changed.
Without the substitution the same proof leaves the 16 sample bits unproven,
which shows that it rests on the invariant.

The change
~~~~~~~~~~

``sine_lane`` builds the clip only below 256 entries (``SATURATE``), so the
lanes at 64 and 128 entries keep it. The tile's pins, ports and every other
module are unchanged. The specification's arithmetic gains a paragraph
(section Sine and amplitude arithmetic).

The tile's proof against release 1.3 (``make formal-gating``) compares the
synthesized tile with release 1.3's RTL, whose lane clips. With the clip
gone the equivalence checker gave no answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   formal-gating: FAIL after 371 s

Its reference now takes release 1.3's lane with the same substitution as the
lane proof (the lane is unchanged from release 1.3 to 1.4), which the
saturation proof justifies. It passed in 5 s, and its three faults were each
found different from release 1.3 in 24 to 28 s. The top's proof against
release 1.3 holds the tile as a black box and was not affected.

The gain is small. Synthesis of the tile, as ``make formal-gating`` builds
it (estimate):

===========  ======  =========  ======================
tile RTL     cells   registers  area (um2)
===========  ======  =========  ======================
28c1987      15,435  2,036      224,294.4
c64f7b2      15,411  2,036      224,343.1
===========  ======  =========  ======================

The 24 cells are gone, and the area moved by 0.02%, within the synthesis
noise. We removed the clip because nothing at the ports can use it, not for
its size. It also takes mutant 1 of the tile and mutant 25 of the top out of
the draw, which moves the draw for both levels.

Checks run on the change
~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff run --only design,bench`` at both levels: PASS (bench 16 of 16
  items at the top, 15 of 15 at the tile).
- ``signoff run --only coverage`` at both levels: PASS; the only uncovered
  line is the reset synchronizer's scan bypass, as in release 1.4.
- ``make formal-unreachable``, ``make formal-unreachable-faults``, ``make
  formal-gating`` and ``make formal-gating-faults``: PASS.

Not settled
-----------

- The mutant check was not run again on the change, so the new draw and its
  survivors are not known.
- The survivors in the segment queue are reached and seen at the ports in
  our own simulation only. The top's bench has no case for them yet.
- That no second entry arises without a wrap of the tiles' one-ahead
  counter is argued above, not proved.
- The wrap itself is left open by the specification. A set time *V* with
  *V* + *k* + 2 at or above 2^64 makes tile *k* hold as future every
  segment, command and pending event stamped between its loaded counter and
  *V*, which the top's players take as passed. Such an entry fires when the
  counter next reads its stamp, which for a stamp near 2^64 is about 2^64
  cycles later, and no late flag is set. Segment 2^64 − 1500 of R3 would
  have waited so had segment 1500 not dropped it.

Mutants that change no output
-----------------------------

Three mutants of the top survive the bench of release 1.5 (section Release
1.5 of the mutant record) and were thought, by reading, to change no
output. Sign-off's own analysis left 26 and control 90 undecided in the
runs recorded so far, and 30 in one run of two, near its time limit. We
proved each at the smallest unit that holds it, against a copy of that unit
that carries the mutant, from reset, on the tree's RTL of commit 13b6f81:

=============  ====================================  ===========================================
mutant         change                                unit of the proof
=============  ====================================  ===========================================
26             ``return_slot`` of ``u_player3``      ``ramp_player`` (channel 3)
               loses its reset
30             ``run_send_time`` of ``u_player0``    ``ramp_player`` (channel 0)
               loses its reset
control 90     ``idle_request`` inverted in          ``core_regs`` with the four
               ``idle_request && sram_access``       ``sram_wrapper`` it drives
=============  ====================================  ===========================================

A lost reset is an edit of the design as Yosys reads it: the register's
reset input is tied inactive, so it takes its data at every edge of its
clock, in reset as well, and starts from any value. 90 is a renamed copy of
``core_regs`` with the one expression edited. Both edits are made in the
build folder, and a target stops if its edit does not apply.

How the proofs work
~~~~~~~~~~~~~~~~~~~

``make formal-mutants`` runs five proofs with SymbiYosys and Yosys's
SystemVerilog frontend. The unit and its mutant copy sit side by side on
the same inputs, and assertions compare them in every cycle. The kit's clock
gate is read through a model of its function (the enable is latched while
the clock is low), and each gate then becomes the enable of the registers
behind it, with ``scan_en`` low. The SRAM is a stand-in with the macro's
pins, whose read data the proof drives, the same for both copies.

- For 26 and 30 every output of the player is equal in every cycle. The
  induction also holds every register pair equal, except the mutated one,
  which is equal whenever it is read: ``return_slot`` while
  ``return_valid`` is set, ``run_send_time`` while ``run_active`` or
  ``regular_valid`` is set. All inputs are free, ``time_ahead`` included.
- For 90 every output of ``core_regs`` is equal in every cycle, except
  ``sram_address`` and ``sram_write``, which are equal whenever an SRAM is
  asked for. At the four macros, ``A_MEN`` is equal in every cycle, and
  ``A_WEN``, ``A_REN``, ``A_ADDR`` and ``A_DIN`` are equal whenever
  ``A_MEN`` is high. By the macro's operation table nothing happens while
  ``A_MEN`` is low (the BIST inputs are tied off and ``A_BM`` is all ones),
  so both copies write the same words and read the same data. The wrappers'
  read data registers and grants are compared as well.

Unlike the players', the register file's proof needs rules on its inputs.
The mutant loads the access registers from the held values at every edge
but the one where the original loads them, so a held value that changes
while an access runs reaches the SRAM and the read data. Two more proofs
give the rules that it takes for its inputs:

- ``player_reads``: none of the four players raises ``read_valid`` in two
  cycles in a row, for any input, so the register file waits at most one
  cycle for its SRAM.
- ``crossing_hold``: ``apb_regs``, ``core_regs``, both reset synchronizers
  and the four wrappers on free clocks. Outside a core reset, the held
  address, data and direction as the core samples them change only after
  the request has been low for 6 core cycles. The register file's proof
  also passes with 5 (in a run outside the targets) and fails with 4 (fault
  ``short_quiet``).

=================  ===========  ==============  ======
proof              engine       result          time
=================  ===========  ==============  ======
``player_reads``   k-induction  PASS, depth 2   2.2 s
``crossing_hold``  PDR          PASS            49.5 s
``top_26``         k-induction  PASS, depth 1   8.1 s
``top_30``         k-induction  PASS, depth 1   6.4 s
``control_90``     k-induction  PASS, depth 12  19.2 s
=================  ===========  ==============  ======

The times here and under Faults are from one run of both targets on commit
acec381, one process at a time (``sby -j 1``). Lines from the logs:

.. code-block:: text

   summary: engine_0 (abc pdr) returned PASS
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

Assumptions
~~~~~~~~~~~

Every proof holds ``scan_en`` and ``scan_mode`` low and starts with the
core in reset. Power-up values are free, except that ``read_data`` of
``core_regs``, which has no reset, starts equal in both copies.

The register file's proof takes the two rules above, which the other two
proofs show. The crossing proof takes these:

- Two or three ``clk`` edges fall between two ``pclk`` edges, from the
  periods in the port table of the interface (7.5 and 20 ns, in any phase).
- ``rst_n`` stays low for at least 16 ``clk`` edges and ``presetn`` for at
  least 4 ``pclk`` edges, the minimum lengths of the specification (section
  Resets), which are not rules of the interface. Both resets are asserted at
  the start. Without either length the proof fails (seen in runs outside the
  targets).
- A register write waits at most 6 cycles in the chain merge. Nothing
  proves this: the merge serves register writes after link messages,
  segments and commands, and the specification gives them no deadline.
  With 7 cycles the proof fails (fault ``slow_register_write``), for the
  reason in the next section.

So 26 and 30 are proved for any input, and 90 is proved under a bound on
the merge that is neither a rule of the interface nor proved.

Faults
~~~~~~

``make formal-mutants-faults`` runs each proof once more with one change and
passes only on a counterexample at the named assertion. A proof that passes,
stops without an answer or fails elsewhere fails the target.

=======================  ==============================================  ==============================  =======
fault                    change                                          counterexample                  time
=======================  ==============================================  ==============================  =======
``reads_back_to_back``   ``read_busy`` without ``read_valid``            ``reads_apart`` of player 3,    2.2 s
                                                                         step 4
``held_on_select``       the held registers load on ``apb_psel``         ``held_kept_at_core``, step 47  3.3 s
``slow_register_write``  a register write may wait 7 cycles              ``held_kept_at_core``, step 84  35.3 s
``wrong_return_slot``    26, and ``return_slot`` loads ``first_slot``    ``output_request_valid``,       30.9 s
                                                                         step 8
``unreset_run_active``   30, and ``run_active`` loses its reset too      ``output_read_valid``, step 2   1.0 s
``state_only_load``      90's sibling: the load is                       ``output_sram_write``, step 4   2.3 s
                         ``(state != STATE_IDLE) && sram_access``
``short_quiet``          90 with a held rule of 4 cycles                 ``output_read_data``, step 8    10.5 s
=======================  ==============================================  ==============================  =======

The mutant faults run without the register pairs, so that each
counterexample ends at a port of the unit. The steps are proof steps: core
cycles in the player and register file proofs, and half periods or less of
either clock in the crossing proof, where the length of a counterexample
moves from one run to the next (50 and 87 steps in an earlier run).

Acknowledge after presetn
~~~~~~~~~~~~~~~~~~~~~~~~~

The counterexample of ``slow_register_write`` is a fault of the crossing, not
of the proof. A register write (a chain access) waits in the merge when
``presetn`` drops the request. The core finishes the write after the APB
side has left reset, and, with the request already low, raises its
acknowledge for one cycle only. The APB side's synchronizer samples that
pulse in its first stage at the last edge of the warm-up, so the next
transfer starts while the second stage is still low, and one edge later
takes the old pulse as its answer. An SRAM read is then answered with
the read data of an earlier access, and the core performs the access after
the APB side has finished it. In the trace the write waited 7 cycles with
``pclk`` at two ``clk`` edges per period. At the real ratio it needs a few
more, and we did not look for merge traffic at the ports that holds a
register write that long.

Not settled
~~~~~~~~~~~

- The bound of 6 cycles on register writes in the merge, on which the proof
  of 90 rests, and whether the acknowledge after ``presetn`` can be reached
  from the ports.
- The mutant check was not run again, so sign-off still counts 26 and 90 as
  survivors, and 30 as it decides it.
- A lost reset is taken as a reset that never acts. A register that instead
  keeps its value while the reset is asserted was not proved, although the
  same reasoning holds for it.

Settled in release 1.6
~~~~~~~~~~~~~~~~~~~~~~

The bound of 6 cycles did not hold for port traffic: the bench's presetn
merge trials held a register write 20 cycles in the merge, and the
acknowledge after ``presetn`` answered the next transfer in 5 of 108 starts
on release 1.5's RTL. Release 1.6 fixes the crossing at its cause (a busy
flag that the APB side waits for) and bounds the merge's wait at eight
cycles by design. The crossing proof now holds for any wait, so the proof
of control 90 (``sram_load_outside_idle``) rests on no bound, and the fault
``slow_register_write`` runs release 1.5's RTL and proofs
(runs/presetn-merge.rst). The mutants of this record are named by unit,
register and change from release 1.6 (runs/mutants.rst, section Survivors
by name).
