bicske-dds interface
====================

``bicske_dds`` and its tile ``dds_tile`` are seen by their users through
the ports and registers below. Function, arithmetic and timing are in the
specification, and cycle numbers follow its conventions.

Top-level ports
---------------

===================  ====  =======  =========================================
port                 dir   width    function
===================  ====  =======  =========================================
``clk``              in    1        core clock, 156.25 or 133.33 MHz (speed grade)
``rst_n``            in    1        core reset, active low
``pclk``             in    1        APB clock, 50 MHz, asynchronous to ``clk``
``presetn``          in    1        APB reset, active low
``link_valid``       in    1        link message valid
``link_data``        in    128      link message
``link_ready``       out   1        registered; the message is taken at an
                                    edge where valid and ready are both high
``dac_data``         out   128      channel *c* in bits 32\ *c* + 31 to
                                    32\ *c*: sample 0 in the low half, sample 1
                                    in the high half, two's complement or
                                    offset binary (``DAC_FORMAT``)
``apb_psel``         in    1        APB3 select
``apb_penable``      in    1        APB3 enable
``apb_pwrite``       in    1        APB3 direction
``apb_paddr``        in    16       byte address; bits 1:0 are ignored
``apb_pwdata``       in    32       write data
``apb_prdata``       out   32       read data, valid with ``apb_pready``
``apb_pready``       out   1        transfer done
``apb_pslverr``      out   1        transfer failed, valid with ``apb_pready``
``scan_en``          in    1        scan shift enable and test enable of
                                    every clock gate
``scan_mode``        in    1        test mode: reset synchronizers
                                    bypassed
``scan_in``          in    5        scan chain inputs
``scan_out``         out   5        scan chain outputs
===================  ====  =======  =========================================

Link port
~~~~~~~~~

``link_ready`` is low during the core reset and rises in the cycle after the
core leaves it. It then stays high until the next core reset, because the
chain merge takes a link message in the cycle it arrives and never holds one
back. Every message offered with ``link_valid`` at an edge where the sender
sees ``link_ready`` high is taken. The sender still keeps to the rate of the
specification (section Link message), at most one message every seven
cycles. ``link_data`` is read only with ``link_valid``. A message offered
while ``link_ready`` is low is not taken and must be held by the sender.

DAC port
~~~~~~~~

``dac_data`` is a register output that changes only at ``clk`` edges. It reads
zero during and after the core reset until the first update reaches it.

Each channel's two samples pass the DAC register only while the channel's bit
of ``DAC_ENABLE`` is set; otherwise the register takes zero for both. The
enable acts at the top's DAC register alone. The tile goes on running while
its channel is disabled: phase, frequency, ramps, realigns, events, status and
the chain behave exactly as with the channel enabled, so a channel that is
enabled again shows the samples of its coherent phase at once.

Let *W* be the ``clk`` edge at which the core side performs the write of
``DAC_ENABLE`` (the edge at which it raises its acknowledge for that access).
The register holds the new value from *W* on, and the DAC register takes the
gated samples at the next edge, so:

- a channel whose bit is cleared shows its samples up to edge *W* and reads
  zero from edge *W* + 1 on;
- a channel whose bit is set reads zero up to edge *W* and, from edge
  *W* + 1 on, shows exactly what the port would show had the channel never
  been disabled (the pair of cycle *W* − 8 in the latency terms of the
  specification);
- every bit that a write changes takes effect at the same edge *W* + 1, and a
  bit that the write leaves as it was makes no change on the port.

The delay from the APB transfer to *W* depends on the phase of ``pclk``
against ``clk`` (see the crossing in the specification); the delay from *W*
to the port is always one cycle, on every channel.

Samples are 16-bit two's complement by default. With ``OFFSET_BINARY`` of
``DAC_FORMAT`` set, bit 15 of every sample is inverted on its way into the DAC
register, which gives offset binary (+32767 reads 0xFFFF, 0 reads 0x8000 and
−32768 reads 0x0000). The inversion acts after the channel enable, so a
disabled channel drives the DAC's zero code of the format in force: 0x0000 in
two's complement and 0x8000 in offset binary. A write of ``DAC_FORMAT``
performed at edge *W* changes every channel from edge *W* + 1 on, exactly as a
write of ``DAC_ENABLE`` does, and a write that leaves the bit as it was makes
no change on the port.

APB port
~~~~~~~~

APB3 with wait states. The slave decodes a transfer in its setup phase and
answers no earlier than the first access cycle, so ``apb_penable`` and the
byte address bits 1:0 are not read. ``apb_pready`` is a register output.
On a write, ``apb_prdata`` reads zero for a core target and the register's
value for a ``pclk`` register. A transfer to a ``pclk`` register ends
in its first access cycle. A transfer to a core target (any register marked *core* below,
or an SRAM window) waits for the crossing. Counted in ``pclk`` cycles from
the setup cycle to the cycle with ``apb_pready`` high, both included, on
both tops over every phase of ``pclk`` against ``clk``, in quiet traffic and
with at least two idle ``pclk`` cycles before the setup cycle:

===================================================  ============  ============
transfer                                             6.4 ns        7.5 ns
===================================================  ============  ============
core register read, or a write that the core         5             5 or 6
performs itself
write of ``EPOCH_HI``, ``DELAYn`` or ``CH_STATUSn``  5 or 6        6
(over the chain, merge free)
SRAM window, lower-half write                        5             5 or 6
SRAM window, upper-half write                        5 or 6        6
SRAM window read, ``bicske_dds``                     6             6 or 7
SRAM window read, ``bicske_dds_512``                 6 or 7        7
===================================================  ============  ============

With one idle ``pclk`` cycle after the last ``apb_pready`` cycle a transfer
can take one cycle more at 7.5 ns; with none, one more at 6.4 ns and up to
two more at 7.5 ns, while the APB side waits to see the last acknowledge
fall. A register write that waits in the chain merge takes longer, up to the
merge's bound of eight cycles. ``apb_pslverr`` is set for an unmapped
address and for a core target while the core is in reset, each with no
effect. ``apb_pready`` is low from the third ``pclk`` edge after ``presetn``
falls to the third edge after it rises.

Register map
------------

All registers are 32 bits. *pclk* registers live in the APB domain; *core*
registers live in the ``clk`` domain and are reached through the crossing.

=========  ==================  ======  ======  ================================
address    name                domain  access  function
=========  ==================  ======  ======  ================================
0x0000     ``ID``              pclk    RO      0xDD540003 (see below)
0x0004     ``APB_STATUS``      pclk    RO      bit 0: core in reset, as seen by
                                               the APB side
0x0100     ``EPOCH_LO``        core    RW      epoch bits 31:0, held
0x0104     ``EPOCH_HI``        core    RW      epoch bits 63:32; the write sets
                                               the epoch to the held low half
                                               and this value, and sends it to
                                               every tile
0x0110     ``DELAY0``          core    RW      link delay of channel 0
0x0114     ``DELAY1``          core    RW      link delay of channel 1
0x0118     ``DELAY2``          core    RW      link delay of channel 2
0x011C     ``DELAY3``          core    RW      link delay of channel 3
0x0120     ``CH_STATUS0``      core    RW1C    tile status of channel 0
0x0124     ``CH_STATUS1``      core    RW1C    tile status of channel 1
0x0128     ``CH_STATUS2``      core    RW1C    tile status of channel 2
0x012C     ``CH_STATUS3``      core    RW1C    tile status of channel 3
0x0130     ``PLAYER_STATUS``   core    RW1C    bit *c*: player *c* discarded a
                                               command (overrun)
0x0134     ``UNKNOWN_COUNT``   core    RW      link messages with an unknown
                                               opcode, saturating at 65535; any
                                               write clears it
0x0138     ``TIME_LO``         core    RO      time bits 31:0; the read takes a
                                               snapshot of bits 63:32
0x013C     ``TIME_HI``         core    RO      the snapshot of bits 63:32
0x0140     ``DAC_ENABLE``      core    RW      bit *c*: channel *c* drives
                                               ``dac_data``; bits 31:4 read
                                               zero and ignore writes; reset
                                               value 0x0000000F
0x0144     ``DAC_FORMAT``      core    RW      bit 0 ``OFFSET_BINARY``: 0 gives
                                               16-bit two's complement on
                                               ``dac_data``, 1 inverts bit 15
                                               of every sample (offset
                                               binary); bits 31:1 read zero
                                               and ignore writes; reset value
                                               0x00000000
0x0148     ``BIST_CONTROL``    core    WO      bit 0 ``START``: writing 1
                                               requests a self-test run;
                                               reads zero
0x014C     ``BIST_STATUS``     core    RO/W1C  self-test state and flags
                                               (below)
0x0150     ``TABLE_STATE``     core    RW      bit 0 ``HELD``: table state
                                               (below); reset value 1
0x0160     ``BIST_FAIL_ADDR``  core    RO      SRAM *m* at 0x0160 + 0x10 *m*:
                                               first failing address, bits
                                               8:0
0x0164     ``BIST_FAIL_LO``    core    RO      SRAM *m* at 0x0164 + 0x10 *m*:
                                               failing bits 31:0 of that word
0x0168     ``BIST_FAIL_HI``    core    RO      SRAM *m* at 0x0168 + 0x10 *m*:
                                               failing bits 63:32 of that word
0x8000     SRAM windows        core    RW      see below
=========  ==================  ======  ======  ================================

Every other address answers with ``apb_pslverr`` and no effect, and reads
zero (0x0148 to 0x01FC outside the rows above among them). A write to an RO register is ignored without an error.

``DAC_ENABLE`` is set to 0xF and ``DAC_FORMAT`` to 0 by the core reset only,
like the other *core* registers, so every channel is enabled in two's
complement after any core reset, and ``presetn`` leaves both as they were. A
read of either returns the value in force at the core-side edge of the read,
through the same crossing as every *core* register.

``ID`` tells software which release it talks to:

=======  ==============  =====================================
release  ``ID``          registers added
=======  ==============  =====================================
1.0      0xDD540001
1.1      0xDD540001      ``DAC_ENABLE``
1.2      0xDD540001      ``DAC_ENABLE``
1.3      0xDD540002      ``DAC_ENABLE``, ``DAC_FORMAT``
1.4      0xDD540002      ``DAC_ENABLE``, ``DAC_FORMAT``
1.5      0xDD540002      ``DAC_ENABLE``, ``DAC_FORMAT``
1.6      0xDD540002      ``DAC_ENABLE``, ``DAC_FORMAT``
2.0      0xDD540002      ``DAC_ENABLE``, ``DAC_FORMAT``
2.1      0xDD540002      ``DAC_ENABLE``, ``DAC_FORMAT``
2.2      0xDD540003      the self-test and ``TABLE_STATE``
=======  ==============  =====================================

Release 1.4 changes the clocking of held registers, the outline and the
pins, but no register, port or function, so it keeps release 1.3's ``ID``,
and so do releases 1.5 and 1.6. Release 1.6 corrects what a ``presetn``
during a waiting register write did (the integration notes, section
Errata) and adds no register, so software cannot tell it from 1.4 or 1.5
by ``ID``. The workaround given there for the earlier releases does no harm
on 1.6.

Release 2.2 gives both tops new ``ID`` values (0xDD540003 and, on the
512-segment derivative, 0xDD540103), so software tells it from every
earlier release. Releases 1.3 to 2.1 of ``bicske_dds`` share 0xDD540002.

Self-test and table state
~~~~~~~~~~~~~~~~~~~~~~~~~

``BIST_STATUS``:

=====  ==================  ======  ==========================================
bit    name                access  function
=====  ==================  ======  ==========================================
0      ``BUSY``            RO      a run goes on
1      ``DONE``            RO      a run has ended; cleared by the next
                                   accepted start
2      ``REFUSED``         W1C     a start was refused (a player active, a
                                   ramp start in the same cycle, or a run
                                   going on)
3      ``WINDOW_REFUSED``  W1C     an SRAM window access came during a run
                                   and was refused
7:4    ``FAIL``            RO      bit *m*: SRAM *m* failed; valid with
                                   ``DONE``, cleared by an accepted start
8      ``DROPPED``         W1C     a ramp start from the link was dropped
                                   while the tables were held
=====  ==================  ======  ==========================================

``TABLE_STATE`` bit 0, ``HELD``: while it is 1 the players drop ramp starts.
The core reset and an accepted start set it, and software writes 0 once the
tables are loaded. A write of 0 is ignored while a run goes on or while
``WINDOW_REFUSED`` is set. Writes to ``BIST_STATUS`` never change it.

Other bits of these registers read zero and ignore writes. Every self-test
register is reset by the core reset alone, so ``presetn`` leaves a run and
its status as they are. The failure registers of SRAM *m* hold the first
failing read of the run in run order (section Memory self-test and SRAM
test isolation of the specification gives the order): its address and
the bits in which the word read differed from the word expected. Later
failures do not change them. They are zero on an SRAM that passed. A run
takes 19,204 ``clk`` cycles on ``bicske_dds`` and 57,348 on
``bicske_dds_512`` from the core edge of the start (122.91 and 367.03 us at
6.4 ns, 144.03 and 430.11 us at 7.5 ns).

Software runs the self-test as follows: clear ``REFUSED`` and
``WINDOW_REFUSED`` (write 0xC to ``BIST_STATUS``), write ``BIST_CONTROL`` =
1, read ``BIST_STATUS`` until ``BUSY`` is 0, and then read ``DONE``. ``DONE``
set gives ``FAIL`` and the failure registers. ``DONE`` clear means the start
was refused (``REFUSED`` set) or a core reset ended the run. Then it reloads
the tables over the SRAM windows, writes ``TABLE_STATE`` = 0 and reads it
back: a ``HELD`` still set means a window write was refused, and the
reload is repeated after ``WINDOW_REFUSED`` is cleared.

Link delays are 16.16 unsigned fixed point in cycles. Epoch and link delays
read back the values in force, which the tiles hold too. ``EPOCH_LO`` reads
the held low half.

Tile status bits (``CH_STATUS``), sticky until cleared by writing a one:

=====  =============  ====================================================
bit    name           set when
=====  =============  ====================================================
0      overrun        a link update replaced a pending event
1      late           an update, segment or command fired after its time
2      ramp_overflow  a segment or command was discarded by a full queue
3      realign_late   a realign was retargeted
=====  =============  ====================================================

A flag is set at the edge after the cycle that decides it: overrun,
ramp_overflow and a retarget at the edge after the word (or the set time) is
in the tile's chain register, and late for a late fire at the edge that
begins its event cycle. A retargeted realign so sets late and realign_late
up to 64 cycles before it fires.

A status clear reaches the tile over the chain within eight ``clk`` cycles
after the write completes, so the next read of ``CH_STATUS`` returns the
cleared flags. A flag that is set again in between stays set.

SRAM windows
~~~~~~~~~~~~

SRAM *m* (of player *m*) is at 0x8000 + 0x800 *m*. During a self-test
run a window access is refused: a write has no effect, a read returns zero,
the transfer ends without ``apb_pslverr``, and ``WINDOW_REFUSED`` is set. Word *w* (0 to 255) has
its lower half at offset 8\ *w* and its upper half at 8\ *w* + 4. Writing the
lower half stores it in a hold register of the core side (one for all four
SRAMs). Writing the upper half writes the whole word, the upper half with the
held lower half, in one SRAM access. Reading either half reads the word from
the SRAM and returns that half. Segment fields are in the specification.

Tile ports
----------

===================  ====  =======  =========================================
port                 dir   width    function
===================  ====  =======  =========================================
``clk``              in    1        core clock
``rst_n``            in    1        synchronized core reset, active low
``position``         in    2        tile number, tied by the top
``chain_in``         in    130      chain word from the west
``chain_out``        out   130      registered chain word to the east
``dac_data``         out   32       registered sample pair, sample 0 low
``status``           out   4        registered sticky flags
``scan_en``          in    1        scan shift enable and test enable of
                                    every clock gate
``scan_mode``        in    1        test mode, no load in the tile
``scan_in``          in    4        scan chain inputs
``scan_out``         out   4        scan chain outputs
===================  ====  =======  =========================================

``chain_out`` is the tile's chain register: it repeats ``chain_in`` one cycle
later, whatever the word's address. Its kind bits reset to idle.

Where requests meet
-------------------

Each case names the outcome, or states that the order is free.

Same-timestamp merge
  Link updates for one channel with the same timestamp merge into one event,
  which changes every field that they set in the same cycle. Two updates of
  one field keep the later value. No flag is set.

Replace with overrun
  A link update with another timestamp than the pending event replaces it.
  The old event's fields are lost, and the overrun flag is set if it had any.
  The link receiver is expected to send at most one event per channel in
  flight.

Late fire
  An update whose time has passed when it reaches the tile fires in the
  second cycle after its word is in the tile's chain register, with the late
  flag. A realign is retargeted instead (see the specification), and also
  sets ``realign_late``.

Arrival in the firing cycle
  A link update that reaches the pending register at the edge where the
  pending event fires is taken against an empty register: it neither merges
  nor overruns.

Ramp queue truncation
  An arriving segment drops the queued segments stamped at or after its own
  time, and is kept; likewise for commands. Only a full queue after that
  discards it (ramp_overflow). A firing command clears the segment queue.
  A command and a segment due in the same cycle: the command fires and the
  segment is dropped.

Wrap of the time base
  The time counters wrap from 2^64 − 1 to 0. Stamps are compared as
  unsigned 64-bit numbers with no allowance for the wrap, and a player's
  next stamp is its 64-bit sum, so it wraps too. From a set time of zero
  the counter wraps after 2^64 cycles (about 3,744 years at 156.25 MHz, 4,387 at 133.33 MHz), so
  only a set time near 2^64 brings a wrap. Near one, ramps do not play as
  elsewhere:

  - A set time within a few cycles of 2^64 makes a tile's counter, which
    runs a cycle ahead of the players' compare, wrap as it loads. A segment
    that the player then takes as passed is still in the future for the
    tile and waits until the counter reaches its stamp again, with no flag.
    The player sends the next segment at once, and it is queued behind the
    kept head or drops it, as for any arrival.
  - After such a wrap, a start's segment 1 can reach the tile before the
    start's own command fires, which then clears it, so the ramp stays in
    its segment 0.
  - A ramp whose stamps cross 2^64 while the counter runs below them plays
    every remaining segment at once, each with the late flag.
  - A realign stamped less than 64 cycles before a wrap fires before its
    product is ready, so the link must send none. So does a realign that
    reaches its tile, or is retargeted by a set time, less than 64 cycles
    before a wrap, so the link must cause none.

Link and ramp in one cycle
  A link set slope wins over a ramp segment or command due in the same cycle;
  the amplitude step is taken from the ramp. Set amplitude wins over the step
  for that cycle only.

Player commands
  Up to two waiting commands per player; a third, after dropping those
  stamped at or after it, is discarded and sets the player's overrun bit.
  A command in the chain head in the cycle in which the counter reads the
  earliest waiting command's time, or later, finds that command gone to the
  running ramp and one place free; one in an earlier cycle finds both
  places taken.

SRAM read against an APB access
  The player's read wins and the APB access waits one cycle. Two APB
  accesses never meet, because the handshake carries one at a time. On
  ``bicske_dds_512`` a read occupies its SRAM for two cycles: the APB access
  waits up to two cycles for a player read, and a player read waits one
  cycle after an APB read; either way each reader gets the word its read
  returned (section The 512-segment derivative).

SRAM word written while a player reads it
  The player reads the whole old word or the whole new word, because the
  word is written in one access with both halves.

APB access to a core target during core reset
  Ends at once with ``apb_pslverr`` and no effect. An access already waiting
  for the core when the reset arrives is aborted with ``apb_pslverr``. If the
  core had performed it just before the reset, a register write is cleared
  by the reset anyway, but an SRAM write stays done, since SRAM contents
  survive a core reset. Software rewrites the word after such an error.
  Right after ``presetn`` the APB side waits two ``pclk`` cycles, with
  ``apb_pready`` low, until its synchronizer shows whether the core is in
  reset, and only then serves or refuses a core access or answers a read of
  ``APB_STATUS``.

APB write to a register that a link message also changes
  Link messages act on channel state, APB on epoch and delays.
  ``UNKNOWN_COUNT`` and the status flags are changed by both sides. A status
  clear and a new flag in the same cycle leave the flag set, and a clear of
  ``UNKNOWN_COUNT`` and an unknown message in the same cycle leave a count
  of 1.

Register write and realign in flight
  A realign uses the epoch and delay that its tile holds when the realign
  word reaches it. A register write that reaches the tile later does not
  change a product already started. The order of an APB write and a link
  message is otherwise free; software writes epoch and delays at least 64
  cycles before the realigns that need them reach the tiles.

DAC enable write and channel activity in one cycle
  ``DAC_ENABLE`` changes only what the DAC register takes. An event, realign,
  ramp segment or command that fires in any cycle around the write acts on
  the tile exactly as with the channel enabled. Its first sample reaches the
  port at edge *E* + 10 if the channel's bit is set in the value that
  ``DAC_ENABLE`` holds from edge *E* + 9 (the last write at or before edge
  *E* + 9), and reads zero there otherwise. A write during a ramp neither
  stops nor delays it.

Back-to-back writes of ``DAC_ENABLE``
  The crossing carries one access at a time, and the next one starts only
  after the APB side has seen the acknowledge of the last one fall, so two
  writes reach the core more than ten ``clk`` cycles apart, each at its own
  edge *W*, and the port follows each in turn. A write of the value in force
  changes nothing on the port.

``DAC_ENABLE`` write around a core reset
  A write issued while the APB side sees the core in reset is refused with
  ``apb_pslverr`` and has no effect, and the reset leaves 0xF. A write issued
  in the window given under *First access after each reset* may still be
  refused in the same way. Every other write is performed at its edge *W*,
  whole. A write that the core performed at *W* just before ``rst_n`` falls
  shows on the port from *W* + 1 until the reset clears the DAC register,
  while the APB side may answer it with ``apb_pslverr``; the reset then
  leaves 0xF.

``DAC_ENABLE`` write around ``presetn``
  ``presetn`` never changes ``DAC_ENABLE``. A write whose setup cycle a
  ``pclk`` edge has sampled before ``presetn`` falls is still performed,
  with its own address and data, within two ``pclk`` and three ``clk``
  cycles of the fall, although the APB transfer ends without an answer. One
  cut in its setup cycle is performed only if the master still drives it at
  the next ``pclk`` edge. The reset reaches the APB side through its
  synchronizer three ``pclk`` edges late, and the request it leaves behind
  is long enough for the core to take, also for a write that waits for the
  last acknowledge to fall. ``DAC_ENABLE`` is written by the core itself, so the
  write takes no place in the chain merge.

Chain register write around ``presetn``
  A write to ``EPOCH_HI``, a ``LINK_DELAY`` or a ``STATUS`` register whose
  setup cycle a ``pclk`` edge has sampled before ``presetn`` falls is taken
  up by the core within two ``pclk`` and three ``clk`` cycles of the fall,
  as above, and then goes
  through the chain merge, where it waits up to eight cycles. It reaches tile
  *k* after that wait and *k* + 2 more cycles, and takes effect in the next
  cycle. The APB transfer ends without an answer, and the acknowledge that
  the core raises when the merge takes the write answers no later transfer
  (see *First access after each reset*). Release 1.5 and earlier did not
  hold this, see the erratum in the integration notes.

``DAC_FORMAT`` writes
  Back-to-back writes, writes around a core reset and writes around
  ``presetn`` behave exactly as those of ``DAC_ENABLE`` above, with 0 as the
  value that the core reset leaves. For both registers, a write that the
  core performs at the last edge before its reset reaches the DAC register
  may never show at the port, because the reset clears the DAC register at
  the next edge, and the APB side may still answer it without an error. The format and the enable are written by
  separate accesses, so a change of both reaches the port at two edges, each
  one cycle after its own write.

Self-test start against a ramp start
  Decided in one place in the ``clk`` domain. A ramp start (opcode 5, any
  channel in its mask) in the chain head in the cycle of the start's core
  edge wins: the ramp is taken and the self-test start is refused
  (``REFUSED``). A ramp start in a later cycle finds ``HELD`` set and is
  dropped (``DROPPED``). A ramp start in an earlier cycle has made its
  player active, and the self-test start is refused. So at every offset
  exactly one of the two is taken.

Ramp start while the tables are held
  From an accepted start, and from every core reset, until software writes
  ``TABLE_STATE`` = 0 with no run going on and ``WINDOW_REFUSED`` clear, a
  ramp start is dropped for every channel of its mask and sets
  ``DROPPED``. This holds during the
  run, after it ends, and after a reset of either domain alone ends or
  interrupts it. Every other link message acts as usual.

Self-test start while a player is active or a run goes on
  Refused with ``REFUSED``; the players and the run go on unchanged. A
  player whose ramp has sent its last segment is not active.

SRAM window access during a run
  Refused without ``apb_pslverr``: a write has no effect, a read returns
  zero, and ``WINDOW_REFUSED`` is set. Status reads during a run are served
  as usual.

Resets during a run
  ``rst_n`` ends the run when the synchronized reset reaches the core; the tables are undefined, every self-test
  register takes its reset value and ``HELD`` is set. ``presetn`` alone
  leaves the run going, and a read of ``BIST_STATUS`` after it returns the
  run's state. A transfer of a self-test register cut by either reset acts
  as any core register transfer (entries above and below).

First access after each reset
  After ``rst_n`` rises: ``link_ready`` is high from the third cycle, and a
  message taken then is handled normally; an APB core access may end with
  ``apb_pslverr`` for up to three ``pclk`` cycles after the core leaves reset.
  After ``presetn`` rises: the first APB transfer is served normally. A
  transfer to a core target starts when the APB side sees the core idle.
  If the core is still finishing an access taken up before ``presetn``, the
  transfer waits for it, with ``apb_pready`` low, for at most ten ``clk``
  cycles after the core took that access up and two ``pclk`` cycles for the
  APB side to see it finish. It then returns its own data, never the
  earlier access's. Core registers hold their values across ``presetn``.

The 512-segment derivative
--------------------------

``bicske_dds_512`` has the ports, clocks, resets, link and DAC behaviour and
registers of ``bicske_dds`` above, with these differences:

- Start ramp messages take the start address from argument bits 8:0. Bits
  7:0 mean the same on both tops; bit 8 selects the upper half of the
  channel's 512-word table (``bicske_dds`` ignores it). Addresses wrap at
  512.
- ``ID`` (0x0000) reads 0xDD540103 (release 2.1: 0xDD540102): bits 15:8
  give the top (0x00 for ``bicske_dds``, 0x01 for ``bicske_dds_512``), bits
  7:0 the register set (0x03 from release 2.2).
- ``RAMP_WORDS`` (0x0008, *pclk*, RO) reads 512, the words of each SRAM
  window and the segments a player can play. A write is ignored without an
  error. On ``bicske_dds`` 0x0008 is unmapped and answers with
  ``apb_pslverr``.
- SRAM windows: SRAM *m* (of player *m*) is at 0x8000 + 0x1000 *m*, so the
  four windows fill 0x8000 to 0xBFFF. Word *w* (0 to 511) has its lower half
  at offset 8\ *w* and its upper half at 8\ *w* + 4, written and read as
  in the base (the lower half is held, the upper half writes the word).
  On ``bicske_dds`` 0xA000 to 0xBFFF is unmapped.
- SRAM window reads take longer, because the SRAM read is two cycles long
  (specification, section Derivative with 512-segment ramp tables). The
  table under APB port gives every transfer's length on both tops.
  From taking up an SRAM access to raising its acknowledge the core takes
  four ``clk`` cycles, six when a player read is in the way (three and four
  on the base), within the ten cycles that the crossing allows an access.
- A start command's command segment reaches its tile a few cycles later
  than on the base; its transit has no fixed cycle on either top. Segments
  of a running ramp fire at their times as on the base, and every other
  cycle count is the base's.

Software tells the tops apart by ``ID``, and a driver for both reads
``RAMP_WORDS`` only where ``ID`` bits 15:8 are 0x01.
